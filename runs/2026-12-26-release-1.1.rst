Release 1.1
===========

Release 1.1 is commit ``3d32ddf``. A clean clone of it, with build/ linked to an empty folder and an empty HOME,
ran ``make release THREADS=4``: both grades side by side, each rebuilt from its sources to GDS with the whole
sign-off run at each level, every own check and faulty case, and for the 1.1 GHz grade the B0 ECO with its
whole sign-off runs and own checks; then the hand-off views of both grades, and sign-off's release bars
(``signoff run --release``) at all nine configurations, the three tops with the three packers first and then the
three policers. The layout stages ran on 4 threads in each grade and the sign-off runs with the command's default
job count. The whole command took 7,539 seconds (125 minutes 39 seconds): 66 minutes for the two grades side by side (the 1.2 GHz grade's
alone finished after 39), 4 minutes for the hand-off and 58 minutes for the release bars.

The summary ended with ``release: every step passed but the listed misses: release-fp_packer_1200
release-fp_policer_1200 release-fernleaf_pol_1200``, and ``make release`` exited 0. The 1.1 GHz grade is
signed off in both revisions. The 1.2 GHz grade is not: its whole runs are SIGNOFF OPEN and its release bars
fail, on the testbench's two runs alone (run record *The 1.2 GHz grade*, signoff/pending).

First release run
-----------------

A first ``make release`` on a clean clone of commit ``caac28a`` ended the same way in 117 minutes, with the same
nine verdicts and the record compared at all nine, but its log showed the 1.2 GHz grade's own checks reading the
1.1 GHz layouts (``mkdir -p build/$level/logs``, and the 1.1 GHz cell areas in the layout checks). ``make release``
runs as a make of the 1.1 GHz grade, whose check files export ``LAYOUT_ROOT=build`` and empty suffixes, and the
grade's makes took those from the environment before their own defaults. The sign-off runs, the bump feed points
and the hand-off name their files themselves and were right. The script now clears those variables before the
chains (commit ``3d32ddf``), and the second run below checked build/1200 (``mkdir -p build/1200/$level/logs``, the
grade's 4,982.6 um2 of policer cells).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - Record check
     - Release bars
   * - ``fp_policer``
     - SIGNOFF PASS, 29 passed
     - pass
     - SIGNOFF PASS, 29 passed
   * - ``fp_packer``
     - SIGNOFF PASS, 28 passed
     - pass
     - SIGNOFF PASS, 28 passed
   * - ``fernleaf_pol``
     - SIGNOFF PASS, 30 passed
     - pass
     - SIGNOFF PASS, 30 passed
   * - ``fp_policer_b0``
     - SIGNOFF PASS, 30 passed
     - pass
     - SIGNOFF PASS, 30 passed
   * - ``fp_packer_b0``
     - SIGNOFF PASS, 29 passed
     - pass
     - SIGNOFF PASS, 29 passed
   * - ``fernleaf_pol_b0``
     - SIGNOFF PASS, 31 passed
     - pass
     - SIGNOFF PASS, 31 passed
   * - ``fp_policer_1200``
     - SIGNOFF OPEN, 25 passed, 4 open (bench, coverage, mutants, gatesim)
     - pass
     - SIGNOFF FAIL, 25 passed, the same 4 failed
   * - ``fp_packer_1200``
     - SIGNOFF OPEN, 24 passed, 4 open (the same)
     - pass
     - SIGNOFF FAIL, 24 passed, the same 4 failed
   * - ``fernleaf_pol_1200``
     - SIGNOFF OPEN, 25 passed, 5 open (the same and levels)
     - pass
     - SIGNOFF FAIL, 25 passed, the same 5 failed

The release bars allow no open item, so the grade's pending rows fail there, as the project's own rows
``release-LEVEL_1200`` in signoff/pending list. The record check compared every figure of all nine whole runs
with runs/signoff.csv (the 1.1 GHz rows written by the runs of commit ``28a184d``, the grade's by those of commit
``532d2df``), and every figure repeated. The check summaries of the release runs stand in
runs/excerpts/release-1.1/, from the second run.

Own checks and hand-off
-----------------------

Every step of both grades passed: bump feed points, ``bench-reset`` and its faulty case (once, with the 1.1 GHz
grade), ``scan-shift``, ``reset-check``, ``flat-timing``, ``boundary-skew``, ``clock-slew``, the layout checks
and the workload check, each faulty case of these, and for the 1.1 GHz grade ``b0-checks`` and the B0
constraints' faulty case. The 1.2 GHz grade's checks read its own layouts,
constraints and sign-off runs in build/1200. ``make handoff`` wrote the views of a0, b0 and 1200 with their own
checks and faulty cases (172 files in the manifest).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz A0 / B0
     - 1.2 GHz
   * - setup at SS, policer / packer / top
     - +50.5 / +127.8 / +115.2 ps, B0 the same to 0.1 ps
     - +54.6 / +89.6 / +89.5 ps
   * - hold at FF, policer / packer / top
     - +4.1 / +6.9 / +3.9 ps; B0 +6.7 / +4.4 / +7.5 ps
     - +7.3 / +5.3 / +6.3 ps
   * - drop, worse rail, policer / packer / top
     - 0.365 / 0.221 / 2.259%; B0 0.365 / 0.223 / 2.261%
     - 0.339 / 0.278 / 2.455%
   * - power of the block
     - 112.2 mW; B0 112.3 mW
     - 122.4 mW

Every figure equals the record's. The commits after ``3d32ddf`` change only documents and run records.
