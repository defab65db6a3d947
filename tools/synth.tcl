set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# libraries at the slow corner, three thresholds
# The first library sets the units (ps, fF), so the memory, whose Liberty is in ns, comes last. The
# top also reads the timing views of the partitions, which it keeps as black boxes.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty {*}$libs
foreach view $::env(SYNTH_VIEWS) {
    read_liberty $view
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef] $platform/lef/fakeregfile_128x64.lef

# cells
# The scan swap after the floorplan turns DFFHQN into SDFH, so every other flop, which has no scan twin
# with the same output, is barred. Clock gates come only from the wrappers in the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_clock_gating -off

# design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $level {*}$blackboxes {*}$::env(SYNTH_FILES)
set_reset_inputs {*}$::env(SYNTH_RESETS)

# registers pair by name with the RTL for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $build/synth_stages

# reports
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_estimate -path_count 4 > $reports/synth_estimate.rpt
report_checks -path_count 10 > $reports/synth_paths.rpt

# threshold share
# SLVT is taken only where a path needs it and must stay at or below a quarter of the cells.
array set vt_count {R 0 L 0 SL 0}
set cells 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> vt]} {
        incr vt_count($vt)
        incr cells
    }
}
set vt_report [open $reports/synth_vt.rpt w]
puts $vt_report [format "%-6s %8s %7s" vt cells share]
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $vt_report [format "%-6s %8d %6.1f%%" $name $vt_count($vt) [expr {100.0 * $vt_count($vt) / $cells}]]
}
puts $vt_report [format "%-6s %8d" all $cells]
close $vt_report
set slvt_share [expr {100.0 * $vt_count(SL) / $cells}]
if {$slvt_share > 25.0} {
    error [format "SLVT holds %.1f%% of the cells, above the limit of 25%%" $slvt_share]
}

write_netlist $build/1_synth.v
