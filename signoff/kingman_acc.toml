include = ["signoff/kingman_acc.limits.toml", "signoff/kingman_acc.power.toml"]
design = "design.json"

# The routed stage by default; an earlier one with -D stage=NAME
[vars]
stage = "13_final"

[files]
synth = "build/kingman_acc/synth.v"
odb = "build/kingman_acc/$stage.odb"
gds = "build/kingman_acc/final.gds"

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

[[coverage.exclude]]
module = "acc_registers"
text = ["default: access_rdata = '0;", "end else if (tile_space) begin"]
reason = "the AHB slave answers every address outside the map with ERROR before the bridge loads it, so the bridge's access address is always a mapped global word (0x000 to 0x018) or a tile word"

[[mode]]
name = "func"
sdc = ["constraints/kingman_acc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kingman_acc.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "acc_bank"
lef = "build/acc_bank/acc_bank.lef"
gds = "build/acc_bank/final.gds"
lib = { slow = "build/acc_bank/acc_bank_SS.lib", typical = "build/acc_bank/acc_bank_TT.lib", fast = "build/acc_bank/acc_bank_FF.lib" }
report = "build/signoff/acc_bank/report.json"

[[macro]]
name = "acc_readout"
lef = "build/acc_readout/acc_readout.lef"
gds = "build/acc_readout/final.gds"
lib = { slow = "build/acc_readout/acc_readout_SS.lib", typical = "build/acc_readout/acc_readout_TT.lib", fast = "build/acc_readout/acc_readout_FF.lib" }
report = "build/signoff/acc_readout/report.json"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes an address phase on HTRANS[1] alone (NONSEQ and SEQ are transfers, IDLE and BUSY are not), as the specification's AHB section says"

# Clock-domain crossings: the AHB bridge between fabric_clk and core_clk, and
# the two reset synchronizers

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.acknowledge_reg", "u_bridge_fabric.request_reg"]
reason = "four-phase request and acknowledge of the AHB bridge, each taken into the other clock by a two-flop acc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.request_write_reg", "u_bridge_fabric.request_addr[*]_reg", "u_bridge_fabric.request_wdata[*]_reg"]
to = ["u_bridge_core.access_write_reg", "u_bridge_core.access_addr[*]_reg", "u_bridge_core.access_wdata[*]_reg"]
reason = "the access is held from before the request rises until the acknowledge is seen, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.response_error_reg", "u_bridge_core.response_rdata[*]_reg"]
reason = "the response is held from before the acknowledge rises until the request falls, and the fabric side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage_reg", "u_core_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through acc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.first_stage_reg", "u_fabric_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "fabric_rst_n is asserted asynchronously and released through acc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_stage_reg"]
modes = ["func"]
reason = "the synchronized core reset is taken into fabric_clk as core_ready by a two-flop acc_sync (u_bridge_fabric.u_core_ready_sync), so the slave and the bridge see one value of it at each edge"

# Shift mode keeps the functional port budgets; scan ports and clocks as the SDC gives them

[[timing.port]]
name = "mxu_*"
modes = ["shift"]
input_ns = [0.0, 0.812]
output_ns = [0.0, 0.812]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 6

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

[[timing.port]]
name = "fabric_clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fabric_rst_n"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
