# The B0 stepping keeps every A0 constraint and tightens two: hold uncertainty of 10 ps at both corners and
# a maximum transition of 100 ps on every net.
source [file join [file dirname [info script]] fp_policer.sdc]
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
