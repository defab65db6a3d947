source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)

read_timing_libraries SS
read_verilog $build/1_synth.v
link_design $level
set sdc_view 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
write_timing_model -library_name ${level}_synth $build/1_synth.lib
