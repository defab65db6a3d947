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
     - not run yet

Starts that were stopped
------------------------

Both parts were first started side by side on clean clones of ``b9cd919``. The steppings part's layouts step
failed after 307 s: on a clean tree make built ``build/r2/fp_policer/final.def`` by the DEF-beside-database
pattern instead of R2's copy pattern, since C1's files did not exist yet, and found no such file. Both parts
were stopped, the copies were written as one rule a file (``03bd61e``), and both were started again. With both
parts running, memory ran down to 0 GB available within 20 minutes (no swap; about 23 GB held by the released
part and 28 GB by the steppings part's three sign-off runs at once), so the released part was stopped after 19
minutes, before any of its runs had ended, to keep the steppings part from being killed. The released part runs
alone from the same commit.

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

Sameness of the released layouts
--------------------------------

The part's clean clone rebuilt A0, B0, C0 and C1 with the new scripts. ``cmp`` of 75 files between its build and
the project's build, which holds release 1.3's layouts, found no difference: the synthesized netlists of the three
levels and of the C1 packer, and every level's final DEF, GDS, SPEF and abstract LEF in A0, B0 and C0, the
partitions' final views at SS, TT and FF in each, the C1 packer's and top's final files, and R2's routed and final
DEFs, GDS, SPEF and views. The 1.2 GHz grade's layouts are rebuilt only by the released part, which has not run.

CI
--

``.ci/run`` on a clean clone of ``03bd61e`` with an empty HOME, at the lowest priority and 4 sign-off cores
(``CI_JOBS=4``) beside the steppings part, passed 63 of 64 steps: ``r2-partitions`` failed, since the partition
check compared the configuration's report files, which CI does not make. ``20d0cb7`` holds only their paths
and runs there, and ``.ci/run`` on a clean clone of ``20d0cb7`` in the same conditions passed 64 of 64 in
2,306 s. Neither time is that of an idle machine.

Open
----

- Part ``released`` (A0, B0 and the 1.2 GHz grade) has not run from ``03bd61e``, so release 1.4 is not
  complete, and the 1.2 GHz layouts are not yet shown unchanged.
- ``fernleaf_pol_c1``: SIGNOFF OPEN and release-bar FAIL on frozen alone, the ``tool:`` rows of
  signoff/pending.
