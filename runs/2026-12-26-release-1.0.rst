Release 1.0
===========

Release 1.0 is commit ``3154924``. A clean clone of it, with build/ linked to an empty folder and an empty HOME,
ran ``make release THREADS=4``: every level rebuilt from its sources to GDS, the whole sign-off run at each level
of A0, every own check and faulty case, the B0 ECO with its whole sign-off runs and own checks, the hand-off
views, and then sign-off's release bars (``signoff run --release``) at all six configurations, partitions first.
The layout stages ran on 4 threads and the sign-off runs with the command's default job count. The whole command
took 114 minutes 25 seconds, about 68 minutes to the hand-off views and 46 minutes for the six release runs.
Every step passed, and the summary ended with ``signoff: every step passed``. The commits after ``3154924``
change only documents and run records.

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

The checks that read N/A are the same in every run: antenna (the kit has no antenna rules), rebuilt (no
committed view to rebuild), faults (no fault is configured), frozen in A0 (nothing is frozen), levels in the
partitions (they have no level below) and macros in the packer (it holds none). The record check compared every
figure with runs/signoff.csv, written by the runs of commit ``28a184d``, and every figure repeated. The check
summaries of the release runs stand in runs/excerpts/release/.

Own checks
----------

Every step of ``make signoff`` passed: bump feed points, ``bench-reset``, ``scan-shift``, ``reset-check``,
``flat-timing``, ``boundary-skew``, ``clock-slew``, the layout checks and the workload check on A0, each faulty
case (``bench-reset``, ``scan-shift``, ``reset-check``, ``check-layout``, ``clock-slew``, ``flat-timing``,
``boundary-skew``, ``check-workload``, ``check-bump-sources``), ``b0-checks`` (the B0 constraints and every
check above on the B0 layouts), the B0 constraints' faulty case, and ``make handoff`` with its own checks and
faulty cases (port slacks of the stand-alone constraints against the project's, no sourced file, netlist cells,
the partitions' layouts in the top's GDS, and the B0 ECO's input checksums).

Figures
-------

Main figures of this run against the previous record, *Sign-off at every level* and *B0 ECO*:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Release 1.0
   * - setup at SS, policer / packer / top (A0)
     - +50.5 / +127.8 / +118.7 ps
     - +50.5 / +127.8 / +115.2 ps
   * - hold at FF, policer / packer / top (A0)
     - +4.1 / +6.9 / +9.2 ps
     - +4.1 / +6.9 / +3.9 ps
   * - hold at FF, policer / packer / top (B0)
     - +6.7 / +4.4 / +8.4 ps
     - +6.7 / +4.4 / +7.5 ps
   * - B0 cells added (sign-off's share)
     - 565 / 192 / 119 (1.85 / 1.88 / 1.20%)
     - 565 / 192 / 125 (1.85 / 1.88 / 1.37%)
   * - boundary skew, worst at SS / FF (A0)
     - 38.9 / 18.4 ps
     - 21.7 / 15.7 ps
   * - flat timing, setup at SS / hold at FF
     - +47.2 / +7.5 ps
     - +47.2 / +4.2 ps
   * - across boundaries, setup at SS / hold at FF
     - +126.4 / +25.9 ps
     - +114.7 / +31.7 ps
   * - clock slew at any tree pin
     - 80.7 ps (top, ``pclk``)
     - 77.4 ps (top, ``pclk``)
   * - static drop, top VDD
     - 2.259%
     - 2.259%
   * - power of the block
     - 112.3 mW
     - 112.2 mW
   * - top coverage, lines / branches
     - 99.3 / 98.7%
     - 99.7 / 99.1%
   * - hold buffers, share of the chip's cell area (A0 / B0)
     - 1.6 / 2.5%, by name
     - 1.6 / 2.5%, from the repair's lists
   * - utilization, policer / packer
     - 54.4 / 61.2% routed
     - 53.2 / 57.9% at placement (54.4 / 61.2% routed)

The flat hold figure of +4.2 ps is the top's path from ``apb_pwdata[30]`` into the bridge at FF. The top's own
sign-off run reads its worst hold, +3.9 ps, on a scan input inside the top (``u_master.result_rdata_q[4]``). Memory timing and power rest on the kit's single-corner SRAM model
and are estimates.

Not run or not checked
----------------------

- No antenna check: the kit has no antenna rules.
- The gate-level runs have no timing, and simulate scan shift and reset only.
- Dynamic drop, the chip's clock tree and anything the chip places above M9 were not checked.
- The hold uncertainty of B0 does not bind in sign-off, whose limits name 5 ps first; ``make
  check-b0-constraints`` holds the 10 ps.
- Nothing failed, and signoff/pending is empty.
