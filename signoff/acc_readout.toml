include = "signoff/acc_readout.limits.toml"
design = "designs/acc_readout.json"

# The routed stage by default; an earlier one with -D stage=NAME
[vars]
stage = "13_final"

[files]
synth = "build/acc_readout/synth.v"
odb = "build/acc_readout/$stage.odb"
gds = "build/acc_readout/final.gds"

# Scan is stitched by the layout flow: flops become scan flops and the chains
# are wired from scan_in to scan_out, which the RTL ties low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis by the layout flow"

# Coverage: points that no input sequence reaches
[[coverage.exclude]]
module = "acc_readout_absmax"
text = ["finite = (&significand_q && guard_q) ? 31'h00800000 : 31'h0;"]
reason = "sums of FP32 inputs are multiples of 2^-149, so a magnitude in [2^-127, 2^-126) has at most 23 significant bits and its guard bit is always zero"

[[mode]]
name = "func"
sdc = ["constraints/acc_readout.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acc_readout.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Partition port budgets, derived in doc/plan.rst from the floorplan

[[timing.port]]
name = "blk*_valid"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "blk*_data"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "blk*_ready"
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tag_*"
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "crd_ready"
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "done_*"
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fab_*"
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
