source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
set start $::env(START)
set sdc $::env(SDC)
set changes_file $::env(CHANGES)
source_settings $level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $build/reports

define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $cell_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
}

# the routed C0 layout, read from its DEF, since the held nets' copies below need a database built from one
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $sram_lef
read_def $start/final.def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $rc_script
foreach corner $timing_corners {
    read_spef -corner $corner $start/final.spef
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# change list: one new gate a line, as name, spare kind, the flop whose data input it drives or "-", and its
# inputs as PIN=SOURCE, where SOURCE is D:FLOP (the net at that flop's data input in C0) or a new gate's name
set gates {}
set handle [open $changes_file]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set inputs {}
    foreach word [lrange $line 3 end] {
        if {![regexp {^([A-Z0-9]+)=(.+)$} $word -> pin source]} {
            error "$changes_file: unread input $word in: $line"
        }
        dict set inputs $pin $source
    }
    dict set gates [lindex $line 0] [dict create kind [lindex $line 1] drives [lindex $line 2] inputs $inputs]
}
close $handle

proc flop_data_pin {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no flop $name"
    }
    return [$inst findITerm D]
}

# sources and flops as C0 has them, before any net changes
set source_nets {}
set target_pins {}
set served_points {}
dict for {gate change} $gates {
    set flops {}
    if {[dict get $change drives] ne "-"} {
        lappend flops [dict get $change drives]
    }
    foreach source [dict values [dict get $change inputs]] {
        if {[string match D:* $source]} {
            lappend flops [string range $source 2 end]
        }
    }
    set points {}
    foreach flop $flops {
        set iterm [flop_data_pin $flop]
        dict set source_nets D:$flop [$iterm getNet]
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[dict get $change drives] ne "-"} {
        dict set target_pins $gate [flop_data_pin [dict get $change drives]]
    }
    dict set served_points $gate $points
}

# timing of the changed endpoints before the change
proc endpoint_figures {pins} {
    set figures {}
    dict for {gate iterm} $pins {
        set pin [get_pins [[$iterm getInst] getName]/D]
        dict set figures $gate [list [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max]]
    }
    return $figures
}
set before [endpoint_figures $target_pins]
set wire_before 0
dict for {source net} $source_nets {
    if {[$net getWire] ne "NULL"} {
        incr wire_before [[$net getWire] getLength]
    }
}

# the nearest free spare of each gate's kind, a spare being free while its output has no net
set used {}
set mapping {}
dict for {gate change} $gates {
    set points [dict get $served_points $gate]
    if {[llength $points] == 0} {
        foreach source [dict values [dict get $change inputs]] {
            if {[dict exists $mapping $source]} {
                set box [[$block findInst [dict get $mapping $source]] getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            }
        }
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_\\d+_[dict get $change kind]\\d+$" $name] || [dict exists $used $name]} {
            continue
        }
        if {[[$inst getFirstOutput] getNet] ne "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare of kind [dict get $change kind] for $gate"
    }
    dict set used $best 1
    dict set mapping $gate $best
    dict set distances $gate [expr {$best_distance / $dbu}]
}

# rewiring: each spare's inputs leave its tie net for their sources, and its output drives a new net
set changed_nets {}
dict for {gate spare} $mapping {
    set inst [$block findInst $spare]
    set output [odb::dbNet_create $block eco_$gate]
    [$inst getFirstOutput] connect $output
    dict set changed_nets [$output getName] $output
}
dict for {gate spare} $mapping {
    set inst [$block findInst $spare]
    dict for {pin source} [dict get $gates $gate inputs] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$spare has no input $pin"
        }
        set tie [$iterm getNet]
        dict set changed_nets [$tie getName] $tie
        $iterm disconnect
        set net [expr {[dict exists $source_nets $source] ? [dict get $source_nets $source] : [$block findNet eco_$source]}]
        if {$net eq "NULL"} {
            error "$gate: unknown source $source"
        }
        $iterm connect $net
        dict set changed_nets [$net getName] $net
    }
    if {[dict exists $target_pins $gate]} {
        set iterm [dict get $target_pins $gate]
        dict set changed_nets [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        $iterm connect [$block findNet eco_$gate]
    }
}

# Every other routed net is held: its shapes are copied as special wires, which the routers leave alone and
# route around, and the net is marked special for the route only. Its own wires are not touched.
set held {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]]} {
        continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set via_box [$via getBBox]
            odb::dbSBox_create $copy $via [expr {[$box xMin] - [$via_box xMin]}] [expr {[$box yMin] - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $copy [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    $net setSpecial
    lappend held $net
}

# only the changed nets are routed
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route
lassign $route_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
foreach net $held {
    foreach copy [$net getSWires] {
        odb::dbSWire_destroy $copy
    }
    $net clearSpecial
}
global_connect
file delete $build/reports/spare_eco_drc.rpt
drt::check_drc -output_file $build/reports/spare_eco_drc.rpt

write_db $build/8_drt.odb
write_def $build/8_drt.def
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/8_drt.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build/8_drt.spef
}

# figures of the mapping
set after [endpoint_figures $target_pins]
set wire_after 0
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        incr wire_after [[$net getWire] getLength]
    }
}
set faults {}
set lines [list "level            $level" "changes          $changes_file, [dict size $gates] gates"]
dict for {gate spare} $mapping {
    lappend lines [format "  %-12s %-5s %-18s %5.2f um from its logic" $gate [dict get $gates $gate kind] $spare \
        [dict get $distances $gate]]
}
lappend lines "nets rerouted    [dict size $changed_nets] ([join [lsort [dict keys $changed_nets]] {, }])"
lappend lines [format "wire             %.1f um before, %.1f um after on those nets" \
    [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]
lappend lines "endpoint         setup before -> after, hold before -> after, slew before -> after (ps)"
dict for {gate figures} $after {
    lassign [dict get $before $gate] setup hold slew
    lassign $figures setup_after hold_after slew_after
    lappend lines [format "  %-12s %-34s %6.1f -> %6.1f, %6.1f -> %6.1f, %5.1f -> %5.1f" $gate \
        [dict get $gates $gate drives] $setup $setup_after $hold $hold_after $slew $slew_after]
}
foreach corner $timing_corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    lappend lines [format "level %s         setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        lappend faults [format "%s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
    }
}
with_output_to_variable slew_text {report_check_types -max_slew -violators}
set slew_violations [regexp -all {VIOLATED} $slew_text]
lappend lines "slew misses      $slew_violations"
if {$slew_violations} {
    lappend faults "$slew_violations slew misses"
}
set drc_count [llength [regexp -all -inline {violation type} [read [set drc [open $build/reports/spare_eco_drc.rpt]]]]]
close $drc
lappend lines "route violations $drc_count"
if {$drc_count} {
    lappend faults "$drc_count route violations in $build/reports/spare_eco_drc.rpt"
}
lappend lines "faults           [llength $faults]"
set handle [open $build/reports/spare_eco.rpt w]
puts $handle [join [concat $lines $faults] \n]
close $handle
puts [join [concat $lines $faults] \n]
if {[llength $faults]} {
    puts "Error: the mapping of $changes_file has [llength $faults] faults"
    exit 1
}
