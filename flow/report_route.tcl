# set by the calling stage: stage, placement_legal, faults, stage_lines
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set memory_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_names [$inst getName]
    }
}

# figures in the flow's mode, as repaired, and in the functional mode
# Clock arrival at the registers is taken midway between early and late, as the port budgets take it.
proc stage_figures {register_pins} {
    set figures {}
    foreach corner $::timing_corners {
        set scene [sta::find_scene $corner]
        dict set figures setup_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set figures tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        dict set figures hold_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set arrivals {}
        foreach pin $register_pins {
            with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
            if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
                lappend arrivals [expr {($early + $late) / 2}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set figures latency_$corner [list [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    }
    return $figures
}

set register_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_name $cell] ni $memory_names && ![string match ICG* [get_name [get_lib_cells -of_objects $cell]]]} {
        lappend register_pins $pin
    }
}

# clock nets from the ports through buffers, inverters and gates
if {![info exists clock_ports]} {
    set clock_ports clk
}
set clock_nets {}
set frontier [lmap port $clock_ports {[$block findBTerm $port] getNet}]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        lappend clock_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
    }
    set frontier $next
}
set clock_slew 0.0
foreach net $clock_nets {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
    }
}
if {$clock_slew > 100} {
    lappend faults [format "clock slew of %.1f ps over 100 ps" $clock_slew]
}

set flow_figures [stage_figures $register_pins]
read_sdc constraints/${level}[expr {[info exists ::env(SDC_SUFFIX)] ? $::env(SDC_SUFFIX) : ""}]_func.sdc
set func_figures [stage_figures $register_pins]
# a level's settings may let a stage end short of setup (stage_setup_floor), where a later stage repairs it
set floors [dict create setup_SS 0 hold_SS 0 hold_FF 0]
if {[info exists stage_setup_floor] && [dict exists $stage_setup_floor $stage]} {
    dict set floors setup_SS [dict get $stage_setup_floor $stage]
}
foreach {mode figures} [list flow $flow_figures func $func_figures] {
    foreach check {setup_SS hold_SS hold_FF} {
        if {[dict get $figures $check] < [dict get $floors $check]} {
            lappend faults [format "%s slack of %.1f ps in the %s mode" [string map {_ " "} $check] [dict get $figures $check] $mode]
        }
    }
}

# partitions' registers against the top's, in the functional mode
# A partition's registers see the clock later than its pin by the clock tree delay of its view, which
# is taken at the pin's slew from the max_clock_tree_path table. The earliest sinks inside a policer are
# its memories, tapped early on purpose, so the min_clock_tree_path table says nothing of its registers.
proc clock_tree_delays {lib_file} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set templates {scalar 0}
    foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)} $text] {
        dict set templates $name [split $index ,]
    }
    set delays {}
    set starts [regexp -all -indices -inline {\n\s*cell \("?\w+"?\)} $text]
    lappend starts [list [string length $text] [string length $text]]
    for {set number 0} {$number < [llength $starts] - 1} {incr number} {
        set first [lindex $starts $number 0]
        set body [string range $text $first [expr {[lindex $starts [expr {$number + 1}] 0] - 1}]]
        regexp {cell \("?(\w+)"?\)} $body -> cell
        if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $body -> template values]} {
            dict set delays $cell [list [dict get $templates $template] [split $values ,]]
        }
    }
    return $delays
}
proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    if {$last == 0} {
        return [lindex $values 0]
    }
    set position 1
    while {$position < $last && [lindex $index $position] < $slew} {
        incr position
    }
    set x1 [lindex $index [expr {$position - 1}]]
    set x2 [lindex $index $position]
    set y1 [lindex $values [expr {$position - 1}]]
    set y2 [lindex $values $position]
    expr {$y1 + ($y2 - $y1) * ($slew - $x1) / ($x2 - $x1)}
}
# Each partition is held against the top's registers that launch into it or capture from it, with its
# port registers' latency from its own database where that is given. The
# global routes read the top's clock skew up to 16 ps above extraction, so the limit is judged only
# on extracted wires, and the figures before routing are for guidance.
set boundary_lines {}
if {[info exists boundary_skew_limit]} {
    set register_cells {}
    foreach pin $register_pins {
        dict set register_cells [get_full_name [get_cells -of_objects $pin]] $pin
    }
    foreach corner $timing_corners {
        set delays {}
        foreach lib [dict get $block_corner_libs $corner] {
            set delays [dict merge $delays [clock_tree_delays $lib]]
        }
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![[$inst getMaster] isBlock] || ![dict exists $delays $master]} {
                continue
            }
            set name [$inst getName]
            set inputs [get_pins -filter "direction == input" $name/*]
            set outputs [get_pins -filter "direction == output" $name/*]
            set neighbours [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
            set arrivals {}
            foreach cell [lsort -unique [lmap cell $neighbours {get_full_name $cell}]] {
                if {[dict exists $register_cells $cell]} {
                    with_output_to_variable text {report_arrival -scene $corner -digits 2 [dict get $register_cells $cell]}
                    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
                        lappend arrivals [expr {($early + $late) / 2}]
                    }
                }
            }
            set pin [get_pins $name/clk]
            with_output_to_variable text {report_arrival -scene $corner -digits 2 $pin}
            regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> pin_early pin_late
            set arrival [expr {($pin_early + $pin_late) / 2}]
            with_output_to_variable text {report_slews -scenes $corner -digits 2 $pin}
            regexp {\^ [-\d.]+:([-\d.]+)} $text -> slew
            set inside [table_value [dict get $delays $master] $slew]
            if {[info exists block_port_latency]} {
                set latency [read_port_latency [dict get $block_port_latency $corner $master]]
                set inside [expr {$inside - [dict get $latency tree] + [dict get $latency mean]}]
            }
            set latency [expr {$arrival + $inside}]
            set first [tcl::mathfunc::min {*}$arrivals]
            set last [tcl::mathfunc::max {*}$arrivals]
            set skew [expr {max(abs($latency - $first), abs($latency - $last))}]
            lappend boundary_lines [format "boundary %s %-6s pin %.1f + %.1f inside = %.1f ps, %d top registers %.1f to %.1f ps, skew %.1f ps" \
                $corner $name $arrival $inside $latency [llength $arrivals] $first $last $skew]
            if {$skew > $boundary_skew_limit && $stage in {drt final}} {
                lappend faults [format "%s registers %.1f ps from the top's beside them at %s, over %s ps" $name $skew $corner $boundary_skew_limit]
            }
        }
    }
}

# cells with taps, without fill, and the SLVT share
set cells 0
set slvt_cells 0
set cell_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp $filler_pattern [$master getName]]} {
        incr cells
        set cell_um2 [expr {$cell_um2 + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
}

if {!$placement_legal} {
    lappend faults "check_placement reports faults in $build/reports/check_placement_$stage.rpt"
}

set report_file $build/reports/$stage.rpt
set report [open $report_file w]
puts $report "level            $level"
foreach {mode figures} [list flow $flow_figures func $func_figures] {
    puts $report [format "setup SS         %.1f ps, total %.1f ps (%s)" [dict get $figures setup_SS] [dict get $figures tns_SS] $mode]
    puts $report [format "hold SS, FF      %.1f ps, %.1f ps (%s)" [dict get $figures hold_SS] [dict get $figures hold_FF] $mode]
}
foreach corner $timing_corners {
    lassign [dict get $func_figures latency_$corner] early mean late
    puts $report [format "clock %s         latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        $corner $early $late $mean [expr {$late - $early}]]
}
puts $report [format "clock slew       %.1f ps at most" $clock_slew]
foreach line [concat $boundary_lines $stage_lines] {
    puts $report $line
}
puts $report [format "cells            %d, %.1f um2 with taps, %.1f %% SLVT" $cells $cell_um2 [expr {100.0 * $slvt_cells / $cells}]]
puts $report "faults           [llength $faults]"
foreach fault $faults {
    puts $report "  $fault"
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
report_cell_usage >> $report_file

set handle [open $report_file]
puts [read $handle]
close $handle
if {[llength $faults]} {
    puts stderr "$stage faults: [join $faults {; }]"
    exit 1
}
