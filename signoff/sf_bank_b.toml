include = "signoff/sf_bank_b.limits.toml"
design = "designs/sf_bank_b.json"

[files]
synth = "build/flow_b/sf_bank_b/results/asap7/sf_bank_b/base/1_2_yosys.v"
odb = "build/flow_b/sf_bank_b/results/asap7/sf_bank_b/eco5/6_final.odb"
gds = "build/flow_b/sf_bank_b/results/asap7/sf_bank_b/eco5/6_final.gds"

# Ports, pins and outline as in revision A's final bank. Its macros and grid are compared by
# make frozen-sf_bank_b, since every standard cell is placed afresh.
[frozen]
start = "build/flow/sf_bank/results/asap7/sf_bank/eco5/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

[[macro]]
name = "fakeram_256x128"
model = ["build/rev_b/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/rev_b/tb/macros/fakeram7_256x32.v"]

# Port budgets derived in doc/budgets.rst, as in revision A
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

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/sf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank_shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and their chains stitched after synthesis by the flow's own scripts"
