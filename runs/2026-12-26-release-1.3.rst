Release 1.3
===========

Release 1.3 is commit ``2dc8220``. It adds the steppings C0 and C1 to the configurations of release 1.2, and is
split by stepping, since a first whole release ran out of memory with six sign-off runs at once and the whole
no longer fits a session at the width that memory allows. Each part runs from a clean clone of the same
commit, with build/ linked to an empty folder and an empty HOME, as ``make release THREADS=4
RELEASE_PART=PART``:

.. list-table::
   :header-rows: 1

   * - Part
     - Configurations
     - Run
   * - ``steppings``
     - ``fp_policer_c0``, ``fp_packer_c0``, ``fernleaf_pol_c0``, ``fp_packer_c1``, ``fernleaf_pol_c1``
     - below, 4,455 s
   * - ``released``
     - A0, B0 and the 1.2 GHz grade, nine configurations
     - below, 11,929 s

Part ``steppings``
------------------

The part rebuilt A0, B0, C0 and C1 from the sources to GDS in one make (328 s, 4 layout threads), ran the whole
sign-off at the C0 partitions and the C1 packer side by side and then at both tops, the spare-distance faulty
case, the C1 top's comparison with C0 and its faulty case, every own check on C0 (``make c0-checks``), the C1
bench and its faulty cases, the hand-off views of ``c0`` and ``c1``, and the release bars at the five
configurations. It took 4,455 s (74 minutes 15 seconds): 39 minutes to the end of the checks, 2 minutes for the
hand-off and 33 minutes for the release bars. The summary ended with ``release: every step passed but the
listed misses: release-fernleaf_pol_c1``, and ``make release`` exited 0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Record check
     - Release bars
   * - ``fp_policer_c0``
     - SIGNOFF PASS, 30 passed
     - pass, 16 figures
     - SIGNOFF PASS
   * - ``fp_packer_c0``
     - SIGNOFF PASS, 29 passed
     - pass, 16 figures
     - SIGNOFF PASS
   * - ``fernleaf_pol_c0``
     - SIGNOFF PASS, 31 passed
     - pass, 17 figures
     - SIGNOFF PASS
   * - ``fp_packer_c1``
     - SIGNOFF PASS, 29 passed
     - pass, 16 figures
     - SIGNOFF PASS
   * - ``fernleaf_pol_c1``
     - SIGNOFF OPEN, 30 passed, frozen open
     - pass, 17 figures
     - SIGNOFF FAIL on frozen alone, a listed miss

The record check compared every figure with the rows of the ``--record`` runs of commit ``81c3023``, and every
figure repeated: setup at SS +50.3, +131.5 and +114.9 ps in C0 and +130.9 ps at the C1 packer, hold at FF +7.7,
+5.4 and +5.6 ps in C0 and +5.5 ps at the C1 packer, and 112.5 mW. The C1 top's frozen check stops on a start
equal to the final layout (signoff/pending, a ``tool:`` row with its release bar), and ``make check-c1-top``
found the two DEFs equal. The check summaries stand in runs/excerpts/release-1.3/.

Own checks and faulty cases of the part: spare distance 18.75, 15.97 and 18.13 um, with one cluster taken out
refused at every level; scan shift, the four-state reset check, utilization, SLVT and hold-cell shares, clock
slew, flat timing and boundary skew on C0, and the workload's latency and throughput, all pass; the C1 bench
passed 10 of 10 runs and its three faulty cases failed as they must; the hand-off's faulty constraints, netlist
and top GDS were refused. The hand-off wrote 91 files for ``c0`` and ``c1``.

The clean clone's layouts equal those of the project's own build byte for byte: C0's final DEF and GDS at every
level, C1's packer DEF, GDS and resynthesized netlist and C1's GDS. Its A0 and B0 layouts, rebuilt with the
new ECO stage, equal those of release 1.2's clean-clone run byte for byte (31 files: netlists, final DEF, GDS,
SPEF and timing views of every level in both revisions). The 1.2 GHz grade was not rebuilt in this part. Its
stages' inputs are unchanged, and the project's build of it equals release 1.2's clean-clone build.

``make ci`` ran on a third clean clone beside the part, at the lowest scheduling priority, for 4,450 s: 55
passed and 1 failed. The failure was ``bench-periods``, where five runs of the RTL testbench hit the sweep's
600 s time-out while the part's sign-off runs held the cores (106 of 111 runs passed). That run is not a
measure of CI. On a fourth clean clone of the same commit, with an empty HOME and the machine otherwise idle,
``.ci/run`` passed 56 of 56 steps in 1,468 s.

Part ``released``
-----------------

The part ran on 2026-12-27 from a clean clone of ``2dc8220`` (build/ linked to an empty folder, an empty HOME,
4 threads), with nothing else heavy on the machine. A first start of it was stopped after 30 minutes and its
folder emptied, since two ``make release`` processes had been started in the same clone; the run below started
again from the empty folder. It rebuilt the layouts of A0, B0 and the 1.2 GHz grade in one make each (260 s and
207 s), ran the whole sign-off at all nine configurations with the record compared, every own check and faulty
case of both grades, the RTL testbench's reset runs, period sweep (348 s) and APB faulty copies, the B0 checks,
the hand-off of ``a0``, ``b0`` and ``1200`` (425 s, 173 files with their own checks and faulty cases), and then
the release bars at the nine configurations. It took 11,929 s
(3 hours 18 minutes 49 seconds): 97 minutes to the end of the 1.1 GHz chain (the 1.2 GHz chain beside it
ended after 57), 7 minutes for the hand-off, 65 minutes for the release bars of the packers and tops side by
side, and 30 minutes for the policers' bars after them. The
summary ended with ``release: every step passed``, and ``make release`` exited 0.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Record check
     - Release bars
   * - ``fp_policer``
     - SIGNOFF PASS, 29 passed
     - pass, 16 figures
     - SIGNOFF PASS
   * - ``fp_packer``
     - SIGNOFF PASS, 28 passed
     - pass, 16 figures
     - SIGNOFF PASS
   * - ``fernleaf_pol``
     - SIGNOFF PASS, 30 passed
     - pass, 17 figures
     - SIGNOFF PASS
   * - ``fp_policer_b0``
     - SIGNOFF PASS, 30 passed
     - pass, 17 figures
     - SIGNOFF PASS
   * - ``fp_packer_b0``
     - SIGNOFF PASS, 29 passed
     - pass, 17 figures
     - SIGNOFF PASS
   * - ``fernleaf_pol_b0``
     - SIGNOFF PASS, 31 passed
     - pass, 18 figures
     - SIGNOFF PASS
   * - ``fp_policer_1200``
     - SIGNOFF PASS, 29 passed
     - pass, 16 figures
     - SIGNOFF PASS
   * - ``fp_packer_1200``
     - SIGNOFF PASS, 28 passed
     - pass, 16 figures
     - SIGNOFF PASS
   * - ``fernleaf_pol_1200``
     - SIGNOFF PASS, 30 passed
     - pass, 17 figures
     - SIGNOFF PASS

Every figure repeated release 1.2's: setup at SS +50.5, +127.8 and +115.2 ps in A0 and +43.7, +89.6 and +75.7
ps in the 1.2 GHz grade, hold at FF +4.1, +6.9 and +3.9 ps in A0, +6.7, +4.4 and +7.5 ps in B0 and +5.9, +5.3
and +8.1 ps in the 1.2 GHz grade, top drop 2.259%, 2.261% and 2.457%, and 112.2, 112.3 and 122.6 mW. The
1.2 GHz grade's boundary skew stays at 30.3 ps, over the 30 ps margin and within the 40 ps limit, its
project row in signoff/pending. The check summaries stand in runs/excerpts/release-1.3-released/.

The part's layouts equal the project's own build byte for byte: the final DEF, GDS and SPEF, the timing views
at SS and FF of the partitions and the synthesized netlists of A0 and the 1.2 GHz grade, 45 files, compared with
``cmp``. Its A0 and B0 files also equal those of part ``steppings``' clean clone (29 files), whose A0 and B0
equal release 1.2's clean-clone build (part ``steppings`` above), and the project's build of the 1.2 GHz grade
equals release 1.2's.

Release 1.3 as a whole
----------------------

Across both parts, 13 of the 14 configurations gave SIGNOFF PASS and release-bar PASS with the record compared.
``fernleaf_pol_c1`` gave SIGNOFF OPEN and release-bar FAIL on its frozen check alone, which stops on a start
equal to the final layout; the item stands in signoff/pending as a ``tool:`` row, and ``make check-c1-top``
stands in for it. The check was tried again on 2026-12-27 with the same sign-off command (1.6d), by
``signoff run signoff/fernleaf_pol_c1.toml --only frozen`` on the project's build, and stopped with the same
message.

After part ``released``, ``.ci/run`` on a clean clone of ``da27bce`` (the release commit's sources with these
records), with an empty HOME and the machine otherwise idle, passed 56 of 56 steps in 1,726 s.
