source flow/platform.tcl
set level $::env(LEVEL)
set build $::env(BUILD)
source_settings $level
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}]
file mkdir $build/reports

# slow and fast corners in one session, so that repair sees both
define_corners {*}$timing_corners
foreach corner $timing_corners {
    foreach lib $cell_libs($corner) {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    if {[info exists block_corner_libs]} {
        foreach lib [dict get $block_corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}
read_db $build/5_place.odb
read_sdc $sdc
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_dont_use $repair_dont_use

# a buffer between each port and the logic, kept through the repairs
set block [ord::get_db_block]
if {![info exists clock_ports]} {
    set clock_ports clk
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] && [llength [lsearch -all -inline -not -regexp $cells {^(BUF|INV|HB)}]]} {
        lappend port_buffers [insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port]
    }
}
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}

# The middle of the nearest pair of vertical supply straps (one of each net, on the lowest strap layer) that
# crosses height y on the channel side of a memory pin at x and lies at least clearance from the memory.
proc strap_pair_x {block inst x y clearance} {
    set dbu [$block getDefUnits]
    set mbox [$inst getBBox]
    set side [expr {$x > ([$mbox xMin] + [$mbox xMax]) / 2.0 / $dbu ? 1 : -1}]
    set edge [expr {($side > 0 ? [$mbox xMax] : [$mbox xMin]) / double($dbu)}]
    set centers {}
    foreach name {VDD VSS} {
        set xs {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne [lindex $::supply_straps 0 0]} { continue }
                if {[$sbox getDY] <= [$sbox getDX] || [$sbox yMin] > $y * $dbu || [$sbox yMax] < $y * $dbu} { continue }
                lappend xs [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
            }
        }
        dict set centers $name [lsort -real $xs]
    }
    set best ""
    foreach vss [dict get $centers VSS] {
        set vdd ""
        foreach candidate [dict get $centers VDD] {
            if {$vdd eq "" || abs($candidate - $vss) < abs($vdd - $vss)} { set vdd $candidate }
        }
        if {$vdd eq ""} { continue }
        set middle [expr {($vss + $vdd) / 2}]
        if {($middle - $edge) * $side < $clearance} { continue }
        if {$best eq "" || abs($middle - $edge) < abs($best - $edge)} { set best $middle }
    }
    if {$best eq ""} {
        error "no supply strap pair beside memory [$inst getName]"
    }
    return $best
}

# memories leave the tree until it is built
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [llength $sram_clock_pins]} {
        lappend memories $inst
        foreach pin $sram_clock_pins {
            [$inst findITerm $pin] disconnect
        }
    }
}

# options that only this tree builder takes come from its hook
set tree_options {}
if {[info exists clock_buffer_distance]} {
    lappend tree_options -distance_between_buffers $clock_buffer_distance
}
if {[info exists clock_buffers]} {
    lappend tree_options -buf_list $clock_buffers
}
if {[info exists ::env(TREE_HOOK)]} {
    source $::env(TREE_HOOK)
}
clock_tree_synthesis {*}$tree_options
report_cts -out_file $build/reports/cts_tree.rpt

# memory clock branch at the tap depth
if {[llength $memories]} {
    set dbu [$block getDefUnits]
    set tap_net [[$block findBTerm clk] getNet]
    for {set depth 0} {$depth < $sram_clock_depth} {incr depth} {
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set tap_net [[[$iterm getInst] findITerm Y] getNet]
                break
            }
        }
    }
    set load_pins {}
    set pin_x {}
    set pin_y {}
    foreach inst $memories {
        foreach pin $sram_clock_pins {
            set iterm [$inst findITerm $pin]
            $iterm connect $tap_net
            lappend load_pins [get_pins [$inst getName]/$pin]
            set box [$iterm getBBox]
            lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set trunk_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
    set trunk_y [tcl::mathfunc::max {*}$pin_y]
    set trunk [insert_buffer -buffer_cell $sram_trunk_buffer -load_pins $load_pins -location [list $trunk_x $trunk_y] \
        -buffer_name sram_clock_trunk -net_name sram_clock_trunk]
    # A tap buffer, where the settings name one, drives the trunk from beside the tree's own buffer on the
    # tap net, so that the tap net gains one input and the long wire down to the row carries the trunk alone.
    if {[info exists sram_tap_buffer]} {
        set trunk_inst [$block findInst [get_full_name $trunk]]
        foreach iterm [$tap_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && $inst ne $trunk_inst && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set box [$inst getBBox]
                break
            }
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins [get_full_name $trunk]/A] -location [list $x $y] \
            -buffer_name sram_clock_tap -net_name sram_clock_tap
    }
    # Each memory's buffer stands on the first pair of vertical supply straps in its pin channel that clears
    # the halo. At the end of a channel row, next to the memory, the rails are fed from one side only, and
    # the buffers there drew the partition's largest drop (0.54 % on VSS against its 0.5 %).
    set buffer_width [expr {[[[ord::get_db] findMaster $sram_clock_buffer] getWidth] / double($dbu)}]
    foreach inst $memories {
        set load_pins [lmap pin $sram_clock_pins {get_pins [$inst getName]/$pin}]
        set box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set x [strap_pair_x $block $inst $x $y [expr {$macro_halo + $buffer_width / 2 + 0.2}]]
        insert_buffer -buffer_cell $sram_clock_buffer -load_pins $load_pins -location [list $x $y] \
            -buffer_name sram_clock_buffer -net_name sram_clock
    }
}

# The tree builder balances a partition's clock pin to the latest register in its view, and the port
# registers see the clock earlier by the difference. Buffers at the pin delay it by that much at SS,
# so that the registers on either side of each boundary meet. A buffer stays only where it cuts the
# error to partition_clock_keep of what it was (half unless the settings say otherwise): the smallest one
# delays the pin by about 23 ps, and at 1.1 GHz a policer's 13 ps is left alone.
if {[info exists block_port_latency]} {
    if {![info exists partition_clock_keep]} {
        set partition_clock_keep 0.5
    }
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set partition_delays {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $block_port_latency SS $master]} {
            continue
        }
        set latency [read_port_latency [dict get $block_port_latency SS $master]]
        set wanted [expr {[dict get $latency tree] - [dict get $latency mean]}]
        set pin [get_pins [$inst getName]/clk]
        set start [clock_arrival $pin SS]
        set added 0.0
        for {set count 0} {$count < 4} {incr count} {
            set buffer [insert_buffer -buffer_cell [lindex $partition_clock_buffers 0] -load_pins $pin \
                -buffer_name partition_clock_delay -net_name partition_clock]
            set buffer_inst [$block findInst [get_full_name $buffer]]
            set best ""
            foreach cell $partition_clock_buffers {
                $buffer_inst swapMaster [[ord::get_db] findMaster $cell]
                estimate_parasitics -placement
                set error [expr {abs($wanted - ([clock_arrival $pin SS] - $start))}]
                if {$best eq "" || $error < [lindex $best 1]} {
                    set best [list $cell $error]
                }
            }
            if {[lindex $best 1] > abs($wanted - $added) * $partition_clock_keep} {
                remove_buffers [get_full_name $buffer]
                estimate_parasitics -placement
                break
            }
            $buffer_inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            estimate_parasitics -placement
            set added [expr {[clock_arrival $pin SS] - $start}]
        }
        lappend partition_delays [format "%s %.1f of %.1f ps" [$inst getName] $added $wanted]
    }
}

# port budgets against the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory inputs before any hold repair
set sram_hold {}
if {[llength $memories]} {
    set sram_inputs [get_pins -of_objects [get_cells [lmap inst $memories {$inst getName}]] -filter "direction == input"]
    foreach pin $sram_inputs {
        set slack [get_property $pin slack_min]
        if {$slack ne "INF" && ($sram_hold eq "" || $slack < $sram_hold)} {
            set sram_hold $slack
        }
    }
}

# design and timing repair at both corners, then legal rows
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $tree_setup_margin
repair_hold $hold_margin $build/reports/hold_cells_cts.txt
detailed_placement
global_connect
file delete $build/reports/check_placement_cts.rpt
set placement_legal [expr {![catch {check_placement -verbose -report_file_name $build/reports/check_placement_cts.rpt}]}]
estimate_parasitics -placement

write_db $build/6_cts.odb
write_def $build/6_cts.def

# figures and faults of the stage
set stage cts
set faults {}
if {$sram_hold ne ""} {
    if {$sram_hold < $sram_hold_floor} {
        lappend faults [format "memory inputs have %.1f ps of hold slack before repair, under %s ps" $sram_hold $sram_hold_floor]
    }
    set stage_lines [list \
        [format "memory hold      %.1f ps before repair" $sram_hold] \
        "memory clock     [llength $memories] memories from [$tap_net getName]"]
} else {
    set stage_lines {}
}
if {[info exists partition_delays]} {
    foreach line $partition_delays {
        lappend stage_lines "partition clock  $line later at SS"
    }
}
source flow/report_route.tcl
