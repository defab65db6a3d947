set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report_file $build/reports/place.rpt
set faults {}

# slack at the slow corner, ideal clocks
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# utilization: cells with taps and macros over the core, without fill or decap
set core [$block getCoreArea]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_um2 0.0
set macro_um2 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_um2 [expr {$macro_um2 + $area}]
    } elseif {![regexp $filler_pattern [$master getName]]} {
        set cell_um2 [expr {$cell_um2 + $area}]
        incr cells
    }
}
set utilization [expr {100 * ($cell_um2 + $macro_um2) / $core_um2}]

# endpoints without a check
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
set handle [open $build/reports/unconstrained.rpt w]
puts $handle $unconstrained
close $handle
set unconstrained_count 0
foreach line [split $unconstrained \n] {
    if {[regexp {unconstrained endpoints?} $line] && [regexp {(\d+)} $line -> number]} {
        set unconstrained_count $number
    }
}
if {$unconstrained_count} {
    lappend faults "$unconstrained_count unconstrained endpoints"
}

# macros inside the core, apart, and on their grid
set macro_boxes {}
lassign $macro_grid grid_x grid_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % round($grid_x * $dbu) || [$box yMin] % round($grid_y * $dbu)} {
        lappend faults "macro $name is off its grid of $grid_x x $grid_y um"
    }
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    foreach other $macro_boxes {
        lassign $other other_name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            lappend faults "macro $name overlaps $other_name"
        }
    }
    lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend faults "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "power grid $net: $message"
    }
}

# legal rows
if {!$placement_legal} {
    lappend faults "check_placement reports faults in $build/reports/check_placement.rpt"
}

# the buffer tree behind scan_en
set tree_buffers 0
set tree_levels 0
set tree_fanout 0
set level_nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $level_nets]} {
    set next {}
    foreach net $level_nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                incr tree_buffers
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set tree_fanout [expr {max($tree_fanout, $loads)}]
    }
    incr tree_levels
    set level_nets $next
}

set report [open $report_file w]
puts $report "level            $level"
puts $report [format "worst slack      %.1f ps (SS, ideal clocks)" $wns]
puts $report [format "total negative   %.1f ps" $tns]
puts $report [format "core             %.1f um2" $core_um2]
puts $report [format "cells            %d, %.1f um2 with taps" $cells $cell_um2]
puts $report [format "macros           %.1f um2" $macro_um2]
if {$utilization_target eq ""} {
    puts $report [format "utilization      %.1f %%" $utilization]
} else {
    puts $report [format "utilization      %.1f %% (target %s %%)" $utilization $utilization_target]
}
puts $report "scan_en tree     $tree_buffers buffers, $tree_levels levels, fanout at most $tree_fanout"
puts $report "unconstrained    $unconstrained_count"
puts $report "faults           [llength $faults]"
foreach fault $faults {
    puts $report "  $fault"
}
puts $report ""
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
report_cell_usage >> $report_file

set handle [open $report_file]
puts [read $handle]
close $handle
if {[llength $faults]} {
    puts stderr "placement faults: [join $faults {; }]"
    exit 1
}
