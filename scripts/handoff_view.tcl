source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set sdc $::env(SDC)
source_settings $level
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# one corner in the session, the partitions' own views of that corner included
read_timing_libraries $corner
if {[info exists block_build]} {
    foreach part {fp_policer fp_packer} {
        read_liberty $block_build/$part/final_[string tolower $corner].lib
    }
}
read_db $build/final.odb
source $rc_script
read_spef $build/final.spef

# no driver on the clock pin, which would enter every arc
set sdc_view 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_[string tolower $corner] $::env(OUT)
