source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set start $::env(START)
set sdc $::env(SDC)
source_settings $level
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

# the routed A0 database with its extracted wires, timed against the B0 constraints
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$start/final.odb"}]
set start_spef [expr {[info exists ::env(START_SPEF)] ? $::env(START_SPEF) : "$start/final.spef"}]
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
foreach corner $timing_corners {
    read_spef -corner $corner $start_spef
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $repair_dont_use

proc worst_slacks {} {
    set figures {}
    foreach corner $::timing_corners {
        set scene [sta::find_scene $corner]
        lappend figures [format "setup %s %.1f ps, hold %s %.1f ps" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    return [join $figures ", "]
}
set before [worst_slacks]
with_output_to_variable slew_text {report_check_types -max_slew -violators}
set slew_violations [regexp -all {VIOLATED} $slew_text]

# start state
set block [ord::get_db_block]
set start_masters {}
set start_count 0
foreach inst [$block getInsts] {
    if {![regexp $filler_pattern [[$inst getMaster] getName]]} {
        dict set start_masters [$inst getName] [[$inst getMaster] getName]
        incr start_count
    }
}

# Fill comes out so that new cells find room, and every other cell is locked, so that only the ECO's
# own cells are placed. The final stage fills the rows again.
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

# repair against the B0 limits
# Slew is repaired only where the 100 ps limit is missed, since a resized cell that no longer fits
# would have to move.
global_route -start_incremental
if {$slew_violations} {
    repair_design -slew_margin 0 -cap_margin 0
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets on new or resized cells lose their wires and are routed again
set added 0
set added_cells {}
set resized 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_masters $name]} {
        incr added
        lappend added_cells $name
    } elseif {[dict get $start_masters $name] ne $master} {
        incr resized
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}

# A later stepping names its repair cells apart, so that its freeze against the stepping below can
# except them by name.
if {[info exists ::env(ECO_CELL_PREFIX)]} {
    set renamed {}
    foreach name $added_cells {
        set new_name $::env(ECO_CELL_PREFIX)$name
        [$block findInst $name] rename $new_name
        lappend renamed $new_name
    }
    set added_cells $renamed
}

# cells that the ECO added
set handle [open $build/reports/eco_cells.txt w]
foreach name $added_cells {
    puts $handle $name
}
close $handle

dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# the memories' pin columns are blocked on the layer above for the route only, as in the first route
source flow/column_blockages.tcl
set column_blockages [add_column_blockages $pin_column_blockage_layer]
lassign $route_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
foreach blockage $column_blockages {
    odb::dbObstruction_destroy $blockage
}
global_connect
file delete $build/reports/check_placement_eco.rpt
set placement_legal [expr {![catch {check_placement -verbose -report_file_name $build/reports/check_placement_eco.rpt}]}]

# The database is written before extraction, which drops the router's patches.
write_db $build/8_drt.odb
write_def $build/8_drt.def
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/8_drt.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/8_drt.spef
}

# figures of the ECO, which may add or move at most 3% of the level's instances
set after [worst_slacks]
set share [expr {100.0 * ($added + $resized) / $start_count}]
set faults {}
if {$share > 3.0} {
    lappend faults [format "%.2f %% of the instances added or resized, over 3 %%" $share]
}
if {!$placement_legal} {
    lappend faults "illegal placement in $build/reports/check_placement_eco.rpt"
}
foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    foreach {kind check} {setup max hold min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
        if {$slack < 0} {
            lappend faults [format "%s slack of %.1f ps at %s" $kind $slack $corner]
        }
    }
}
set lines [list \
    "level            $level" \
    "start            $before" \
    "after            $after" \
    "slew misses      $slew_violations at the start" \
    [format "cells            %d added, %d resized, of %d (%.2f %%)" $added $resized $start_count $share] \
    "nets rerouted    [dict size $touched]" \
    "faults           [llength $faults]"]
set handle [open $build/reports/eco.rpt w]
puts $handle [join [concat $lines $faults] \n]
close $handle
puts [join [concat $lines $faults] \n]
if {[llength $faults]} {
    puts "Error: the ECO of $level has [llength $faults] faults"
    exit 1
}
