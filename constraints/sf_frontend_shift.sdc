# Front-end partition, scan shift mode

source /opt/signoff/sdc.tcl

# Tester clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set outside [at_mean_arrival clk]

# Scan chain ends, with the tester's skew and the top's wiring in 2 ns
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester at 6 ns of the cycle as in functional mode
set functional_inputs [get_ports {rst_n banks_ready mesh_req_valid mesh_req_flit[*] mesh_hint_valid mesh_hint_flit[*] mesh_snp_credit mesh_rsp_credit bank_req_credit[*] bank_hint_credit[*] bank_rsp_valid[*] bank_rsp_data[*] bank_snp_valid[*] bank_snp_data[*]}]
set_input_delay {*}$outside -max 6000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {event_pulse* mesh_req_credit mesh_hint_credit mesh_snp_valid mesh_snp_flit[*] mesh_rsp_valid mesh_rsp_flit[*] bank_req_valid[*] bank_req_data[*] bank_hint_valid[*] bank_hint_data[*] bank_rsp_credit[*] bank_snp_credit[*]}]
set_output_delay {*}$outside -max 6000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
