# Front-end partition, functional mode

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

set outside [at_mean_arrival clk]

# Mesh links, with 91 ps of the top's wiring added to the top's own budget
set mesh_inputs [get_ports {mesh_req_valid mesh_req_flit[*] mesh_hint_valid mesh_hint_flit[*] mesh_snp_credit mesh_rsp_credit}]
set_input_delay {*}$outside -max 455 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set mesh_outputs [get_ports {mesh_req_credit mesh_hint_credit mesh_snp_valid mesh_snp_flit[*] mesh_rsp_valid mesh_rsp_flit[*]}]
set_output_delay {*}$outside -max 501 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# Bank lanes to and from the top retiming stage
set lane_inputs [get_ports {bank_req_credit[*] bank_hint_credit[*] bank_rsp_valid[*] bank_rsp_data[*] bank_snp_valid[*] bank_snp_data[*]}]
set_input_delay {*}$outside -max 545 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set lane_outputs [get_ports {bank_req_valid[*] bank_req_data[*] bank_hint_valid[*] bank_hint_data[*] bank_rsp_credit[*] bank_snp_credit[*]}]
set_output_delay {*}$outside -max 545 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Status to and from the top's register block
set_input_delay {*}$outside -max 545 [get_ports banks_ready]
set_input_delay {*}$outside -min 0 [get_ports banks_ready]
set_output_delay {*}$outside -max 545 [get_ports event_pulse*]
set_output_delay {*}$outside -min 0 [get_ports event_pulse*]

# Synchronous reset from the top's synchronizer
set_input_delay {*}$outside -max 545 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chain ends
set_input_delay {*}$outside -max 545 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 545 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
