source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set start $::env(START)
set sdc $::env(SDC)
source_settings $level
source flow/settings/spares.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build/reports

define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $cell_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {[info exists block_corner_libs]} {
        foreach lib [dict get $block_corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# the routed B0 database with its extracted wires
read_db $start/final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
foreach corner $timing_corners {
    read_spef -corner $corner $start/final.spef
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sets [dict get $spare_sets $level]
set pitch_limit [dict get $spare_pitch $level]

# standard cells that the spares serve
set cell_x {}
set cell_y {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $filler_pattern [$master getName]] || [$master getName] eq $tap_master} {
        continue
    }
    set box [$inst getBBox]
    lappend cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# leaf nets of the tree, with the slew at their clock pins and the hold slack of their sinks
# A net that also clocks a memory or a partition is left alone, since those taps are frozen.
proc leaf_nets {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict lappend leaves [[$iterm getNet] getName] [list $inst $pin]
    }
    set figures {}
    dict for {name sinks} $leaves {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set macro_sink 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_sink 1
            }
        }
        if {$macro_sink} {
            continue
        }
        set slew 0.0
        set hold 1e9
        set points {}
        foreach sink $sinks {
            lassign $sink inst clock_pin
            set slew [expr {max($slew, [get_property $clock_pin slew_max])}]
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
                set slack [get_property $pin slack_min]
                if {[string is double -strict $slack] && $slack < 1e6} {
                    set hold [expr {min($hold, $slack)}]
                }
            }
            set box [$inst getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
        dict set figures $name [list [llength $sinks] $slew $hold $points]
    }
    return $figures
}
set leaves_before [leaf_nets]

# fill out, every cell locked
foreach inst [$block getInsts] {
    if {[regexp $filler_pattern [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental

# grid points that serve some standard cell
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {int(ceil($core_width / $pitch_limit))}]
set rows [expr {int(ceil($core_height / $pitch_limit))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y + ($row + 0.5) * $pitch_y}]
        foreach cx $cell_x cy $cell_y {
            if {hypot($cx - $x, $cy - $y) <= $spare_reach} {
                lappend points [list $x $y]
                break
            }
        }
    }
}

# clusters: each set's inputs on its own tie cell, outputs open
set db [ord::get_db]
set spare_cells {}
set cluster 0
foreach point $points {
    lassign $point x y
    set origin_x [expr {int($x * $dbu)}]
    set origin_y [expr {int($y * $dbu)}]
    for {set set_index 0} {$set_index < $sets} {incr set_index} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie$set_index]
        set tie_net [odb::dbNet_create $block spare_${cluster}_low$set_index]
        [$tie getFirstOutput] connect $tie_net
        lappend spare_cells $tie
        foreach {kind master} $spare_kinds {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$kind$set_index]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend spare_cells $inst
        }
    }
    dict set cluster_points $cluster [list $origin_x $origin_y]
    incr cluster
}
foreach inst $spare_cells {
    regexp {^spare_(\d+)_} [$inst getName] -> index
    lassign [dict get $cluster_points $index] origin_x origin_y
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus PLACED
}

# flops on leaf nets with room
# Each leaf net takes one spare flop at most, whose data, scan input and enable are tied low.
set flop_nets {}
dict for {index origin} $cluster_points {
    lassign $origin origin_x origin_y
    set best ""
    set best_hold 0
    dict for {name figures} $leaves_before {
        lassign $figures fanout slew hold sink_points
        if {[dict exists $flop_nets $name] || $slew > $spare_flop_slew || $hold < $spare_flop_hold} {
            continue
        }
        set distance 1e9
        foreach sink $sink_points {
            set distance [expr {min($distance, hypot([lindex $sink 0] - $origin_x, [lindex $sink 1] - $origin_y) / $dbu)}]
        }
        if {$distance <= $spare_flop_reach && $hold > $best_hold} {
            set best $name
            set best_hold $hold
        }
    }
    if {$best eq ""} {
        continue
    }
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${index}_flop]
    set tie_net [$block findNet spare_${index}_low0]
    foreach iterm [$flop getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect [$block findNet $best]
        } else {
            $iterm connect $tie_net
        }
    }
    $flop setLocation $origin_x $origin_y
    $flop setPlacementStatus PLACED
    lappend spare_cells $flop
    dict set flop_nets $best spare_${index}_flop
}

# the spares find free sites near their points, every other cell stays
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# clusters that no standard cell needs
# A cluster goes when every cell that it serves lies within the reach of another cluster, so each one left
# is the only cluster within reach of some cell. The reach is taken 1 um short, for the repair cells.
set sums {}
foreach inst $spare_cells {
    if {[regexp {^spare_(\d+)_(tie|flop)} [$inst getName]]} {
        continue
    }
    regexp {^spare_(\d+)_} [$inst getName] -> index
    set box [$inst getBBox]
    lassign [expr {[dict exists $sums $index] ? [dict get $sums $index] : {0.0 0.0 0}}] x y count
    dict set sums $index [list [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}] [incr count]]
}
set centres {}
dict for {index sum} $sums {
    lassign $sum x y count
    dict set centres $index [list [expr {$x / $count}] [expr {$y / $count}]]
}
set reach [expr {($spare_reach - 1.0) * $dbu}]
set nearest {}
foreach cx $cell_x cy $cell_y {
    set within {}
    dict for {index centre} $centres {
        if {hypot($cx * $dbu - [lindex $centre 0], $cy * $dbu - [lindex $centre 1]) <= $reach} {
            lappend within $index
        }
    }
    lappend nearest $within
}
set served {}
dict for {index centre} $centres {
    dict set served $index 0
}
foreach within $nearest {
    foreach index $within {
        dict incr served $index
    }
}
set removed {}
foreach {index count} [lsort -stride 2 -index 1 -integer $served] {
    set needed 0
    foreach within $nearest {
        if {$index ni $within} {
            continue
        }
        set others 0
        foreach other $within {
            if {$other != $index && $other ni $removed} {
                set others 1
                break
            }
        }
        if {!$others} {
            set needed 1
            break
        }
    }
    if {!$needed} {
        lappend removed $index
    }
}
set kept_cells {}
foreach inst $spare_cells {
    regexp {^spare_(\d+)_} [$inst getName] -> index
    if {$index in $removed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $flop_nets [$net getName]]} {
                dict unset flop_nets [$net getName]
            }
        }
        odb::dbInst_destroy $inst
    } else {
        lappend kept_cells $inst
    }
}
foreach index $removed {
    for {set set_index 0} {$set_index < $sets} {incr set_index} {
        odb::dbNet_destroy [$block findNet spare_${index}_low$set_index]
    }
    dict unset cluster_points $index
}
set spare_cells $kept_cells

set displacement 0.0
foreach inst $spare_cells {
    regexp {^spare_(\d+)_} [$inst getName] -> index
    lassign [dict get $cluster_points $index] origin_x origin_y
    set location [$inst getLocation]
    set distance [expr {hypot([lindex $location 0] - $origin_x, [lindex $location 1] - $origin_y) / $dbu}]
    set displacement [expr {max($displacement, $distance)}]
}

# the joined leaf nets lose their wires, and they and the tie nets are routed
foreach name [dict keys $flop_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
source flow/column_blockages.tcl
set column_blockages [add_column_blockages $pin_column_blockage_layer]
lassign $route_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
foreach blockage $column_blockages {
    odb::dbObstruction_destroy $blockage
}
global_connect
file delete $build/reports/check_placement_spares.rpt
set placement_legal [expr {![catch {check_placement -verbose -report_file_name $build/reports/check_placement_spares.rpt}]}]

# The database is written before extraction, which drops the router's patches.
write_db $build/spares.odb
write_def $build/spares.def
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/spares.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/spares.spef
}

# figures before the repair round
set leaves_after [leaf_nets]
set area 0.0
set counts {}
foreach inst $spare_cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    regexp {^spare_\d+_([a-z]+?)\d*$} [$inst getName] -> kind
    dict incr counts $kind
}
set handle [open $build/reports/spares.rpt w]
puts $handle "level            $level"
puts $handle [format "grid             %d x %d points of %.2f x %.2f um, %d clusters of %d sets" \
    $columns $rows $pitch_x $pitch_y [dict size $cluster_points] $sets]
puts $handle [format "spares           %d cells, %.2f um2 (%s)" [llength $spare_cells] $area \
    [join [lmap {kind count} $counts {list $kind $count}] ", "]]
puts $handle [format "displacement     %.2f um at most from a grid point" $displacement]
puts $handle "placement        [expr {$placement_legal ? "legal" : "illegal"}]"
foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    puts $handle [format "timing %s        setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $handle "flops            [dict size $flop_nets] on leaf nets"
dict for {name flop} $flop_nets {
    lassign [dict get $leaves_before $name] fanout slew hold
    if {[dict exists $leaves_after $name]} {
        lassign [dict get $leaves_after $name] fanout_after slew_after hold_after
    } else {
        lassign {? -1 -1} fanout_after slew_after hold_after
    }
    puts $handle [format "  %-18s %-40s sinks %d -> %s, clock-pin slew %.1f -> %.1f ps, sinks' hold %.1f -> %.1f ps" \
        $flop $name $fanout $fanout_after $slew $slew_after $hold $hold_after]
}
close $handle
puts [read [set handle [open $build/reports/spares.rpt]]]
close $handle

# the spares' names, for the freeze and the counts
set handle [open $build/reports/spare_cells.txt w]
foreach inst $spare_cells {
    puts $handle [$inst getName]
}
close $handle
if {!$placement_legal} {
    puts "Error: illegal placement in $build/reports/check_placement_spares.rpt"
    exit 1
}
