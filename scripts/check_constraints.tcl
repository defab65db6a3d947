source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set mode $::env(SDC_MODE)
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]
set reports $build/reports
file mkdir $reports

read_timing_libraries SS
foreach view $::env(VIEWS) {
    read_liberty $view
}
read_verilog $build/1_synth.v
link_design $level

if {$mode eq "flow"} {
    read_sdc constraints/${level}${sdc_suffix}.sdc
} else {
    read_sdc constraints/${level}${sdc_suffix}_$mode.sdc
}

# gaps in the constraints
# Endpoints that match UNSTITCHED may stay untimed until the scan chains are stitched, because the
# synthesized views of the partitions have no arcs to their tied scan outputs.
set gaps {}
foreach check {-no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks} {
    with_output_to_variable text {
        check_setup -verbose $check
    }
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name] || [string match {\[WARNING*} $name]} {
            continue
        }
        set unstitched 0
        foreach pattern $::env(UNSTITCHED) {
            if {$check eq "-unconstrained_endpoints" && [string match $pattern $name]} {
                set unstitched 1
            }
        }
        if {$unstitched} {
            continue
        }
        lappend gaps "$check $name"
    }
}

# slack at the slow corner, ideal clocks and no wires
set summary [open $reports/synth_sta_$mode.rpt w]
puts $summary "setup [format %.1f [worst_slack -max]] ps"
puts $summary "hold [format %.1f [worst_slack -min]] ps"
puts $summary "gaps [llength $gaps]"
foreach gap $gaps {
    puts $summary "  $gap"
}
close $summary
report_checks -path_delay max -group_path_count 10 -fields {fanout slew} >> $reports/synth_sta_$mode.rpt
report_checks -path_delay min -group_path_count 3 >> $reports/synth_sta_$mode.rpt

if {[llength $gaps]} {
    error "[llength $gaps] gaps in the $mode constraints, listed in $reports/synth_sta_$mode.rpt"
}
