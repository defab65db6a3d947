# B0's own limits in each mode file of a level: hold uncertainty at least 10 ps on every clock, and a
# maximum transition of at most 100 ps on the design. Sign-off judges uncertainty by the first matching
# entry of its limits, which is A0's 5 ps, so this check holds B0's figure.
source flow/platform.tcl
set level $::env(LEVEL)
set hold_floor 10.0
set transition_ceiling 100.0

read_timing_libraries SS
foreach lib [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}] {
    read_liberty $lib
}
read_db $::env(LAYOUT)
set ::clock_tree_built 1
set lines {}
set faults {}
foreach sdc [list $::env(SDC)] {
    read_sdc $sdc
    set written [file rootname $::env(REPORT)].sdc
    write_sdc -no_timestamp $written
    set handle [open $written]
    set text [read $handle]
    close $handle

    set clocks [lmap clock [all_clocks] {get_name $clock}]
    if {![llength $clocks]} {
        lappend faults "$sdc defines no clock"
    }
    foreach clock $clocks {
        set hold ""
        foreach {match value} [regexp -all -inline -line "^set_clock_uncertainty -hold (\[-\\d.e]+) .*\\m$clock\\M" $text] {
            set hold $value
        }
        if {$hold eq ""} {
            lappend faults "$sdc: no hold uncertainty on $clock"
            continue
        }
        lappend lines [format "%-40s %-5s hold uncertainty %6.1f ps" $sdc $clock $hold]
        if {$hold < $hold_floor} {
            lappend faults [format "%s: hold uncertainty of %s is %.1f ps, under %.0f ps" $sdc $clock $hold $hold_floor]
        }
    }
    if {![regexp -line {^set_max_transition ([-\d.e]+) \[current_design\]} $text -> transition]} {
        lappend faults "$sdc: no maximum transition on the design"
        continue
    }
    lappend lines [format "%-40s       max transition   %6.1f ps" $sdc $transition]
    if {$transition > $transition_ceiling} {
        lappend faults [format "%s: maximum transition %.1f ps, over %.0f ps" $sdc $transition $transition_ceiling]
    }
}

set report [open $::env(REPORT) w]
foreach line $lines {
    puts $report $line
    puts $line
}
if {[llength $faults]} {
    foreach fault $faults {
        puts $report "FAIL $fault"
        puts "FAIL $fault"
    }
    close $report
    exit 1
}
puts $report "B0 constraints of $level pass"
puts "B0 constraints of $level pass"
close $report
