# clock arrivals do not depend on the mode, so the boundary is judged in the functional one
set ::env(MODE) func
set flat_load_only 1
source scripts/flat_timing.tcl
set skew_limit 40.0

# clock arrival at each register, midway between early and late as the port budgets take it
set register_pins {}
foreach pin [all_registers -clock_pins] {
    dict lappend register_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set arrivals {}
proc arrival {pin} {
    global arrivals
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name]} {
        with_output_to_variable text {
            report_arrival -digits 3 $pin
        }
        if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            error "no rising clock arrival at $name"
        }
        dict set arrivals $name [expr {($early + $late) / 2}]
    }
    dict get $arrivals $name
}

# {register arrival} of every register among the cells
proc register_arrivals {cells} {
    global register_pins
    set found {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $register_pins $name]} {
            foreach pin [dict get $register_pins $name] {
                lappend found [list [get_full_name $pin] [arrival $pin]]
            }
        }
    }
    lsort -real -index 1 $found
}

# launching and capturing registers of every boundary pin but the clock
set lines {}
lappend lines "boundary clock skew at $corner, limit $skew_limit ps, arrivals in ps midway between early and late"
lappend lines [format "%-8s %5s %5s %9s  %-19s %-19s %8s  %s" copy pins pairs "clock pin" outside inside skew "worst pin: launch -> capture"]
set faults {}
set unpaired_lines {}
dict for {copy master} $copies {
    set pins 0
    set pairs 0
    set outside {}
    set inside {}
    set worst -1

    # the clock reaches the copy's pin where it reaches the first cells behind it
    set pin_arrivals {}
    foreach pin [get_pins -of_objects [get_nets $copy/clk]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical] \
                && [string match $copy/* [get_full_name $pin]]} {
            lappend pin_arrivals [arrival $pin]
        }
    }
    if {![llength $pin_arrivals]} {
        error "no cell behind the clock pin of $copy"
    }
    set clock_pin [tcl::mathfunc::min {*}$pin_arrivals]

    foreach pin [get_pins -filter "name != clk" $copy/*] {
        incr pins
        set launch [register_arrivals [get_fanin -to $pin -startpoints_only -only_cells]]
        if {![llength $launch]} {
            lappend unpaired_lines "[get_full_name $pin]: no launching register"
            continue
        }
        set capture [register_arrivals [get_fanout -from $pin -endpoints_only -only_cells]]
        if {![llength $capture]} {
            lappend unpaired_lines "[get_full_name $pin]: no capturing register"
            continue
        }
        incr pairs
        set launch_times [lmap entry $launch {lindex $entry 1}]
        set capture_times [lmap entry $capture {lindex $entry 1}]
        if {[get_property $pin direction] eq "input"} {
            lappend outside {*}$launch_times
            lappend inside {*}$capture_times
        } else {
            lappend inside {*}$launch_times
            lappend outside {*}$capture_times
        }
        foreach {from to} [list [lindex $launch 0] [lindex $capture end] [lindex $launch end] [lindex $capture 0]] {
            set skew [expr {abs([lindex $to 1] - [lindex $from 1])}]
            if {$skew > $worst} {
                set worst $skew
                set worst_text [format "%s: %s %.1f -> %s %.1f" [get_full_name $pin] \
                    [lindex $from 0] [lindex $from 1] [lindex $to 0] [lindex $to 1]]
            }
        }
    }
    if {!$pairs} {
        lappend faults "no register pair across $copy"
        lappend lines [format "%-8s %5d %5d %9.1f  no register pair" $copy $pins $pairs $clock_pin]
        continue
    }
    set outside_range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$outside] [tcl::mathfunc::max {*}$outside]]
    set inside_range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside]]
    lappend lines [format "%-8s %5d %5d %9.1f  %-19s %-19s %8.1f  %s" $copy $pins $pairs $clock_pin $outside_range \
        $inside_range $worst $worst_text]
    if {$worst > $skew_limit} {
        lappend faults [format "%s at %.1f ps" $copy $worst]
    }
}

lappend lines ""
if {[llength $faults]} {
    lappend lines "boundary skew fails at $corner: [join $faults {; }]"
} else {
    lappend lines "boundary skew passes at $corner"
}

# Pins fed from a port or feeding only a port, such as scan_en, have no pair and are listed in the report.
set report_file $reports/boundary_skew_$corner.rpt
set report [open $report_file w]
puts $report [join $lines \n]
puts $report "\npins without a register on both sides"
puts $report [join $unpaired_lines \n]
close $report
puts [join $lines \n]
if {[llength $faults]} {
    exit 1
}
