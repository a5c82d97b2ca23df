include = "signoff/sf_frontend.limits.toml"
design = "designs/sf_frontend.json"

[files]
synth = "build/flow/sf_frontend/results/asap7/sf_frontend/base/1_2_yosys.v"
odb = "build/flow/sf_frontend/results/asap7/sf_frontend/base/6_final.odb"
gds = "build/flow/sf_frontend/results/asap7/sf_frontend/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sf_frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_frontend_shift.sdc"]
