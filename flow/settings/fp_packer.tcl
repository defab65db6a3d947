# floorplan
# The width carries the 460 data pins of the north edge, and the height holds the first synthesis at 58 %
# (1,749 um2 of placed cells with taps). The top's grid of 2.16 um sets the row count.
set core_sites 860
set core_rows 240
set core_area [list 1.08 2.16 [expr {1.08 + $core_sites * 0.054}] [expr {2.16 + $core_rows * 0.27}]]
set die_area [list 0 0 [expr {[lindex $core_area 2] + 1.08}] [expr {[lindex $core_area 3] + 1.08}]]
set die_width [lindex $die_area 2]
set utilization_target 58
set block_lefs {}
set block_libs {}
set write_views 1
set macros {}
set macro_halo 1.08
set macro_grid {0.054 0.048}
set channel_blockages {}

# pins: {side first last patterns}, in the order given along the edge
set pin_layers {north M5 south M5 west M4 east M4}
set pin_pitch 0.096
set pin_groups [list \
    [list north 0.8 25.8 ext0_vld ext0_data* ext1_vld ext1_data*] \
    [list north 26.2 26.4 clk rst_n] \
    [list north 26.8 [expr {$die_width - 0.8}] pipe0_vld pipe0_info* pipe0_mcolor* pipe1_vld pipe1_info* pipe1_mcolor*] \
    [list south 2.0 [expr {$die_width - 8.0}] cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_err cfg_rdata*] \
    [list south [expr {$die_width - 7.0}] [expr {$die_width - 2.0}] scan_en scan_in* scan_out*]]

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
set supply_macro_grids {}

# placement
set routing_layers M2-M6
set place_density 0.65
set placement_options {}
set placement_seed 1
set tie_separation 1.0
set slew_margin 20
set cap_margin 20
set setup_margin 0

# scan: chains {clock count first_port_bit}, walked in stripes across the flops
set scan_chains {{clk 2 0}}
set scan_stripes {columns 4}
set sync_first_stage *stage1*

# picture
set picture_width 200

# clock tree, routing and final stages
set timing_corners {SS FF}
set hold_margin 5

# clock tree
set clock_wire_layer M5
set clock_routing_layers M4-M6
set clock_max_skew 30
set tree_setup_margin 20
set sram_clock_pins {}

# global route
set routing_adjustments {M2-M6 0.25}
set route_setup_margin 30

# detailed route
set route_layers {M2 M6}
set pin_column_blockage_layer ""

# fill and stream out
set filler_masters {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set abstract_masters {}
