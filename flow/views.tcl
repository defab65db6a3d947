source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# one corner in each session, since with several loaded the fast view takes the slow clock-to-output
read_timing_libraries $corner
read_db $build/5_place.odb

# no driver on the clock pin, which would enter every arc
set sdc_view 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
source $rc_script

set name ${level}_place_[string tolower $corner]
write_timing_model -library_name $name $build/$name.lib
