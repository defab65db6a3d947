Release 1.4
===========

Release 1.4 is commit ``03bd61e``. It adds derivative R2 to the fourteen configurations of release 1.3 and is
split by part as release 1.3 was, each part a ``make release THREADS=4 RELEASE_PART=PART`` on a clean clone of
that commit, with build/ linked to an empty folder and an empty HOME. R2 joins the part ``steppings``, since it
reads C1's partitions.

.. list-table::
   :header-rows: 1

   * - Part
     - Configurations
     - Run
   * - ``steppings``
     - ``fp_policer_c0``, ``fp_packer_c0``, ``fernleaf_pol_c0``, ``fp_packer_c1``, ``fernleaf_pol_c1``,
       ``fernleaf_pol_r2``
     - below, 7,757 s
   * - ``released``
     - A0, B0 and the 1.2 GHz grade, nine configurations
     - below, 9,167 s

Starts that were stopped
------------------------

Both parts were first started side by side on clean clones of ``b9cd919``. The steppings part's layouts step
failed after 307 s: on a clean tree make built ``build/r2/fp_policer/final.def`` by the DEF-beside-database
pattern instead of R2's copy pattern, since C1's files did not exist yet, and found no such file. Both parts
were stopped, the copies were written as one rule a file (``03bd61e``), and both were started again. With both
parts running, memory ran down to 0 GB available within 20 minutes (no swap; about 23 GB held by the released
part and 28 GB by the steppings part's three sign-off runs at once), so the released part was stopped after 19
minutes, before any of its runs had ended, to keep the steppings part from being killed. The released part ran
alone from the same commit afterwards (below), from a new clone and an emptied build folder.

Part ``steppings``
------------------

The part rebuilt A0, B0, C0, C1 and R2 from the sources to GDS in one make (465 s, 4 layout threads), ran the
whole sign-off at the C0 partitions and the C1 packer side by side and then at the three tops side by side, the
spare-distance faulty case, the C1 top's comparison with C0 and its faulty case, every own check on C0 (``make
c0-checks``) and on R2 (``make r2-checks``), the C1 bench and its faulty cases, the hand-off views of ``c0``,
``c1`` and ``r2``, and the release bars at the six configurations. It took 7,757 s (2 hours 9 minutes): 61
minutes to the end of the sign-off runs (the three tops side by side took 40 minutes), 4 minutes for the checks
and benches, 6 minutes for the hand-off and 52 minutes for the release bars, the first 19 minutes beside the
stopped released part and an hour of it beside CI. The summary ended with ``release: every step passed but the
listed misses: release-fernleaf_pol_c1``.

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
   * - ``fernleaf_pol_r2``
     - SIGNOFF PASS, 30 passed
     - pass, 17 figures
     - SIGNOFF PASS

The C1 top's frozen check stopped again with "frozen.start is the final layout itself" (signoff 1.6d), the
``tool:`` row of signoff/pending, and ``make check-c1-top`` passed in its place. Every figure repeats the record:
R2 setup +117.6 ps at SS, hold +4.9 ps at FF, static drop 1.459%, 112.58 mW. ``make r2-checks`` passed every
check and faulty case (120 s), ``make c0-checks`` likewise (92 s), and the hand-off of ``c0``, ``c1`` and ``r2``
passed with its own checks and faulty cases (329 s, 136 files). The short excerpts of the six whole runs are in
runs/excerpts/release-1.4-steppings/.

Part ``released``
-----------------

The part ran on 2026-12-27 from 09:19:56 to 11:52:43 UTC, on a new clean clone of ``03bd61e`` (build/ linked to
an empty folder, an empty HOME, 4 threads), with nothing else heavy on the machine and one ``make release``
process. It rebuilt the layouts of A0 and B0 (240 s) and of the 1.2 GHz grade (178 s), ran the whole sign-off at all nine configurations with the record
compared, every own check and faulty case of both grades, the RTL testbench's reset runs and their faulty case,
the period sweep (489 of 489 runs passed, 306 s) and the APB faulty copies, the B0 checks and the B0
constraints' faulty case, the hand-off of ``a0``, ``b0`` and ``1200`` (350 s, 173 files, 172 of them in its
manifest, with its own checks and faulty cases; its make also rebuilt C0 and C1, which the hand-off target
names as prerequisites), and then the release bars at the nine configurations. It took
9,167 s (2 hours 32 minutes 47 seconds): 81 minutes to the end of the 1.1 GHz chain (the 1.2 GHz chain beside
it ended after 49), 6 minutes for the hand-off, 42 minutes for the release bars of the packers and tops side by
side, and 23 minutes for the policers' bars after them. The summary ended with ``release: every step passed``.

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

Every figure repeated release 1.3's: setup at SS +50.5, +127.8 and +115.2 ps in A0 and +43.7, +89.6 and +75.7
ps in the 1.2 GHz grade, hold at FF +4.1, +6.9 and +3.9 ps in A0, +6.7, +4.4 and +7.5 ps in B0 and +5.9, +5.3
and +8.1 ps in the 1.2 GHz grade, and 112.2, 112.35 and 122.65 mW at the tops. The 1.2 GHz grade's boundary
skew stays over the 30 ps margin and within the 40 ps limit, its project row in signoff/pending. The check
summaries of the whole runs and of the release bars stand in runs/excerpts/release-1.4-released/, those of
part ``steppings`` in runs/excerpts/release-1.4-steppings/.

Sameness of the released layouts
--------------------------------

The part's clean clone rebuilt A0, B0, C0 and C1 with the new scripts. ``cmp`` of 75 files between its build and
the project's build, which holds release 1.3's layouts, found no difference: the synthesized netlists of the three
levels and of the C1 packer, and every level's final DEF, GDS, SPEF and abstract LEF in A0, B0 and C0, the
partitions' final views at SS, TT and FF in each, the C1 packer's and top's final files, and R2's routed and final
DEFs, GDS, SPEF and views.

Part ``released``'s clean clone rebuilt A0, B0, C0, C1 and the 1.2 GHz grade with the new scripts. ``cmp`` of
123 files between its build and the project's build, every synthesized netlist, routed and final DEF, routed and
final SPEF, final GDS, abstract LEF and partition view at SS, TT and FF that it made, found no difference: 27
files of A0, 27 of the 1.2 GHz grade, 24 of B0, 24 of C0 and 21 of C1. The project's build of these files dates
from 2026-12-26, before any R2 script, and holds release 1.3's layouts, which equal release 1.2's. The 96 of
those files that part ``steppings``' clean clone also made (A0, B0, C0, C1) equal that clone's byte for byte.
The hand-off folders were not compared with an earlier hand-off, since the project's build holds only an older
one; the hand-off's own checks passed in both parts.

Release 1.4 as a whole
----------------------

Across both parts, 14 of the 15 configurations gave SIGNOFF PASS and release-bar PASS with the record compared:
``fp_policer``, ``fp_packer``, ``fernleaf_pol``, their B0 and 1.2 GHz configurations, ``fp_policer_c0``,
``fp_packer_c0``, ``fernleaf_pol_c0``, ``fp_packer_c1`` and ``fernleaf_pol_r2``. ``fernleaf_pol_c1`` gave
SIGNOFF OPEN and release-bar FAIL on its frozen check alone, the ``tool:`` rows of signoff/pending, with ``make
check-c1-top`` passing in its place. Every own check and faulty case of both parts passed, and the hand-off views
of ``a0``, ``b0``, ``1200``, ``c0``, ``c1`` and ``r2`` were written. The two parts took 7,757 s and 9,167 s at 4
layout threads; part ``released`` ran after part ``steppings`` had ended.

CI
--

``.ci/run`` on a clean clone of ``03bd61e`` with an empty HOME, at the lowest priority and 4 sign-off cores
(``CI_JOBS=4``) beside the steppings part, passed 63 of 64 steps: ``r2-partitions`` failed, since the partition
check compared the configuration's report files, which CI does not make. ``20d0cb7`` holds only their paths
and runs there, and ``.ci/run`` on a clean clone of ``20d0cb7`` in the same conditions passed 64 of 64 in
2,306 s. Neither time is that of an idle machine. After part ``released``, ``.ci/run`` on a clean clone of
``2e70917`` (the release commit's sources with these records), with an empty HOME and the machine otherwise
idle, passed 64 of 64 steps in 1,601 s.

Open
----

- ``fernleaf_pol_c1``: SIGNOFF OPEN and release-bar FAIL on frozen alone, the ``tool:`` rows of
  signoff/pending.
