include = ["signoff/sf_slice_b.limits.toml", "signoff/sf_slice_power.toml"]
design = "designs/sf_slice_b.json"

# The top reads four banks and the front end flat for drc and lvs
patience = 3

# Revision A's final top, finished again on revision B's bank views and layout (flow/top_b.mk)
[files]
synth = "build/flow_top_b/sf_slice_b/results/asap7/sf_slice_b/base/1_2_yosys.v"
odb = "build/flow_top_b/sf_slice_b/results/asap7/sf_slice_b/eco/6_final.odb"
gds = "build/flow_top_b/sf_slice_b/results/asap7/sf_slice_b/eco/6_final.gds"

# Ports, pins and outline as in revision A's final top
[frozen]
start = "build/flow_top/sf_slice/results/asap7/sf_slice/eco9/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["build/rev_b/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/rev_b/tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "sf_bank"
lef = "build/flow_top_b/views/sf_bank.lef"
gds = "build/flow_b/sf_bank_b/results/asap7/sf_bank_b/eco5/6_final.gds"
lib = { slow = "build/flow_top_b/views/sf_bank_slow.lib", typical = "build/flow_top_b/views/sf_bank_typ.lib", fast = "build/flow_top_b/views/sf_bank_fast.lib" }

[[macro]]
name = "sf_frontend"
lef = "build/flow_top_b/views/sf_frontend.lef"
gds = "build/flow/sf_frontend/results/asap7/sf_frontend/eco2/6_final.gds"
lib = { slow = "build/flow_top_b/views/sf_frontend_slow.lib", typical = "build/flow_top_b/views/sf_frontend_typ.lib", fast = "build/flow_top_b/views/sf_frontend_fast.lib" }

# Scan ports, which the specification's limits leave to the project: the mesh budget in the
# functional mode, and the tester's 2 ns (chain ends) and 6 ns (every other port) in shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[mode]]
name = "func"
sdc = ["constraints/sf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_slice_shift.sdc"]

[[coverage.exclude]]
module = "sf_bank"
text = ["end else if (bad_parity) begin", "end else if (!victim_found) begin"]
reason = "tags are written with good parity and a way mask of zero is refused, so no set read from the pins has a bad-parity way or lacks a legal victim; the bank-level test (make unit) corrupts a tag to reach both"

[[coverage.exclude]]
module = "sf_bank"
text = ["drop_pending_q <= drop_sum[3]"]
reason = "a bank takes one hint a cycle and finishes one operation every two cycles, so at most five dropped hints are ever pending and the sum never reaches eight"

[[coverage.exclude]]
module = "sf_bank"
text = ["if (s2_way_valid_q[i] && s2_way_valid_q[j] &&"]
reason = "feeds only the duplicate-tag assertion"

# Clock-domain crossings, as the specification's register-port crossing and resets describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.done_q", "u_csr.transfer_q"]
reason = "the register port's request and done levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.write_q", "u_csr.word_q", "u_csr.wdata_q"]
to = ["u_csr.access_write_q", "u_csr.access_word_q", "u_csr.access_wdata_q"]
reason = "the access is held on clk_csr from the request until the acknowledge and taken on clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.read_data_q"]
to = ["u_csr.csr_rdata"]
reason = "read data is held on clk until the request drops and taken on clk_csr once the synchronized done is seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q", "u_rst_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous assertion of the core reset, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["u_rst_csr_sync.stage1_q", "u_rst_csr_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous assertion of the register-port reset, released through its two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and its chains 10 and 11 stitched after synthesis by the flow's own scripts"

# Register-port bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[21]", "csr_rdata[23]", "csr_rdata[29]", "csr_rdata[31]"]
reason = "zero in the ID word, and every other register is at most 16 bits wide"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the port addresses 32-bit words, so the byte offset is not decoded, and no register stores more than the low byte of write data"
