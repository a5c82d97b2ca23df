include = "signoff/sf_frontend.limits.toml"
design = "designs/sf_frontend.json"

[files]
synth = "build/flow/sf_frontend/results/asap7/sf_frontend/base/1_2_yosys.v"
odb = "build/flow/sf_frontend/results/asap7/sf_frontend/eco2/6_final.odb"
gds = "build/flow/sf_frontend/results/asap7/sf_frontend/eco2/6_final.gds"

# Port budgets derived in doc/budgets.rst
[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.501]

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
sdc = ["constraints/sf_frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_frontend_shift.sdc"]

# Reserved flit bits, sent as zero and ignored
[[allow]]
what = "unread_input"
names = ["mesh_req_flit[0]", "mesh_req_flit[1]", "mesh_req_flit[2]", "mesh_req_flit[3]", "mesh_req_flit[4]", "mesh_req_flit[5]", "mesh_req_flit[6]", "mesh_req_flit[7]", "mesh_hint_flit[0]", "mesh_hint_flit[1]", "mesh_hint_flit[2]", "mesh_hint_flit[3]", "mesh_hint_flit[4]", "mesh_hint_flit[5]"]
reason = "the request flit's bits 7 to 0 and the hint flit's bits 5 to 0 are reserved, sent as zero and ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and their chains stitched after synthesis by the flow's own scripts"
