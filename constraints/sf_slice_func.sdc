# Slice top level, functional mode

source /opt/signoff/sdc.tcl

# Core and register-port clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name clk_csr -period 5000 [get_ports clk_csr]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the reset synchronizers in use, since test_mode only bypasses them for scan
set_case_analysis 0 [get_ports test_mode]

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

# The macros have a typical view only, so they take twice the derate. The partitions' views are written at every
# corner and keep the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

set core [at_mean_arrival clk]
set register_port [at_mean_arrival clk_csr]

# Mesh links
set mesh_inputs [get_ports {mesh_req_valid mesh_req_flit[*] mesh_hint_valid mesh_hint_flit[*] mesh_snp_credit mesh_rsp_credit}]
set_input_delay {*}$core -max 364 $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
set mesh_outputs [get_ports {mesh_req_credit mesh_hint_credit mesh_snp_valid mesh_snp_flit[*] mesh_rsp_valid mesh_rsp_flit[*]}]
set_output_delay {*}$core -max 410 $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs

# Pass-through
set_input_delay {*}$core -max 320 [get_ports {pt_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$core -max 320 [get_ports {pt_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {pt_out[*]}]

# Scan chain ends, beside the mesh links on the south edge and timed like them
set_input_delay {*}$core -max 364 [get_ports {scan_in[10:0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[10:0]}]
set_output_delay {*}$core -max 410 [get_ports {scan_out[10:0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[10:0]}]

# The core reset is asynchronous and reaches only its synchronizer here. Bound it to one core cycle in place of an
# input delay, and leave its removal to the synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Register port
set csr_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_port -max 2500 $csr_inputs
set_input_delay {*}$register_port -min 0 $csr_inputs
set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$register_port -max 2500 $csr_outputs
set_output_delay {*}$register_port -min 0 $csr_outputs

# Chain 11 runs through the register-port flops, so its ends take the register port's budget
set_input_delay {*}$register_port -max 2500 [get_ports {scan_in[11]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$register_port -max 2500 [get_ports {scan_out[11]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[11]}]

# The register-port reset is asynchronous and reaches only its synchronizer. Bound it to one register-port cycle in
# place of an input delay, and leave its removal to the synchronizer.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_csr_n]
set_false_path -hold -from [get_ports rst_csr_n]

# Register-port crossing
set csr_held [get_cells {u_csr.write_q* u_csr.word_q* u_csr.wdata_q*}]
set csr_taken [get_cells {u_csr.access_write_q* u_csr.access_word_q* u_csr.access_wdata_q*}]

# The held address, write flag and data are sampled on clk at least two core cycles after the request synchronizer
# first sees the request, so a bound of one core cycle keeps them settled whatever the phase of the clocks.
set_max_delay 909 -ignore_clock_latency -from $csr_held -to $csr_taken
set_false_path -hold -from $csr_held -to $csr_taken

# Read data is loaded with the acknowledge and sampled on clk_csr two register-port cycles after it at the least, so
# one core cycle bounds it well inside that. Its capture register takes the name of csr_rdata in synthesis, so the
# paths are named by their clock.
set_max_delay 909 -ignore_clock_latency -from [get_cells u_csr.read_data_q*] -to [get_clocks clk_csr]
set_false_path -hold -from [get_cells u_csr.read_data_q*] -to [get_clocks clk_csr]

# The request and acknowledge enter their synchronizers' first stages. Bound each to one core cycle so that the
# synchronizers keep their settling time.
set_max_delay 909 -ignore_clock_latency -from [get_cells u_csr.transfer_q*] -to [get_cells u_csr.u_request_sync.stage1_q*]
set_false_path -hold -from [get_cells u_csr.transfer_q*] -to [get_cells u_csr.u_request_sync.stage1_q*]
set_max_delay 909 -ignore_clock_latency -from [get_cells u_csr.done_q*] -to [get_cells u_csr.u_done_sync.stage1_q*]
set_false_path -hold -from [get_cells u_csr.done_q*] -to [get_cells u_csr.u_done_sync.stage1_q*]
