# A mode file sets sdc_mode to func or shift and then sources this file. The flow reads it alone, with
# scan_en left free so that shift paths get hold repair.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}
source [file join [file dirname [info script]] fp_grade.sdc]

# clock
if {$sdc_mode eq "shift"} {
    set clk_period 10000
} else {
    set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# drivers, loads and transition limits
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# A timing view of the partition would count a driver on the clock pin into every arc, so the views
# are written with sdc_view set and no driver there.
if {![info exists sdc_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]
set_max_transition $data_transition [current_design]
set_max_transition -clock_path 100 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets
# Every boundary runs from a register in the top to a register in the partition or back. The top spends
# at most the partition budget on its side (450 of 909 ps at 1.1 GHz, 412 of 833 ps at 1.2 GHz), which
# leaves the partition the rest of the cycle less setup, uncertainty and skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [get_ports {rst_n cfg_req cfg_write cfg_addr* cfg_wdata* pipe0_* pipe1_*}]
set data_outputs [get_ports {cfg_ack cfg_err cfg_rdata* ext0_* ext1_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
if {$sdc_mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget $partition_budget
}
set_input_delay {*}$outside -max $partition_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $partition_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
