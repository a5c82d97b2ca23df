# Bank partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en low. The implementation flow sets SF_SCAN_FREE to leave it free, so that shift paths get hold repair as well.
if {![info exists ::env(SF_SCAN_FREE)]} {
  # Functional mode: scan shift is off
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

set outside [at_mean_arrival clk]

# Request and hint lanes from the top retiming stage
set lane_inputs [get_ports {req_valid req_data[*] hint_valid hint_data[*] rsp_credit snp_credit}]
set_input_delay {*}$outside -max 545 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs

# Response and snoop lanes to the top retiming stage
set lane_outputs [get_ports {req_credit hint_credit rsp_valid rsp_data[*] snp_valid snp_data[*]}]
set_output_delay {*}$outside -max 545 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Configuration and status, registered in the top's register block
set csr_inputs [get_ports {cfg_way_mask[*] cfg_policy[*]}]
set_input_delay {*}$outside -max 545 $csr_inputs
set_input_delay {*}$outside -min 0 $csr_inputs
set csr_outputs [get_ports {init_done event_pulse[*]}]
set_output_delay {*}$outside -max 545 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs

# Synchronous reset from the top's synchronizer
set_input_delay {*}$outside -max 545 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chain ends
set_input_delay {*}$outside -max 545 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 545 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
