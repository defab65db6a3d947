source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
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
read_db $build/7_grt.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $repair_dont_use

# A memory whose pin column lies on a track of the layer above its pins got vias dropped onto the
# pins, whose enclosures came too near the memory's own supply shapes (1,446 violations at the
# east memory of each pair). An obstruction of the column's own width on that layer, for the route
# only, has the router reach the pins along their own layer from the channel.
set block [ord::get_db_block]
set column_blockages {}
if {$pin_column_blockage_layer ne ""} {
    set blockage_layer [[ord::get_db_tech] findLayer $pin_column_blockage_layer]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set boxes {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                set box [$iterm getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set x1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set y1 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set x2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set y2 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        lappend column_blockages [odb::dbObstruction_create $block $blockage_layer $x1 $y1 $x2 $y2]
    }
}

lassign $route_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
foreach blockage $column_blockages {
    odb::dbObstruction_destroy $blockage
}
file delete $build/reports/check_placement_drt.rpt
set placement_legal [expr {![catch {check_placement -verbose -report_file_name $build/reports/check_placement_drt.rpt}]}]
file delete $build/reports/drt_drc.rpt
drt::check_drc -output_file $build/reports/drt_drc.rpt
set antennas [check_antennas -report_file $build/reports/drt_antenna.rpt]

# The database is written before extraction, which drops the router's patches.
write_db $build/8_drt.odb
write_def $build/8_drt.def
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/8_drt.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/8_drt.spef
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# figures and faults of the stage
set stage drt
set faults {}
set handle [open $build/reports/drt_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
if {$violations} {
    lappend faults "$violations violations in $build/reports/drt_drc.rpt"
}
if {$antennas} {
    lappend faults "$antennas antenna violations in $build/reports/drt_antenna.rpt"
}
set stage_lines [list \
    "violations       $violations" \
    "antennas         $antennas"]
source flow/report_route.tcl
