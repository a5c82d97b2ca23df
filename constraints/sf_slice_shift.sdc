# Slice top level, scan shift mode

source /opt/signoff/sdc.tcl

# Tester clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_csr -period 10000 [get_ports clk_csr]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Test mode: the reset pins act directly, bypassing their synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they take twice the derate. The partitions' views are written at every
# corner and keep the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

set core [at_mean_arrival clk]
set register_port [at_mean_arrival clk_csr]

# Scan chain ends, with the tester's skew and the top's wiring in 2 ns. Chain 11 is the register port's.
set_input_delay {*}$core -max 2000 [get_ports {scan_in[10:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[10:0]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[10:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[10:0]}]
set_input_delay {*}$register_port -max 2000 [get_ports {scan_in[11]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register_port -max 2000 [get_ports {scan_out[11]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[11]}]

# Functional ports, held by the tester at 6 ns of the cycle
set core_inputs [get_ports {rst_n mesh_req_valid mesh_req_flit[*] mesh_hint_valid mesh_hint_flit[*] mesh_snp_credit mesh_rsp_credit pt_in[*]}]
set_input_delay {*}$core -max 6000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {mesh_req_credit mesh_hint_credit mesh_snp_valid mesh_snp_flit[*] mesh_rsp_valid mesh_rsp_flit[*] pt_out[*]}]
set_output_delay {*}$core -max 6000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set csr_inputs [get_ports {rst_csr_n csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_port -max 6000 $csr_inputs
set_input_delay {*}$register_port -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_port -max 6000 $csr_outputs
set_output_delay {*}$register_port -min 0 $csr_outputs

# Register-port crossing, bounded as in the functional mode, since the two tester clocks are not timed against
# each other either
set csr_held [get_cells {u_csr.write_q* u_csr.word_q* u_csr.wdata_q*}]
set csr_taken [get_cells {u_csr.access_write_q* u_csr.access_word_q* u_csr.access_wdata_q*}]

# The held address, write flag and data are sampled on clk at least two clk cycles after the request synchronizer
# first sees the request, so a bound of one core cycle keeps them settled whatever the phase of the clocks.
set_max_delay 909 -ignore_clock_latency -from $csr_held -to $csr_taken
set_false_path -hold -from $csr_held -to $csr_taken

# Read data is loaded with the acknowledge and sampled on clk_csr two cycles after it at the least, so one core
# cycle bounds it well inside that. Its capture register takes the name of csr_rdata in synthesis, so the paths
# are named by their clock.
set_max_delay 909 -ignore_clock_latency -from [get_cells u_csr.read_data_q*] -to [get_clocks clk_csr]
set_false_path -hold -from [get_cells u_csr.read_data_q*] -to [get_clocks clk_csr]

# The request and acknowledge enter their synchronizers' first stages. Bound each to one core cycle so that the
# synchronizers keep their settling time.
set_max_delay 909 -ignore_clock_latency -from [get_cells u_csr.transfer_q*] -to [get_cells u_csr.u_request_sync.stage1_q*]
set_false_path -hold -from [get_cells u_csr.transfer_q*] -to [get_cells u_csr.u_request_sync.stage1_q*]
set_max_delay 909 -ignore_clock_latency -from [get_cells u_csr.done_q*] -to [get_cells u_csr.u_done_sync.stage1_q*]
set_false_path -hold -from [get_cells u_csr.done_q*] -to [get_cells u_csr.u_done_sync.stage1_q*]
