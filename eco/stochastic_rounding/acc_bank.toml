# The final design's bank, built by make final-rtl and make final-place into
# build/final, against the base bank's layout
include = "signoff/acc_bank.limits.toml"
design = "build/final/designs/acc_bank.json"

[vars]
stage = "9_detail"

[files]
synth = "build/final/acc_bank/synth.v"
odb = "build/final/acc_bank/$stage.odb"

# Outline and pins must equal the base's
[frozen]
start = "build/acc_bank/$stage.odb"
keep = ["outline", "pins"]
reason = "the final design closes inside the base bank's outline and pin locations"

[[mode]]
name = "func"
sdc = ["constraints/acc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acc_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
