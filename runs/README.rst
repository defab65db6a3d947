Runs
====

One row per level and run. Slack is worst setup slack at SS in ``func`` with 5% derates and 30 ps of setup
uncertainty, hold the worst hold slack, and area the placed cell area with taps plus macros. A dash marks a
figure that the stage reached does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - trial, 16 profiles
     - ``fp_policer``
     - placement, ideal clocks
     - +55.6
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 4,924 + 2,247
   * - trial, 16 profiles
     - ``fp_packer``
     - placement, ideal clocks
     - +108.3
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,538
   * - trial, 16 profiles
     - ``fernleaf_pol``
     - placement, ideal clocks
     - +136.5
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,203 + 59,327
   * - trial, 8 profiles
     - ``fp_policer``
     - placement, ideal clocks
     - +52.7
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 4,424 + 2,247
   * - trial, 8 profiles
     - ``fp_packer``
     - placement, ideal clocks
     - +124.2
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,743
   * - trial, 8 profiles
     - ``fernleaf_pol``
     - placement, ideal clocks
     - +49.4
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,097 + 56,060
   * - routed, 8 profiles
     - ``fp_policer``
     - detailed route and fill
     - +46.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 4,583 + 2,247
   * - routed, 8 profiles
     - ``fp_packer``
     - detailed route and fill
     - +117.7
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 1,841
   * - routed, 8 profiles
     - ``fernleaf_pol``
     - detailed route and fill
     - +92.0
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 1,253 + 56,060

   * - signed off
     - ``fp_policer``
     - sign-off, SIGNOFF PASS
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
   * - signed off
     - ``fp_packer``
     - sign-off, SIGNOFF PASS
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
   * - signed off
     - ``fernleaf_pol``
     - sign-off, SIGNOFF PASS
     - +118.7
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 1,189 + 56,060

   * - B0 ECO
     - ``fp_policer``
     - sign-off, SIGNOFF PASS
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
   * - B0 ECO
     - ``fp_packer``
     - sign-off, SIGNOFF PASS
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
   * - B0 ECO
     - ``fernleaf_pol``
     - sign-off, SIGNOFF PASS
     - +123.4
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 1,198 + 56,060

The records: 2026-12-25-trial.rst, 2026-12-25-partitions-routed.rst, 2026-12-25-signoff-first.rst,
2026-12-25-signoff-pass.rst and 2026-12-25-b0-eco.rst. The rows named signed off and B0 ECO give the
sign-off command's own figures, from its own extraction.
runs/signoff.csv is the figure record that the sign-off command writes with ``--record``.
