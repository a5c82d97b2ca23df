include = "signoff/sf_bank.limits.toml"
design = "designs/sf_bank.json"

[files]
synth = "build/flow/sf_bank/results/asap7/sf_bank/base/1_2_yosys.v"
odb = "build/flow/sf_bank/results/asap7/sf_bank/base/6_final.odb"
gds = "build/flow/sf_bank/results/asap7/sf_bank/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/sf_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sf_bank_shift.sdc"]
