include = "signoff/acc_readout.limits.toml"
design = "designs/acc_readout.json"

[files]
synth = "build/acc_readout/synth.v"
odb = "build/acc_readout/final.odb"
gds = "build/acc_readout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acc_readout.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acc_readout.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]
