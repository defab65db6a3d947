source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_timing_libraries $corner
if {[info exists block_build]} {
    foreach part {fp_policer fp_packer} {
        read_liberty $block_build/$part/final_[string tolower $corner].lib
    }
}
read_db $build/final.odb
source $rc_script
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# worst setup and hold slack of the paths through each port
proc slack_text {port property} {
    set slack [get_property $port $property]
    if {$slack eq "" || abs($slack) > 1e20} {
        return none
    }
    format %.3f $slack
}
set handle [open $::env(OUT).slacks w]
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
    puts $handle "$port [slack_text [get_ports $port] slack_max] [slack_text [get_ports $port] slack_min]"
}
close $handle

# every constraint as the timer holds it
write_sdc -digits 6 $::env(OUT).sdc
