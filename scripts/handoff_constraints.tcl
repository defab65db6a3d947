source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set sdc $::env(SDC)
source_settings $level
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# the routed layout at one corner, the partitions' own views of that corner included
read_timing_libraries $corner
if {[info exists block_build]} {
    foreach part {fp_policer fp_packer} {
        read_liberty $block_build/$part/final_[string tolower $corner].lib
    }
}
read_db $build/final.odb
source $rc_script
read_spef $build/final.spef
set design [current_design]

# Every constraint command of the mode file is recorded with its objects turned into names, so that the
# file can be written again with the port budgets as plain numbers.
set constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_clock_sense set_propagated_clock set_case_analysis set_logic_zero set_logic_one
    set_driving_cell set_drive set_input_transition set_load set_max_transition set_max_capacitance
    set_max_fanout set_timing_derate set_input_delay set_output_delay set_false_path set_max_delay
    set_min_delay set_multicycle_path set_disable_timing set_sense group_path set_ideal_network
}
set recorded {}

proc object_word {word} {
    if {[catch {llength $word}] || ![llength $word]} {
        return [list plain $word]
    }
    set types [lsort -unique [lmap object $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
            return [list plain $word]
        }
        set type
    }]]
    if {[llength $types] != 1} {
        error "a list of [join $types {, }] objects cannot be written again"
    }
    switch $types {
        Clock - LibertyCell { set names [lmap object $word {get_name $object}] }
        default { set names [lmap object $word {get_full_name $object}] }
    }
    return [list $types $names]
}

# The timer's commands live in its own namespace and are imported at the top, so each is replaced at its
# origin and the top's name is pointed at the replacement.
set replaced {}
foreach command $constraint_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    set origin [namespace origin ::$command]
    if {$origin ne "::$command"} {
        rename ::$command {}
    }
    rename $origin ${origin}_recorded
    proc $origin {args} [string map [list COMMAND $command REAL ${origin}_recorded] {
        lappend ::recorded [list COMMAND {*}[lmap word $args {object_word $word}]]
        uplevel 1 [list REAL {*}$args]
    }]
    if {$origin ne "::$command"} {
        interp alias {} ::$command {} $origin
    }
    lappend replaced $command $origin
}

set ::clock_tree_built 1
read_sdc $sdc
foreach {command origin} $replaced {
    rename $origin {}
    rename ${origin}_recorded $origin
    if {$origin ne "::$command"} {
        interp alias {} ::$command {} $origin
    }
}
set_propagated_clock [all_clocks]

# clock arrival at a reference pin, {early late} of the clock's rising edge
proc reference_arrival {pin_name clock} {
    set pin [get_pins $pin_name]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at $pin_name"
    }
    return [list $early $late]
}

# The budgets count from the arrival at a register inside the block, and the timer credits each path's
# reconvergence pessimism against that register. A delay from the clock port holds that credit of the
# port's worst path, so that the port keeps the slack that the budget gives it.
proc port_credit {port side direction} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {![llength $ends]} {
        return 0.0
    }
    expr {abs([sta::time_sta_ui [sta::PathEnd_crpr [lindex $ends 0]]])}
}

# port names as patterns, a whole bus as name[*] where that pattern finds exactly its bits
set bus_width {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> base]} {
        dict incr bus_width $base
    }
}
proc port_patterns {names} {
    set bits {}
    set patterns {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
            dict lappend bits $base $name
        } else {
            lappend patterns $name
        }
    }
    dict for {base members} $bits {
        set whole [lsort [lmap port [get_ports -quiet "$base\\\[*\\\]"] {get_full_name $port}]]
        if {[llength $members] == [dict get $::bus_width $base] && $whole eq [lsort $members]} {
            lappend patterns "$base\[*\]"
        } else {
            lappend patterns {*}$members
        }
    }
    return $patterns
}

proc write_word {word} {
    lassign $word type value
    switch $type {
        plain {
            if {$value eq $::design} {
                return {[current_design]}
            }
            return [list $value]
        }
        Port { return "\[get_ports [list [port_patterns $value]]\]" }
        Pin { return "\[get_pins [list $value]\]" }
        Clock { return "\[get_clocks [list $value]\]" }
        LibertyCell { return "\[get_lib_cells [list [lmap name $value {string cat */ $name}]]\]" }
        Instance { return "\[get_cells [list $value]\]" }
        Net { return "\[get_nets [list $value]\]" }
        default { error "no way to write $type objects" }
    }
}

# a port delay against a reference pin, again from the clock port
proc port_delay_lines {command words} {
    set flags {}
    set positional {}
    set clock ""
    set reference ""
    set sides {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        lassign [lindex $words $index] type value
        if {$type eq "plain" && [string match -* $value]} {
            switch -- $value {
                -clock { set clock [lindex $words [incr index] 1] }
                -reference_pin { set reference [lindex $words [incr index] 1] }
                -max - -min { lappend sides [string range $value 1 end] }
                -clock_fall { error "$command with -clock_fall and a reference pin is not handled" }
                default { lappend flags $value }
            }
        } else {
            lappend positional [lindex $words $index]
        }
    }
    lassign $positional delay ports
    set delay [lindex $delay 1]
    if {![llength $sides]} {
        set sides {max min}
    }
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    lassign [reference_arrival $reference $clock] early late
    dict set ::references $clock [list [lindex $reference 0] $early $late]
    set lines {}
    foreach side $sides {
        # input max counts from the late arrival, input min from the early one, outputs the other way round
        if {$direction eq "input"} {
            set base [expr {$delay + ($side eq "max" ? $late : $early)}]
            set sign [expr {$side eq "max" ? -1 : 1}]
        } else {
            set base [expr {$delay - ($side eq "max" ? $early : $late)}]
            set sign [expr {$side eq "max" ? -1 : 1}]
        }
        set groups {}
        foreach port [lindex $ports 1] {
            set credit [port_credit $port $side $direction]
            if {$credit != 0} {
                dict lappend ::credited $port $clock
            }
            dict lappend groups [format %.3f [expr {$base + $sign * $credit}]] $port
        }
        dict for {value names} $groups {
            lappend lines [join [list $command -clock [list $clock] -$side $value {*}$flags \
                "\[get_ports [list [port_patterns $names]]\]"]]
        }
    }
    return $lines
}

set references {}
set credited {}
set body {}
set last_clock [lindex [lsearch -all -regexp -index 0 $recorded {^create_(generated_)?clock$}] end]
for {set index 0} {$index < [llength $recorded]} {incr index} {
    set command [lindex $recorded $index 0]
    set words [lrange [lindex $recorded $index] 1 end]
    if {$command eq "set_propagated_clock"} {
        continue
    }
    if {$command in {set_input_delay set_output_delay} && [lsearch -exact -index 1 $words -reference_pin] >= 0} {
        lappend body {*}[port_delay_lines $command $words]
    } else {
        lappend body [join [concat $command [lmap word $words {write_word $word}]]]
    }
    if {$index == $last_clock} {
        lappend body {set_propagated_clock [all_clocks]}
    }
}

# a port timed against two clocks would need a credit for each
dict for {port clocks} $credited {
    if {[llength [lsort -unique $clocks]] > 1} {
        error "$port has delays against [join [lsort -unique $clocks] { and }] and a reconvergence credit"
    }
}

set handle [open $::env(OUT) w]
puts $handle "# $level, [file tail $sdc], $corner corner, from the routed layout"
puts $handle "# Port delays count from the edge of each clock at the block's own clock port. Every clock is"
puts $handle "# propagated through the block's tree from that port, and the delays hold the block's insertion"
puts $handle "# delay to the register that the budgets count from."
dict for {clock reference} $references {
    lassign $reference pin early late
    puts $handle [format "# %s: mean register arrival %.3f ps, budgets counted from %s at %.3f ps early and %.3f ps late" \
        $clock [mean_clock_arrival $clock] $pin $early $late]
}
puts $handle ""
puts $handle [join $body \n]
close $handle

# the figures for the hand-off's notes
set handle [open $::env(OUT).clocks w]
dict for {clock reference} $references {
    lassign $reference pin early late
    puts $handle [format "%s %s %.3f %.3f %.3f" $clock $corner [mean_clock_arrival $clock] $early $late]
}
close $handle
