# floorplan
# The core holds the first synthesis at 53 %: 4,395 um2 of placed cells with taps and 2,247 um2 of memories.
set core_sites 2418
set core_rows 356
set core_area [list 1.08 2.16 [expr {1.08 + $core_sites * 0.054}] [expr {2.16 + $core_rows * 0.27}]]
set die_area [list 0 0 [expr {[lindex $core_area 2] + 1.08}] [expr {[lindex $core_area 3] + 1.08}]]
set die_width [lindex $die_area 2]
set utilization_target 53
set block_lefs {}
set block_libs {}
set write_views 1

# memories: four mirrored pairs along the south edge, each pair facing its pin channel
set sram_width 8.36
set sram_height 33.6
set pin_channel 8.64
set pair_gap 6.48
set macro_halo 1.08
set macro_grid {0.432 0.048}
set pair_width [expr {2 * $sram_width + $pin_channel}]
set macro_row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set macro_row_x [expr {([lindex $core_area 0] + [lindex $core_area 2] - $macro_row_width) / 2}]
set macro_y [lindex $core_area 1]
set macros {}
set pin_channels {}
set pair_gaps {}
for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {round(($macro_row_x + $pair * ($pair_width + $pair_gap)) / 0.432) * 0.432}]
    set east [expr {round(($west + $sram_width + $pin_channel) / 0.432) * 0.432}]
    lappend macros [list "u_bank[expr {2 * $pair}]\[./\]*" $west $macro_y MY]
    lappend macros [list "u_bank[expr {2 * $pair + 1}]\[./\]*" $east $macro_y R0]
    lappend pin_channels [list [expr {$west + $sram_width}] $east]
    if {$pair > 0} {
        lappend pair_gaps [list $previous_end $west]
    }
    set previous_end [expr {$east + $sram_width}]
}

# soft blockages keep the placer out of the pin channels and leave them to buffers
set channel_blockages {}
foreach channel $pin_channels {
    lappend channel_blockages [list [lindex $channel 0] $macro_y [lindex $channel 1] [expr {$macro_y + $sram_height}]]
}

# pins: {side first last patterns}, in the order given along the edge
set pin_layers {north M5 south M5 west M4 east M4}
set pin_pitch 0.096
set pin_groups [list \
    [list north [expr {0.06 * $die_width}] [expr {0.40 * $die_width}] out0_color* pipe0_color* pipe0_len* pipe0_idx* pipe0_vld] \
    [list north [expr {0.42 * $die_width}] [expr {0.48 * $die_width}] stamp*] \
    [list north [expr {0.49 * $die_width}] [expr {0.51 * $die_width}] clk rst_n] \
    [list north [expr {0.60 * $die_width}] [expr {0.94 * $die_width}] pipe1_vld pipe1_idx* pipe1_len* pipe1_color* out1_color*]]

# configuration and scan pins between the pairs, clear of the memory pins
foreach {gap patterns} [list \
        [lindex $pair_gaps 0] {cfg_ack cfg_err cfg_rdata*} \
        [lindex $pair_gaps 1] {cfg_req cfg_write cfg_addr* cfg_wdata* scan_en} \
        [lindex $pair_gaps 2] {scan_in* scan_out*}] {
    lappend pin_groups [list south [expr {[lindex $gap 0] + 0.2}] [expr {[lindex $gap 1] - 0.2}] {*}$patterns]
}

# taps
set tap_distance 25
set tap_reach 30

# power grid: straps {layer width spacing pitch offset}, connects {lower upper cut_pitch}
# M5 straps stand at half the kit's usual pitch, which halved the estimated drop in the rails between
# them (1.5 % to 0.7 % at default activity) against the partition's share of 0.5 %.
set supply_pin_layers M6
set rail_width 0.018
set supply_straps {
    {M5 0.12 0.072 2.7 0.3}
    {M6 0.288 0.096 5.4 0.513}
}
set supply_connects {
    {M1 M2}
    {M2 M5}
    {M5 M6}
}
set supply_macro_grids {
    {memories fakeregfile_128x64 {1.08 1.08 1.08 1.08} {{M4 M5}}}
}

# placement
set routing_layers M2-M6
set place_density 0.60
set placement_options {-routability_driven}
set placement_seed 1
set tie_separation 1.0
set slew_margin 20
set cap_margin 20
set setup_margin 0

# scan: chains {clock count first_port_bit}, walked in stripes across the flops
set scan_chains {{clk 4 0}}
set scan_stripes {columns 8}
set sync_first_stage *stage1*

# picture
set picture_width 560

# clock tree, routing and final stages
set timing_corners {SS FF}
set hold_margin 5

# clock tree
# The memories' clock pins (25 fF each) leave the register tree. A trunk buffer above the memory row,
# fed from the root buffer's net, drives one buffer beside each memory, so that their clock comes
# ahead of the registers' and their inputs keep hold slack without delay cells. The trunk is a
# BUFx12f because a BUFx24 there, slower on its own input, left 16 ps of that slack against 20.
set clock_wire_layer M5
set clock_routing_layers M4-M6
set clock_max_skew 30
set tree_setup_margin 20
set sram_clock_pins {rclk wclk}
set sram_trunk_buffer BUFx12f_ASAP7_75t_R
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set sram_clock_depth 1
set sram_hold_floor 15

# global route
# Over the memories only M6 runs east to west, and at the edges of the memory row it overflowed
# with the usual reserve of 0.25 (8 gcell edges) and of 0.15 (2), so it keeps 0.1.
set routing_adjustments {M2-M5 0.25 M6 0.1}
# The global routes read the refill paths 12 ps slower than the tree's estimate. Repair aimed at
# 10 ps left 26 ps after routing, and aimed at 30 ps it left 47 ps for 22 more cells.
set route_setup_margin 30

# detailed route
set route_layers {M2 M6}
set pin_column_blockage_layer M5

# fill and stream out
set filler_masters {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set abstract_masters {fakeregfile_128x64}
