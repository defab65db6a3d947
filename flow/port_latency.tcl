# clock latency of the port registers, sourced by a one-corner view session
# Scan ports are left out, since scan_en reaches every flop and the chains' ends are not timed against the top.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_cells {}
foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend port_cells {*}[get_fanout -from $port -endpoints_only -only_cells]
    }
}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend port_cells {*}[get_fanin -to $port -startpoints_only -only_cells]
    }
}
set latencies {}
foreach cell $port_cells {
    set name [get_full_name $cell]
    if {[dict exists $register_clock_pins $name] && ![dict exists $latencies $name]} {
        dict set latencies $name [clock_arrival [dict get $register_clock_pins $name]]
    }
}
if {![dict size $latencies]} {
    error "no port register found"
}
set values [dict values $latencies]

# The view's maximum clock tree path, to which the top's tree balances the clock pin, is the latest
# arrival at any register without derates.
unset_timing_derate
set tree 0
foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    if {[regexp {\(\S+ \^\) r [-\d.]+:([-\d.]+)} $text -> late] && $late > $tree} {
        set tree $late
    }
}

set handle [open $port_latency_file w]
puts $handle [format "set port_latency {mean %.1f min %.1f max %.1f registers %d tree %.1f}" \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [llength $values] $tree]
close $handle
