# spare clusters of stepping C0
# One set holds each combinational kind once with its own tie cell, 0.96 um2 in all. A cluster holds the
# level's number of sets and at most one flop, on a grid whose pitch keeps every standard cell within
# 20 um of a cluster while each grid point stays needed (pitch over 20 um).
set spare_kinds {
    inv INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand NAND2x1_ASAP7_75t_R
    nor NOR2x1_ASAP7_75t_R
    ao AO22x1_ASAP7_75t_R
    aoi AOI22x1_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_R
    xnor XNOR2x1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R
set spare_reach 20.0

# sets per cluster and the largest grid pitch in um, by level
set spare_sets [dict create fp_policer 4 fp_packer 6 fernleaf_pol 1]
set spare_pitch [dict create fp_policer 25.0 fp_packer 25.0 fernleaf_pol 28.0]

# A spare flop joins a leaf net of the tree only where the net's clock pins stay at or below 70 ps of
# slew and the hold slack of its sinks is at least 15 ps, which leaves the repair margin of 5 ps after the
# extra load. The net's nearest sink must lie within 10 um of the cluster.
set spare_flop_slew 70.0
set spare_flop_hold 15.0
set spare_flop_reach 10.0
