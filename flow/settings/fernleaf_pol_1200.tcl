# The 1.2 GHz grade: what differs from the 1.1 GHz settings, read after them, by stage, each with its reason.

# clock tree
# The tree stage times the top's long wires with placement parasitics, which read them slower than the
# global routes do: at 1.1 GHz the worst setup slack went from +25.0 ps at the tree to +87.2 ps at global
# route. At 833 ps the tree stage left -58.5 ps on the scan inputs that cross the die to u_pol3 (thirteen
# buffers on about 500 um), which the global route stage repairs against its real routes and must meet.
set stage_setup_floor {cts -80}
# The policers' pins want 14.6 ps of delay at SS, and the smallest buffer gives 21.8 ps, which leaves 7.2 ps of
# error, just short of the half that the 1.1 GHz rule asks for, so only u_pol1 kept one. Without it the boundary
# skew of u_pol2 and u_pol3 was 33.4 and 35.9 ps at SS against 30 ps, so a buffer stays wherever it lessens the
# error.
set partition_clock_keep 1.0

# global route
# With the policer's memory branch fed from its clock pin, the policer's views changed and the top was placed
# again. Its global route stage then read -6.8 ps in the flow's mode on scan_en into u_pol3, thirteen buffers
# from the west edge, timed at speed with 100 ps outside, which neither sign-off mode asks of scan_en (func
# holds it low, shift runs at 10 ns). The functional mode had +10.4 ps. Detailed routing and the final stage
# must meet both modes.
dict set stage_setup_floor grt -10
