include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"

[files]
synth = "build/flow/sf_bank/results/asap7/sf_bank/base/1_2_yosys.v"
odb = "build/flow/sf_bank/results/asap7/sf_bank/eco5/6_final.odb"
gds = "build/flow/sf_bank/results/asap7/sf_bank/eco5/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Port budgets derived in doc/budgets.rst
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

# Revision A keeps revision B's pins: the parking counters read zero and the
# park_enable bit and the fill_pending lane bit are stored but not used
[[allow]]
what = "constant_output"
names = ["event_pulse[3]", "event_pulse[4]", "event_pulse[5]"]
reason = "revision B's parking counters, driven low in revision A so that revision B changes no pin"

[[allow]]
what = "unread_input"
names = ["cfg_policy[2]", "hint_data[0]"]
reason = "park_enable and fill_pending, used only by revision B's parking buffer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and their chains stitched after synthesis by the flow's own scripts"
