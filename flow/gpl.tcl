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
read_db $build/3_pdn.odb
read_sdc $sdc
source $rc_script
set_routing_layers -signal $routing_layers
set_dont_use $repair_dont_use

# first placement, scan chains by location, then placement again with the chains in
global_placement -timing_driven -density $place_density {*}$placement_options -random_seed $placement_seed
source flow/scan_stitch.tcl
global_connect
global_placement -timing_driven -incremental -density $place_density {*}$placement_options -random_seed $placement_seed

write_db $build/4_gpl.odb
write_def $build/4_gpl.def
