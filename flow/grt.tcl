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
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $repair_dont_use

# capacity kept back for the detailed router
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

global_route -verbose
estimate_parasitics -global_routing

# repair on the global routes at both corners, then a whole new route
# An incremental route after the repair left single tracks of overflow at the memories' pin edges,
# which a whole route clears in about a second.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin $build/reports/hold_cells_grt.txt
detailed_placement
global_connect

# The router writes the congestion report only where overflow is left, and the stage counts its entries.
# It also keeps the first route's overflow markers in the database and writes them into the second route's
# report, so they are cleared first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
file delete $build/reports/congestion.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
file delete $build/reports/check_placement_grt.rpt
set placement_legal [expr {![catch {check_placement -verbose -report_file_name $build/reports/check_placement_grt.rpt}]}]
estimate_parasitics -global_routing

write_db $build/7_grt.odb
write_def $build/7_grt.def

# figures and faults of the stage
set stage grt
set faults {}
set overflow 0
if {[file exists $build/reports/congestion.rpt]} {
    set handle [open $build/reports/congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
if {$overflow} {
    lappend faults "$overflow gcell edges over their capacity in $build/reports/congestion.rpt"
}
set stage_lines [list "overflow         $overflow gcell edges"]
source flow/report_route.tcl
