source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final.spef"}]
# the revision's layouts and constraints, by default those of A0 in the speed grade (GRADE), which for a grade
# other than 1.1 GHz lie in build/GRADE and end in _GRADE
set layout_root [expr {[info exists ::env(LAYOUT_ROOT)] ? $::env(LAYOUT_ROOT) : ($::grade == 1100 ? "build" : "build/$::grade")}]
set sdc_suffix [expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ($::grade == 1100 ? "" : "_$::grade")}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$layout_root/sta/reports"}]
set slew_limit 100.0
file mkdir $reports

# the level alone at one corner, partitions by their final views
define_corners $corner
read_timing_libraries $corner
if {$level eq "fernleaf_pol"} {
    foreach partition {fp_policer fp_packer} {
        read_liberty $layout_root/$partition/final_[string tolower $corner].lib
    }
}
read_db $build/final.odb
source $rc_script
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/${level}${sdc_suffix}_$mode.sdc
set_propagated_clock [all_clocks]

# every pin of each clock's nets, from its source through the cells whose outputs carry it
set lines {}
lappend lines "clock slew of $level in the $mode mode at $corner, limit $slew_limit ps"
lappend lines [format "%-6s %7s %9s  %s" clock pins "worst ps" "at pin"]
set faults {}
set clocks 0
set reached {}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    incr clocks
    set name [get_name $clock]
    set seen {}
    set worst -1.0
    set worst_pin ""
    set sources [get_property $clock sources]
    foreach source $sources {
        set slew [get_property $source slew_max]
        dict set seen [get_full_name $source] $slew
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $source]
        }
    }
    set frontier [get_nets -of_objects $sources]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach pin [get_pins -of_objects $net] {
                set pin_name [get_full_name $pin]
                if {[dict exists $seen $pin_name]} {
                    continue
                }
                set slew [get_property $pin slew_max]
                dict set seen $pin_name $slew
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $pin_name
                }
                if {[get_property $pin direction] ne "input"} {
                    continue
                }
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    if {[sta::is_clock $output]} {
                        lappend next [get_nets -of_objects $output]
                    }
                }
            }
        }
        set frontier $next
    }
    set reached [dict merge $reached $seen]
    set pins [dict size $seen]
    if {!$pins} {
        lappend faults "no pin on the tree of $name"
        lappend lines [format "%-6s %7d %9s  %s" $name 0 - -]
        continue
    }
    lappend lines [format "%-6s %7d %9.1f  %s" $name $pins $worst $worst_pin]
    if {$worst > $slew_limit} {
        lappend faults [format "%s reaches %.1f ps at %s" $name $worst $worst_pin]
    }
}
if {!$clocks} {
    lappend faults "no clock"
}

# a register or memory clock pin off every tree means a cell that the walk did not cross
set unreached [lmap pin [all_registers -clock_pins] {
    if {[dict exists $reached [get_full_name $pin]]} continue
    get_full_name $pin
}]
if {[llength $unreached]} {
    lappend faults "[llength $unreached] register clock pins on no tree, such as [join [lrange $unreached 0 2] ", "]"
}

lappend lines ""
if {[llength $faults]} {
    lappend lines "clock slew of $level fails in the $mode mode at $corner: [join $faults {; }]"
} else {
    lappend lines "clock slew of $level passes in the $mode mode at $corner"
}
set report [open $reports/clock_slew_${level}_${mode}_$corner.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $faults]} {
    exit 1
}
