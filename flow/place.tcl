source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]

read_timing_libraries SS
foreach lib $block_libs {
    read_liberty $lib
}
read_db $build/4_gpl.odb

# A partition's views leave the driver off its clock pin, which would enter every arc. Before the tree
# the clocks are ideal, so that driver moves no slack here either.
if {$write_views} {
    set sdc_view 1
}
read_sdc $sdc
source $rc_script
set_routing_layers -signal $routing_layers
set_dont_use $repair_dont_use

# one constant cell beside each load
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^TIE(HI|LO)} [$master getName] -> kind]} {
        dict set ties [$master getName] [expr {$kind eq "HI" ? "H" : "L"}]
    }
}
dict for {master pin} $ties {
    repair_tie_fanout -separation $tie_separation $master/$pin
}

# design repair, timing repair at the slow corner, then legal rows
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement -random_seed $placement_seed
global_connect
file delete $build/reports/check_placement.rpt
set placement_legal [expr {![catch {check_placement -verbose -report_file_name $build/reports/check_placement.rpt}]}]

write_db $build/5_place.odb
write_def $build/5_place.def

# views of a partition for the level above
if {$write_views} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
    write_timing_model -library_name ${level}_place_ss $build/${level}_place_ss.lib
}

source flow/report_place.tcl
