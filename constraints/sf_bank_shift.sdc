# Bank partition, scan shift mode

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

# The macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

set outside [at_mean_arrival clk]

# Scan chain ends, with the tester's skew and the top's wiring in 2 ns
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester at 6 ns of the cycle as in functional mode
set functional_inputs [get_ports {rst_n req_valid req_data[*] hint_valid hint_data[*] rsp_credit snp_credit cfg_way_mask[*] cfg_policy[*]}]
set_input_delay {*}$outside -max 6000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set functional_outputs [get_ports {req_credit hint_credit rsp_valid rsp_data[*] snp_valid snp_data[*] init_done event_pulse[*]}]
set_output_delay {*}$outside -max 6000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
