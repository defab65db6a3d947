# Derivative R2, the two-row outline of about 3:2 (Fernleaf-POL architecture, Derivative R2: the two-row outline):
# what differs from the strip, read after the strip's settings, by stage, each with its reason. The partitions are
# C1's, used as they stand, and the top's netlist is C0's.

# floorplan
# Partition corners stay on the strip's grid of 2.16 um in y and 0.432 um in x, on which the rows and the tracks
# of M1 to M5 repeat, so that every partition pin lands on a track of the top in either orientation. The
# policers stand in two rows of two east of a west column; the north row is mirrored about its horizontal axis,
# so that the data pins of all four face the spine between the rows. The spine is five steps of the corner grid,
# 10.8 um, since six (12.96 um) would break the 12 um rule. The near policers u_pol0 and u_pol1 stand in the
# north row, beside the configuration master in the west column; the far ones, u_pol2 and u_pol3, whose
# configuration passes the relay, in the south row. The packer stands in the west column with its north edge,
# which carries all its data pins, at the spine's west end, as in the strip 1.08 um below the policers' edge
# there; the west region lies above it and the extension-word registers below it.
set spine 10.8
set north_row_y [expr {$south_band + [lindex $policer_size 1] + $spine}]
set partition_top [expr {$north_row_y + [lindex $policer_size 1]}]
set south_top [expr {$south_band + [lindex $policer_size 1]}]
set packer_y [expr {floor(($south_top - [lindex $packer_size 1]) / 2.16 + 1e-9) * 2.16}]
set macros [list [list u_pack $packer_x $packer_y R0]]
set policer_x {}
set west_edge [expr {$packer_x + [lindex $packer_size 0]}]
for {set column 0} {$column < 2} {incr column} {
    set x [expr {ceil(($west_edge + $partition_channel) / 0.432 - 1e-9) * 0.432}]
    lappend policer_x $x
    set west_edge [expr {$x + [lindex $policer_size 0]}]
}
# policer index {column row orientation}
set policer_places {0 {0 north MX} 1 {1 north MX} 2 {0 south R0} 3 {1 south R0}}
dict for {index place} $policer_places {
    lassign $place column row orient
    set y [expr {$row eq "north" ? $north_row_y : $south_band}]
    lappend macros [list u_pol$index [lindex $policer_x $column] $y $orient]
}
set core_sites [expr {int(ceil(($west_edge + $macro_halo - 1.08) / 0.054 - 1e-9))}]
set core_rows [expr {int(round(($partition_top + $north_band - 2.16) / 0.27))}]
set core_area [list 1.08 1.08 [expr {1.08 + $core_sites * 0.054}] [expr {1.08 + $core_rows * 0.27}]]
set die_area [list 0 0 [expr {[lindex $core_area 2] + 1.08}] [expr {[lindex $core_area 3] + 1.08}]]
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]
# the outline's aspect band, which the layout checks read
set aspect_band {1.3 1.7}

# pins
# Descriptors enter on the east half of the north edge, beside their input registers in the north band: the
# fields that the packer's feed alone takes at the west end, nearest the west column down which they run, then
# the lengths, colors and valid bits that every feed takes, then each policer's meter index, eastward in the
# order of the policers' columns. The clock and reset enter at the middle of the north edge. Extension words
# leave on the west half of the south edge, below the west column, beside their output registers. APB, its clock
# and reset lie on the west edge beside the west region above the packer, and scan stays at the edge's south end,
# as in the strip.
set middle [expr {$die_width / 2}]
set pin_groups [list \
    [list north [expr {$middle - 0.6}] [expr {$middle - 0.4}] clk rst_n] \
    [list north [expr {$middle + 2.0}] [expr {$middle + 62.0}] {desc0_data[71:0]} {desc1_data[71:0]}] \
    [list north [expr {$middle + 63.0}] [expr {$middle + 75.0}] desc0_vld desc1_vld {desc0_data[87:72]} {desc1_data[87:72]}] \
    [list north [expr {$middle + 77.0}] [expr {$middle + 85.0}] {desc0_data[97:88]} {desc1_data[97:88]}] \
    [list north [expr {$middle + 87.0}] [expr {$middle + 95.0}] {desc0_data[117:108]} {desc1_data[117:108]}] \
    [list north [expr {$middle + 120.0}] [expr {$middle + 128.0}] {desc0_data[107:98]} {desc1_data[107:98]}] \
    [list north [expr {$middle + 130.0}] [expr {$middle + 138.0}] {desc0_data[127:118]} {desc1_data[127:118]}] \
    [list south [expr {$packer_x + 2.0}] [expr {[lindex $policer_x 0] + 40.0}] ext0_vld ext0_data*] \
    [list south [expr {[lindex $policer_x 0] + 42.0}] [expr {$middle - 2.0}] ext1_vld ext1_data*] \
    [list west 2.0 8.0 scan_en scan_in*] \
    [list west 8.5 12.5 scan_out*] \
    [list west [expr {$north_row_y + 2.0}] [expr {$north_row_y + 4.0}] presetn pclk] \
    [list west [expr {$north_row_y + 8.0}] [expr {$north_row_y + 48.0}] apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr]]

# power grid
# The chip's bumps on their 50 um grid give R2 35 VDD and 30 VSS bumps against the strip's 39 and 36, for the
# same current, so the top's M8 and M9 straps stand at half the strip's pitch, twice as many under each pad and
# across the die.
set supply_straps {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
    {M7 0.544 0.544 10.8 1.0}
    {M8 1.6 1.0 5.4 1.0}
    {M9 1.6 1.0 5.4 1.0}
}

# picture
set picture_width 1800
