include = "signoff/acc_bank.limits.toml"
design = "designs/acc_bank.json"

[files]
synth = "build/acc_bank/synth.v"
odb = "build/acc_bank/final.odb"
gds = "build/acc_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acc_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[allow]]
what = "unread_input"
names = ["upd_round", "sr_seed", "sr_seed_load"]
reason = "the rounding-mode bit and the seed pins are used only by the final design's stochastic rounding, which must find them in place"
