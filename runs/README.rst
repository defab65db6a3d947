Runs
====

One row per level and run, with the commit that recorded the row's figures. Slack is worst setup slack at SS
in ``func`` with 5% derates and 30 ps of setup uncertainty (the 1.2 GHz grade's rows at 0.833 ns, with 10 ps of
hold uncertainty), hold the worst hold slack, and area the placed cell
area with taps plus macros. A run that failed or stayed open says so in the stage column, with the checks or
criteria it missed. A dash marks a figure that the stage reached does not give, and n/r a figure that the
run gave but that no record kept.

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
     - Commit
   * - trial, 16 profiles
     - ``fp_policer``
     - placement, ideal clocks
     - +55.6
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 4,924 + 2,247
     - ``ddaddc9``
   * - trial, 16 profiles
     - ``fp_packer``
     - placement, ideal clocks
     - +108.3
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,538
     - ``ddaddc9``
   * - trial, 16 profiles
     - ``fernleaf_pol``
     - placement, ideal clocks
     - +136.5
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,203 + 59,327
     - ``ddaddc9``
   * - trial, 8 profiles
     - ``fp_policer``
     - placement, ideal clocks
     - +52.7
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 4,424 + 2,247
     - ``ddaddc9``
   * - trial, 8 profiles
     - ``fp_packer``
     - placement, ideal clocks
     - +124.2
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,743
     - ``ddaddc9``
   * - trial, 8 profiles
     - ``fernleaf_pol``
     - placement, ideal clocks
     - +49.4
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,097 + 56,060
     - ``ddaddc9``
   * - memories on the register tree
     - ``fp_policer``
     - clock tree, FAIL: memory inputs under the 15 ps hold floor
     - n/r
     - n/r
     - +0.5 (memory inputs)
     - ``-``
     - ``-``
     - n/r
     - ``45083d4``
   * - M6 reserve 0.25
     - ``fp_policer``
     - global route, FAIL: overflow over the memories
     - n/r
     - n/r
     - n/r
     - 8 edges
     - ``-``
     - n/r
     - ``45083d4``
   * - no M5 obstruction over the pin columns
     - ``fp_policer``
     - detailed route, FAIL: violations beside the east memories
     - n/r
     - n/r
     - n/r
     - n/r
     - 1,446
     - n/r
     - ``45083d4``
   * - routed, 8 profiles
     - ``fp_policer``
     - detailed route and fill
     - +46.6
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 4,583 + 2,247
     - ``45083d4``
   * - routed, 8 profiles
     - ``fp_packer``
     - detailed route and fill
     - +117.7
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 1,841
     - ``45083d4``
   * - routed, 8 profiles
     - ``fernleaf_pol``
     - detailed route and fill
     - +92.0
     - 0
     - +5.7 (FF)
     - 0
     - 0
     - 1,253 + 56,060
     - ``98cea10``
   * - first whole sign-off
     - ``fp_policer``
     - sign-off, SIGNOFF FAIL on structure, ir (VSS 0.540%) and record
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``98cea10``
   * - first whole sign-off
     - ``fernleaf_pol``
     - sign-off, SIGNOFF FAIL on structure, crossings, ir (VDD 3.841%, VSS 3.446%), levels and record, 301.7 mW
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``98cea10``, ``6def2be``
   * - memory view without placeholder power
     - ``fp_policer``
     - sign-off, SIGNOFF OPEN on ir (VSS 0.540%)
     - +52.0
     - 0
     - +8.4 (FF)
     - n/r
     - n/r
     - 4,485 + 2,247
     - ``a84c860``
   * - memory view without placeholder power, fed over every M9 strap
     - ``fernleaf_pol``
     - sign-off, SIGNOFF FAIL on levels and record, 112.2 mW
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - ``6def2be``
   * - signed off
     - ``fp_policer``
     - sign-off, SIGNOFF PASS
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
     - ``f46673f``
   * - signed off
     - ``fp_packer``
     - sign-off, SIGNOFF PASS (its first whole run)
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
     - ``ed40158``
   * - signed off
     - ``fernleaf_pol``
     - sign-off, SIGNOFF PASS
     - +118.7
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 1,189 + 56,060
     - ``dcfde32``
   * - A0 layout, B0 constraints
     - ``fp_policer``
     - flow timing before the ECO, FAIL: hold at FF
     - n/r
     - n/r
     - -2.1 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``0b32312``
   * - A0 layout, B0 constraints
     - ``fp_packer``
     - flow timing before the ECO
     - n/r
     - n/r
     - +0.3 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``0b32312``
   * - A0 layout, B0 constraints
     - ``fernleaf_pol``
     - flow timing before the ECO
     - n/r
     - n/r
     - +0.6 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``0b32312``
   * - B0 ECO
     - ``fp_policer``
     - sign-off, SIGNOFF PASS
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
     - ``0b32312``
   * - B0 ECO
     - ``fp_packer``
     - sign-off, SIGNOFF PASS
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
     - ``0b32312``
   * - B0 ECO
     - ``fernleaf_pol``
     - sign-off, SIGNOFF PASS
     - +123.4
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 1,198 + 56,060
     - ``0b32312``
   * - closure, top rebalanced
     - ``fernleaf_pol``
     - sign-off, FAIL on record only (cell area 1,128.4 against 1,188.7 recorded)
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``976b68b``
   * - closure, recorded
     - ``fp_policer``
     - sign-off, SIGNOFF PASS (--record)
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
     - ``28a184d``
   * - closure, recorded
     - ``fp_packer``
     - sign-off, SIGNOFF PASS (--record)
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
     - ``28a184d``
   * - closure, recorded
     - ``fernleaf_pol``
     - sign-off, SIGNOFF PASS (--record)
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``28a184d``
   * - closure, recorded
     - ``fp_policer_b0``
     - sign-off, SIGNOFF PASS (--record)
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
     - ``28a184d``
   * - closure, recorded
     - ``fp_packer_b0``
     - sign-off, SIGNOFF PASS (--record)
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
     - ``28a184d``
   * - closure, recorded
     - ``fernleaf_pol_b0``
     - sign-off, SIGNOFF PASS (--record)
     - +115.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 1,138 + 56,060
     - ``28a184d``
   * - release 1.0, clean clone
     - ``fp_policer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
     - ``3154924``
   * - release 1.0, clean clone
     - ``fp_packer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
     - ``3154924``
   * - release 1.0, clean clone
     - ``fernleaf_pol``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``3154924``
   * - release 1.0, clean clone
     - ``fp_policer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
     - ``3154924``
   * - release 1.0, clean clone
     - ``fp_packer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
     - ``3154924``
   * - release 1.0, clean clone
     - ``fernleaf_pol_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 1,138 + 56,060
     - ``3154924``
   * - 1.2 GHz placement
     - ``fp_policer``
     - placement, ideal clocks
     - +45.8
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 4,890 + 2,247
     - ``3721849``
   * - 1.2 GHz placement
     - ``fp_packer``
     - placement, ideal clocks
     - +95.2
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,832
     - ``3721849``
   * - 1.2 GHz placement
     - ``fernleaf_pol``
     - placement, ideal clocks
     - +44.1
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,264 + 56,060
     - ``3721849``
   * - 1.2 GHz route, first
     - ``fp_policer``
     - stopped at the tree stage: memory inputs -6.5 ps of hold before repair, floor 15 ps
     - +34.8
     - 0
     - +7.0 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``3721849``
   * - 1.2 GHz route, trunk at the clock pin
     - ``fp_policer``
     - stopped at the tree stage: clock slew 122.3 ps at the pin's net; setting not kept
     - +26.7
     - 0
     - +7.0 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``3721849,`` with the memory trunk on the clock pin's net
   * - 1.2 GHz route
     - ``fp_policer``
     - final, flow's figures
     - +49.3
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 5,080 + 2,247
     - ``f54e924``
   * - 1.2 GHz route
     - ``fp_packer``
     - final, flow's figures
     - +79.3
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 1,956
     - ``3721849``
   * - 1.2 GHz sign-off, first
     - ``fp_packer``
     - SIGNOFF FAIL: bench, coverage, mutants, gatesim before the pending rows, record before the row
     - +89.6
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 1,938
     - ``3721849``
   * - 1.2 GHz sign-off, first
     - ``fp_policer``
     - SIGNOFF FAIL: bench, coverage, mutants, gatesim, record (no row yet)
     - +54.6
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 4,983 + 2,247
     - ``f54e924``
   * - 1.2 GHz route, first
     - ``fernleaf_pol``
     - stopped at the tree stage: setup -58.5 ps on scan inputs to u_pol3
     - -58.5
     - -258.8
     - +4.8 (FF)
     - ``-``
     - ``-``
     - ``-``
     - ``f54e924``
   * - 1.2 GHz route, tree stage floor
     - ``fernleaf_pol``
     - final, flow's figures; boundary skew 35.9 ps at u_pol3 (SS), over 30 ps
     - +80.4
     - 0
     - +7.6 (FF)
     - 0
     - 0
     - ``-``
     - ``f54e924,`` with the tree stage's floor
   * - 1.2 GHz drop, 1.1 GHz grid
     - ``fernleaf_pol``
     - power and drop only: VDD 2.455%, VSS 2.011%, 122.4 mW
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``f54e924,`` with the tree stage's floor
   * - 1.2 GHz route
     - ``fernleaf_pol``
     - final, flow's figures; boundary skew 16.2 ps
     - +94.4
     - 0
     - +6.2 (FF)
     - 0
     - 0
     - 1,397 + 56,060
     - ``532d2df``
   * - 1.2 GHz sign-off, record
     - ``fp_policer_1200``
     - SIGNOFF OPEN: the testbench's two runs (bench, gatesim, coverage, mutants)
     - +54.6
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 4,983 + 2,247
     - ``532d2df``
   * - 1.2 GHz sign-off, record
     - ``fp_packer_1200``
     - SIGNOFF OPEN: the testbench's two runs (bench, gatesim, coverage, mutants)
     - +89.6
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 1,938
     - ``532d2df``
   * - 1.2 GHz sign-off, record
     - ``fernleaf_pol_1200``
     - SIGNOFF OPEN: the testbench's two runs, and levels
     - +89.5
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 1,260 + 56,060
     - ``532d2df``
   * - release 1.1, first clean clone
     - ``fp_policer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
     - ``caac28a``
   * - release 1.1, first clean clone
     - ``fp_packer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
     - ``caac28a``
   * - release 1.1, first clean clone
     - ``fernleaf_pol``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``caac28a``
   * - release 1.1, first clean clone
     - ``fp_policer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
     - ``caac28a``
   * - release 1.1, first clean clone
     - ``fp_packer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
     - ``caac28a``
   * - release 1.1, first clean clone
     - ``fernleaf_pol_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 1,138 + 56,060
     - ``caac28a``
   * - release 1.1, first clean clone
     - ``fp_policer_1200``
     - SIGNOFF OPEN (the testbench's two runs), release bars FAIL on them, record compared; its own checks read the 1.1 GHz layouts
     - +54.6
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 4,983 + 2,247
     - ``caac28a``
   * - release 1.1, first clean clone
     - ``fp_packer_1200``
     - SIGNOFF OPEN (the testbench's two runs), release bars FAIL on them, record compared; its own checks read the 1.1 GHz layouts
     - +89.6
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 1,938
     - ``caac28a``
   * - release 1.1, first clean clone
     - ``fernleaf_pol_1200``
     - SIGNOFF OPEN (the testbench's two runs), release bars FAIL on them, record compared; its own checks read the 1.1 GHz layouts
     - +89.5
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 1,260 + 56,060
     - ``caac28a``
   * - release 1.1, clean clone
     - ``fp_policer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
     - ``3d32ddf``
   * - release 1.1, clean clone
     - ``fp_packer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
     - ``3d32ddf``
   * - release 1.1, clean clone
     - ``fernleaf_pol``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``3d32ddf``
   * - release 1.1, clean clone
     - ``fp_policer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
     - ``3d32ddf``
   * - release 1.1, clean clone
     - ``fp_packer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
     - ``3d32ddf``
   * - release 1.1, clean clone
     - ``fernleaf_pol_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 1,138 + 56,060
     - ``3d32ddf``
   * - release 1.1, clean clone
     - ``fp_policer_1200``
     - SIGNOFF OPEN (the testbench's two runs), release bars FAIL on them, record compared
     - +54.6
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 4,983 + 2,247
     - ``3d32ddf``
   * - release 1.1, clean clone
     - ``fp_packer_1200``
     - SIGNOFF OPEN (the testbench's two runs), release bars FAIL on them, record compared
     - +89.6
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 1,938
     - ``3d32ddf``
   * - release 1.1, clean clone
     - ``fernleaf_pol_1200``
     - SIGNOFF OPEN (the testbench's two runs), release bars FAIL on them, record compared
     - +89.5
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 1,260 + 56,060
     - ``3d32ddf``
   * - 1.2 GHz route, memory tap buffer
     - ``fp_policer``
     - final, flow's figures; memory hold 21.1 ps before repair
     - +40.6
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 5,067 + 2,247
     - ``283e925``
   * - 1.2 GHz route, placed again
     - ``fernleaf_pol``
     - stopped at global route: one stale overflow marker, and -6.8 ps in the flow's mode on scan_en to u_pol3 (func +10.4)
     - -6.8
     - -6.8
     - +8.9 (FF)
     - 1, stale
     - ``-``
     - ``-``
     - ``283e925``
   * - 1.2 GHz route
     - ``fernleaf_pol``
     - final, flow's figures; boundary skew 30.3 ps at u_pol2 (SS), over 30 ps
     - +39.9
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 1,421 + 56,060
     - ``598e0dd``
   * - 1.1 GHz sign-off, record, corrected testbench
     - ``fp_policer``
     - SIGNOFF PASS
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
     - ``cdd51ca``
   * - 1.1 GHz sign-off, record, corrected testbench
     - ``fp_packer``
     - SIGNOFF PASS
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
     - ``cdd51ca``
   * - 1.1 GHz sign-off, record, corrected testbench
     - ``fernleaf_pol``
     - SIGNOFF FAIL: levels, since it started beside the policer's run, whose report did not exist yet; power read without the policers (11.7 mW)
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``cdd51ca``
   * - 1.1 GHz sign-off, record, corrected testbench
     - ``fernleaf_pol``
     - SIGNOFF PASS, after the partitions
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``4cf6983``
   * - 1.1 GHz sign-off, record, corrected testbench
     - ``fp_policer_b0``
     - SIGNOFF PASS
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
     - ``4cf6983``
   * - 1.1 GHz sign-off, record, corrected testbench
     - ``fp_packer_b0``
     - SIGNOFF PASS
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
     - ``4cf6983``
   * - 1.1 GHz sign-off, record, corrected testbench
     - ``fernleaf_pol_b0``
     - SIGNOFF PASS
     - +115.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 1,138 + 56,060
     - ``4cf6983``
   * - 1.2 GHz sign-off, record, corrected testbench
     - ``fp_policer_1200``
     - SIGNOFF PASS
     - +43.7
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 4,969 + 2,247
     - ``4cf6983``
   * - 1.2 GHz sign-off, record, corrected testbench
     - ``fp_packer_1200``
     - SIGNOFF PASS
     - +89.6
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 1,938
     - ``4cf6983``
   * - 1.2 GHz sign-off, record, corrected testbench
     - ``fernleaf_pol_1200``
     - SIGNOFF PASS
     - +75.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 1,285 + 56,060
     - ``4cf6983``
   * - release 1.2, clean clone
     - ``fp_policer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
     - ``c331bd6``
   * - release 1.2, clean clone
     - ``fp_packer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
     - ``c331bd6``
   * - release 1.2, clean clone
     - ``fernleaf_pol``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``c331bd6``
   * - release 1.2, clean clone
     - ``fp_policer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
     - ``c331bd6``
   * - release 1.2, clean clone
     - ``fp_packer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
     - ``c331bd6``
   * - release 1.2, clean clone
     - ``fernleaf_pol_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 1,138 + 56,060
     - ``c331bd6``
   * - release 1.2, clean clone
     - ``fp_policer_1200``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +43.7
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 4,969 + 2,247
     - ``c331bd6``
   * - release 1.2, clean clone
     - ``fp_packer_1200``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +89.6
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 1,938
     - ``c331bd6``
   * - release 1.2, clean clone
     - ``fernleaf_pol_1200``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +75.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 1,285 + 56,060
     - ``c331bd6``
   * - C0 record, ``--record``
     - ``fp_policer_c0``
     - sign-off, SIGNOFF PASS
     - +50.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 4,632 + 2,247
     - ``81c3023``
   * - C0 record, ``--record``
     - ``fp_packer_c0``
     - sign-off, SIGNOFF PASS
     - +131.5
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 1,884
     - ``81c3023``
   * - C0 record, ``--record``
     - ``fernleaf_pol_c0``
     - sign-off, SIGNOFF PASS
     - +114.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 1,201 + 56,060
     - ``81c3023``
   * - C1 record, ``--record``
     - ``fp_packer_c1``
     - sign-off, SIGNOFF PASS
     - +130.9
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 1,884
     - ``81c3023``
   * - C1 record, ``--record``
     - ``fernleaf_pol_c1``
     - sign-off, SIGNOFF FAIL on frozen alone (start equal to the final layout), listed as a tool row
     - +114.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 1,201 + 56,060
     - ``81c3023``
   * - release 1.3, part steppings, clean clone
     - ``fp_policer_c0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 4,632 + 2,247
     - ``2dc8220``
   * - release 1.3, part steppings, clean clone
     - ``fp_packer_c0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +131.5
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 1,884
     - ``2dc8220``
   * - release 1.3, part steppings, clean clone
     - ``fernleaf_pol_c0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +114.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 1,201 + 56,060
     - ``2dc8220``
   * - release 1.3, part steppings, clean clone
     - ``fp_packer_c1``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +130.9
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 1,884
     - ``2dc8220``
   * - release 1.3, part steppings, clean clone
     - ``fernleaf_pol_c1``
     - sign-off OPEN on frozen (a tool row), release bars FAIL on it alone, record compared
     - +114.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 1,201 + 56,060
     - ``2dc8220``
   * - release 1.3, part released, clean clone
     - ``fp_policer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
     - ``2dc8220``
   * - release 1.3, part released, clean clone
     - ``fp_packer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
     - ``2dc8220``
   * - release 1.3, part released, clean clone
     - ``fernleaf_pol``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``2dc8220``
   * - release 1.3, part released, clean clone
     - ``fp_policer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
     - ``2dc8220``
   * - release 1.3, part released, clean clone
     - ``fp_packer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
     - ``2dc8220``
   * - release 1.3, part released, clean clone
     - ``fernleaf_pol_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 1,138 + 56,060
     - ``2dc8220``
   * - release 1.3, part released, clean clone
     - ``fp_policer_1200``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +43.7
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 4,969 + 2,247
     - ``2dc8220``
   * - release 1.3, part released, clean clone
     - ``fp_packer_1200``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +89.6
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 1,938
     - ``2dc8220``
   * - release 1.3, part released, clean clone
     - ``fernleaf_pol_1200``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +75.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 1,285 + 56,060
     - ``2dc8220``

   * - R2, placement
     - ``fernleaf_pol_r2``
     - placement, ideal clocks (flow's mode)
     - +59.8
     - 0
     - ``-``
     - ``-``
     - ``-``
     - 1,336 + 56,060
     - ``2c214fb``
   * - R2, global route
     - ``fernleaf_pol_r2``
     - global route
     - +94.3
     - 0
     - +5.2 (FF)
     - 0
     - ``-``
     - 1,396 + 56,060
     - ``2c214fb``
   * - R2, spares and repair round, routed
     - ``fernleaf_pol_r2``
     - final (flow)
     - +120.1
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 1,458 + 56,060
     - ``2c214fb``
   * - R2, sign-off ``--record``
     - ``fernleaf_pol_r2``
     - SIGNOFF PASS
     - +117.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 1,315 + 56,060
     - ``75a6550``

   * - release 1.4, part steppings, clean clone
     - ``fp_policer_c0``
     - SIGNOFF PASS, release bars PASS
     - +50.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 4,633 + 2,247
     - ``03bd61e``
   * - release 1.4, part steppings, clean clone
     - ``fp_packer_c0``
     - SIGNOFF PASS, release bars PASS
     - +131.5
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 1,884
     - ``03bd61e``
   * - release 1.4, part steppings, clean clone
     - ``fernleaf_pol_c0``
     - SIGNOFF PASS, release bars PASS
     - +114.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 1,201 + 56,060
     - ``03bd61e``
   * - release 1.4, part steppings, clean clone
     - ``fp_packer_c1``
     - SIGNOFF PASS, release bars PASS
     - +130.9
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 1,884
     - ``03bd61e``
   * - release 1.4, part steppings, clean clone
     - ``fernleaf_pol_c1``
     - SIGNOFF OPEN (frozen, tool: row), release bars FAIL on frozen
     - +114.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 1,201 + 56,060
     - ``03bd61e``
   * - release 1.4, part steppings, clean clone
     - ``fernleaf_pol_r2``
     - SIGNOFF PASS, release bars PASS
     - +117.6
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 1,315 + 56,060
     - ``03bd61e``
   * - release 1.4, part released, clean clone
     - ``fp_policer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 4,481 + 2,247
     - ``03bd61e``
   * - release 1.4, part released, clean clone
     - ``fp_packer``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +6.9 (FF)
     - 0
     - 0
     - 1,823
     - ``03bd61e``
   * - release 1.4, part released, clean clone
     - ``fernleaf_pol``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 1,128 + 56,060
     - ``03bd61e``
   * - release 1.4, part released, clean clone
     - ``fp_policer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +50.5
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 4,522 + 2,247
     - ``03bd61e``
   * - release 1.4, part released, clean clone
     - ``fp_packer_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +127.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 1,837
     - ``03bd61e``
   * - release 1.4, part released, clean clone
     - ``fernleaf_pol_b0``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +115.2
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 1,138 + 56,060
     - ``03bd61e``
   * - release 1.4, part released, clean clone
     - ``fp_policer_1200``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +43.7
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 4,969 + 2,247
     - ``03bd61e``
   * - release 1.4, part released, clean clone
     - ``fp_packer_1200``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +89.6
     - 0
     - +5.3 (FF)
     - 0
     - 0
     - 1,938
     - ``03bd61e``
   * - release 1.4, part released, clean clone
     - ``fernleaf_pol_1200``
     - sign-off and release bars, SIGNOFF PASS, record compared
     - +75.7
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 1,285 + 56,060
     - ``03bd61e``

The records: 2026-12-25-trial.rst, 2026-12-25-partitions-routed.rst, 2026-12-25-signoff-first.rst,
2026-12-25-signoff-pass.rst, 2026-12-25-b0-eco.rst, 2026-12-26-closure.rst, 2026-12-26-release-1.0.rst,
2026-12-26-grade-1200.rst, 2026-12-26-release-1.1.rst, 2026-12-26-release-1.2.rst,
2026-12-26-steppings-c0-c1.rst, 2026-12-26-release-1.3.rst, 2026-12-27-r2.rst and 2026-12-27-release-1.4.rst. The rows of sign-off runs give the sign-off command's own
figures, from its own extraction, and the rows of the flow its own.

The failed and open runs kept only the figures that their records quote. The sign-off command empties its report
folder at every run, so the reports of the first whole runs were replaced by those of the passing runs, and their
slacks, routing and DRC counts and areas are not recorded. The policer's open run passed every check but the drop,
drc and routing included, and its slacks and area are those written to the figure record at ``a84c860``. The
packer has one row for its first whole run, which passed and stands as its signed-off run. A run of the top's drop
check alone, made between the second top run and the passing one, read 0.499% because it left out the partitions'
power. It was a partial run, and its figure stands in no row.

runs/signoff.csv is the figure record that the sign-off command writes with ``--record`` and compares with
otherwise.
