# A mode file sets sdc_mode to func or shift and then sources this file. The flow reads it alone, with
# scan_en left free so that shift paths get hold repair.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
source [file join [file dirname [info script]] fp_grade.sdc]

# clocks
if {$sdc_mode eq "shift"} {
    set clk_period 10000
    set pclk_period 10000
} else {
    set clk_period $core_period
    set pclk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# drivers, loads and transition limits
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition $data_transition [current_design]
set_max_transition -clock_path 100 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# descriptor and extension-word ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $desc_budget [get_ports {desc0_* desc1_*}]
set_input_delay {*}$outside -min 0 [get_ports {desc0_* desc1_*}]
set_output_delay {*}$outside -max $ext_budget [get_ports {ext0_* ext1_*}]
set_output_delay {*}$outside -min 0 [get_ports {ext0_* ext1_*}]

# apb ports
set apb_side [at_mean_arrival pclk]
set_input_delay {*}$apb_side -max 2500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_side -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_side -max 2500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_side -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan ports
# Chain 20 shifts on pclk and the others on clk. Outside shift the scan pins carry nothing, and 100 ps
# outside the block keeps them constrained without limiting the functional paths.
if {$sdc_mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 100
}
set clk_scan_inputs [get_ports scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$apb_side -max $scan_budget [get_ports {scan_in[20]}]
set_input_delay {*}$apb_side -min 0 [get_ports {scan_in[20]}]
set_input_delay {*}$apb_side -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_side -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$apb_side -max $scan_budget [get_ports {scan_out[20]}]
set_output_delay {*}$apb_side -min 0 [get_ports {scan_out[20]}]

# resets
# rst_n and presetn are asynchronous at the pins and enter fp_sync alone, so each is bounded by one
# period of its synchronizing clock instead of being timed against a clock. The input delay of zero only
# ties the pin to that clock, so that the bound counts as a constraint on the synchronizer's first stage.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$apb_side 0 [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# presetn, synchronized in pclk
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
# a bounded asynchronous pin has no hold check
set_false_path -hold -from [get_ports {rst_n presetn}]

# apb bridge crossing
# Address, data and result are held stable from a request or acknowledge until two synchronizer cycles
# after it has crossed, so only their delay is bounded. One clk period keeps every bit inside those cycles.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# a bounded crossing between asynchronous clocks has no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# nor from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
