set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set pin_depth 0.216

# spread the pins of one group evenly between first and last, on tracks, in the order given
proc place_pin_group {side first last names} {
    global block dbu tech die pin_layers pin_pitch pin_depth
    set layer_name [dict get $pin_layers $side]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [expr {[$layer getWidth] / double($dbu)}]
    if {$side in {north south}} {
        lassign [$grid getGridPatternX 0] origin lines step
    } else {
        lassign [$grid getGridPatternY 0] origin lines step
    }
    set origin [expr {$origin / double($dbu)}]
    set step [expr {$step / double($dbu)}]
    set count [llength $names]
    if {!$count} {
        return
    }
    set spacing [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
    if {$count > 1 && $spacing < $pin_pitch} {
        error "pin group [lindex $names 0] needs [expr {$count * $pin_pitch}] um on the $side edge and has [expr {$last - $first}]"
    }
    set previous -1e9
    for {set index 0} {$index < $count} {incr index} {
        set name [lindex $names $index]
        set at [expr {$count > 1 ? $first + $index * $spacing : ($first + $last) / 2}]
        set track [expr {$origin + round(($at - $origin) / $step) * $step}]
        if {$track - $previous < $pin_pitch - 1e-6} {
            set track [expr {$track + $step}]
        }
        set previous $track
        switch $side {
            north {place_pin -pin_name $name -layer $layer_name -pin_size [list $width $pin_depth] \
                       -location [list $track [expr {[$die yMax] / double($dbu) - $pin_depth / 2}]]}
            south {place_pin -pin_name $name -layer $layer_name -pin_size [list $width $pin_depth] \
                       -location [list $track [expr {[$die yMin] / double($dbu) + $pin_depth / 2}]]}
            west  {place_pin -pin_name $name -layer $layer_name -pin_size [list $pin_depth $width] \
                       -location [list [expr {[$die xMin] / double($dbu) + $pin_depth / 2}] $track]}
            east  {place_pin -pin_name $name -layer $layer_name -pin_size [list $pin_depth $width] \
                       -location [list [expr {[$die xMax] / double($dbu) - $pin_depth / 2}] $track]}
        }
    }
}

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
set signal_ports [lsort -dictionary $signal_ports]

set placed {}
foreach group $pin_groups {
    set patterns [lassign $group side first last]
    set names {}
    foreach pattern $patterns {
        set matches {}
        if {[regexp {^(.*)\[(\d+):(\d+)\]$} $pattern -> bus high low]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend matches "$bus\[$bit\]"
            }
        } else {
            foreach name $signal_ports {
                if {[string match $pattern $name]} {
                    lappend matches $name
                }
            }
        }
        foreach name $matches {
            if {[lsearch -exact $signal_ports $name] < 0} {
                error "pin group pattern $pattern names $name, which is no port"
            }
            if {![dict exists $placed $name]} {
                lappend names $name
                dict set placed $name $side
            }
        }
    }
    place_pin_group $side $first $last $names
}

set left {}
foreach name $signal_ports {
    if {![dict exists $placed $name]} {
        lappend left $name
    }
}
if {[llength $left]} {
    error "[llength $left] ports have no pin group: [lrange $left 0 9]"
}
