# partitions, placed as the abstracts and timed by the views of their own placement
set block_build [expr {[info exists ::env(BLOCK_BUILD)] ? $::env(BLOCK_BUILD) : "build"}]
set block_lefs [list $block_build/fp_policer/fp_policer.lef $block_build/fp_packer/fp_packer.lef]
set block_libs [list $block_build/fp_policer/fp_policer_place_ss.lib $block_build/fp_packer/fp_packer_place_ss.lib]
set block_sizes {fp_policer {132.732 99.36} fp_packer {48.6 68.04}}
set policer_size [dict get $block_sizes fp_policer]
set packer_size [dict get $block_sizes fp_packer]
set write_views 0

# floorplan: west region, packer and policers 0 to 3 from west to east, between a south and a north band
# Partition corners lie on a grid of 2.16 um in y and 0.432 um in x, where the site, the rows and the
# tracks of M1 to M5 repeat, so that every partition pin lands on a track of the top.
set south_band 10.8
set north_band 11.88
set west_region 11.016
set partition_channel 10.0
set macro_halo 1.08
set macro_grid {0.432 2.16}
set partition_y $south_band
set partition_top [expr {$partition_y + [lindex $policer_size 1]}]
set packer_x [expr {1.08 + $west_region}]
# the packer's north edge meets the policers' to within the 2.16 um corner grid
set packer_y [expr {floor(($partition_top - [lindex $packer_size 1]) / 2.16 + 1e-9) * 2.16}]
set macros [list [list u_pack $packer_x $packer_y R0]]
set policer_x {}
set west_edge [expr {$packer_x + [lindex $packer_size 0]}]
for {set index 0} {$index < 4} {incr index} {
    set x [expr {ceil(($west_edge + $partition_channel) / 0.432 - 1e-9) * 0.432}]
    lappend policer_x $x
    lappend macros [list u_pol$index $x $partition_y R0]
    set west_edge [expr {$x + [lindex $policer_size 0]}]
}
set core_sites [expr {int(ceil(($west_edge + $macro_halo - 1.08) / 0.054))}]
set core_rows [expr {int(round(([lindex $policer_size 1] + $south_band + $north_band - 2.16) / 0.27))}]
set core_area [list 1.08 1.08 [expr {1.08 + $core_sites * 0.054}] [expr {1.08 + $core_rows * 0.27}]]
set die_area [list 0 0 [expr {[lindex $core_area 2] + 1.08}] [expr {[lindex $core_area 3] + 1.08}]]
set die_width [lindex $die_area 2]
# aspect band of the strip, held by the floorplan and layout checks
set aspect_band {4.5 5.5}
set utilization_target {}
set channel_blockages {}

# pins: {side first last patterns}, in the order given along the edge; name[high:low] takes those bits
set pin_layers {north M5 south M5 west M4 east M4}
set pin_pitch 0.096
set middle [expr {$die_width / 2}]
proc policer_centre {index} {
    global policer_x policer_size
    expr {[lindex $policer_x $index] + [lindex $policer_size 0] / 2}
}
set pin_groups [list \
    [list north [expr {$middle - 0.6}] [expr {$middle - 0.4}] clk rst_n] \
    [list north [expr {$middle + 1.0}] [expr {$middle + 23.0}] {desc0_data[71:0]} {desc1_data[71:0]}] \
    [list north [expr {$middle + 24.0}] [expr {$middle + 29.0}] desc0_vld desc1_vld {desc0_data[87:72]} {desc1_data[87:72]}] \
    [list north [expr {$middle + 30.0}] [expr {$middle + 33.0}] {desc0_data[97:88]} {desc1_data[97:88]}] \
    [list north [expr {$middle + 34.0}] [expr {$middle + 37.0}] {desc0_data[107:98]} {desc1_data[107:98]}] \
    [list north [expr {[policer_centre 2] - 1.5}] [expr {[policer_centre 2] + 1.5}] {desc0_data[117:108]} {desc1_data[117:108]}] \
    [list north [expr {[policer_centre 3] - 1.5}] [expr {[policer_centre 3] + 1.5}] {desc0_data[127:118]} {desc1_data[127:118]}] \
    [list south [expr {$packer_x + 2.0}] [expr {[lindex $policer_x 0] + 40.0}] ext0_vld ext0_data*] \
    [list south [expr {[lindex $policer_x 0] + 42.0}] [expr {[policer_centre 0] + 60.0}] ext1_vld ext1_data*] \
    [list west 2.0 8.0 scan_en scan_in*] \
    [list west 8.5 12.5 scan_out*] \
    [list west 14.0 16.0 presetn pclk] \
    [list west 20.0 60.0 apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr]]

# taps
set tap_distance 25
set tap_reach 30

# power grid: the partitions' M6 straps meet the M7 straps, which join the M8 and M9 grid above
set supply_pin_layers M9
set rail_width 0.018
set supply_straps {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
    {M7 0.544 0.544 10.8 1.0}
    {M8 1.6 1.6 10.8 2.0}
    {M9 1.6 1.6 10.8 2.0}
}
# The kit's rules want wider gaps between cuts than its via rules give, so the arrays from M6 to M7 and
# from M8 to M9 get a looser pitch.
set supply_connects {
    {M1 M2}
    {M2 M5}
    {M5 M6}
    {M6 M7 0.078}
    {M7 M8}
    {M8 M9 0.114}
}
set supply_macro_grids {
    {partitions {fp_policer fp_packer} {1.08 1.08 1.08 1.08} {{M6 M7 0.078}}}
}

# placement
set routing_layers M2-M7
set place_density 0.60
set placement_options {}
set placement_seed 1
set tie_separation 1.0
set slew_margin 20
set cap_margin 20
set setup_margin 0

# scan: chains {clock count first_port_bit}, walked in stripes across the flops; chains 0 to 17 run
# through the partitions
set scan_chains {{clk 2 18} {pclk 1 20}}
set scan_stripes {rows 2}
set sync_first_stage *stage1*

# picture
set picture_width 2700

# routed partitions
# With BLOCK_VIEW=final every stage reads the partitions' routed abstracts and their final views. The
# later stages time the partitions at each corner by their own view of that corner.
set block_view [expr {[info exists ::env(BLOCK_VIEW)] ? $::env(BLOCK_VIEW) : "place"}]
set block_corner_libs {}
foreach view_corner {SS FF} {
    set suffix [string tolower $view_corner]
    if {$block_view eq "final"} {
        dict set block_corner_libs $view_corner [list $block_build/fp_policer/final_$suffix.lib $block_build/fp_packer/final_$suffix.lib]
    } else {
        dict set block_corner_libs $view_corner [list $block_build/fp_policer/fp_policer_place_$suffix.lib $block_build/fp_packer/fp_packer_place_$suffix.lib]
    }
}
# The LEF reader names a library after its file, so two files called final.lef clash. The routed
# abstracts are read from copies in the level's build folder named after their partitions.
if {$block_view eq "final"} {
    set level_build [expr {[info exists build] ? $build : "build/fernleaf_pol"}]
    set block_lefs [list $level_build/blocks/fp_policer.lef $level_build/blocks/fp_packer.lef]
    set block_libs [dict get $block_corner_libs SS]
    foreach view_corner {SS FF} {
        set suffix [string tolower $view_corner]
        foreach part {fp_policer fp_packer} {
            dict set block_port_latency $view_corner $part $block_build/$part/final_${suffix}_ports.tcl
        }
    }
}
set block_gds [list $block_build/fp_policer/final.gds $block_build/fp_packer/final.gds]

# clock tree, routing and final stages
set timing_corners {SS FF}
set hold_margin 5
set clock_ports {clk pclk}

# clock tree
# Clock wires stay on M6 and M7. Routed on M4 to M7, the trunks read 119 ps of slew and the top's
# registers 90 ps of skew on the global routes.
set clock_wire_layer M6
set clock_routing_layers M6-M7
# The trunks from the middle of the north edge span half the die each way. Unbuffered, the root net
# left 122 ps of slew at its loads on the global routes, so the tree builder places a buffer at least
# every 100 um.
set clock_buffer_distance 100
# Chains of lightly loaded buffers hold the top's registers back to meet the partitions' registers.
# Built with BUFx2 and BUFx3 as well, such chains read up to 55 ps of boundary skew on the global
# routes, and 41 ps without them.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_max_skew 30
set tree_setup_margin 20
set sram_clock_pins {}
set boundary_skew_limit 40
set partition_clock_buffers $clock_buffers

# global route
# The bands beside the packer's north-east corner overflowed by one track, at seven gcell edges with
# the usual reserve of 0.25 and at one with 0.15 on M2 to M4, so those layers keep 0.1.
set routing_adjustments {M2-M4 0.1 M5-M7 0.2}
set route_setup_margin 30

# detailed route
set route_layers {M2 M7}
set pin_column_blockage_layer ""

# fill and stream out
set filler_masters {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set abstract_masters {}

# The outline, the strip unless OUTLINE names a derivative (r2, the two-row outline), whose settings
# (flow/settings/fernleaf_pol_OUTLINE.tcl) are read last and set what differs from the strip.
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne ""} {
    source flow/settings/fernleaf_pol_$::env(OUTLINE).tcl
}
