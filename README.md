# Kingman-ACC

Kingman-ACC is the block-floating-point accumulator memory beside one FP8 matrix unit. Each cycle it takes a row
of 64 FP32 partial sums for one of 128 accumulator rows and adds it into the stored row, kept as four 16-lane
blocks with 28-bit mantissas and one shared exponent a block. Finished rows are converted to BF16, E4M3 or E5M2
and written to the fabric as 512-bit lines. Software arms tiles over AHB-Lite. The block is built in ASAP7 for
800 MHz at SS (0.63 V, 100 C) with OCV, as four hardened bank partitions (`acc_bank`), one readout partition
(`acc_readout`) and the top (`kingman_acc`).

The specification is [doc/interface.rst](doc/interface.rst), the plan with floorplan, clocking and budgets is
[doc/plan.rst](doc/plan.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

This is the third pass of the full flow (run F3, [runs/f3_third_pass.rst](runs/f3_third_pass.rst)). Every level
reached GDS for the first time: both partitions through detailed route, the ECO stage, final views, routed timing
and abstracts, and the top on the partitions' routed views. `signoff run` ran in full on both partitions (SIGNOFF FAIL) and on the top
up to its DRC, where the machine ran out of memory and the run ended without a verdict. No level passes, so
nothing is signed off. The layouts are dirty (detailed routing does not
converge, and the ECO's route made it worse), and the runs found four faults of the flow and the bench, each
fixed after the run and not yet rebuilt into a layout: the ungated scan outputs, the bench's power-on reset, the
clocking of one bank SRAM, and the ECO's extraction. The layout and sign-off figures come from run F3: the
partitions' route from commit bd21f64, their ECO and final views from e8507b2, their sign-off runs from d100b1c,
the top's stages to detailed route from d100b1c and from its ECO on from 53aee2a, and the top's sign-off run from
28e317d. The final design's figures come from b6170af.

![Top level, routed: ingress column on the west, four banks, readout on the east, control strip in the south](runs/kingman_acc_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput (`bench_accum_per_cycle`) | 64 a cycle | 64.0 | `signoff run`, bench, run F3 |
| Workload throughput with drains | bound 56.7 for the tile mix | 57.96 | `test=workload`, run F3 |
| Testbench runs | all pass | 16 of 16 items pass (12 tests) on the RTL | `signoff run`, bench, run F3 |
| Coverage | 90% of lines and branches | bank 100% / 100%, readout 100% / 100% (2 points excluded), top 100% / 100% (6 of 525 points excluded, with reasons in signoff/kingman_acc.toml) | `signoff run`, run F3 |
| Mutants | 85% of all, 70% of control | bank 28 of 30, 19 of 20; readout 30 of 30, 17 of 20; top 28 of 30, 20 of 20 | `signoff run`, run F3; survivors listed in signoff/pending |
| Placed WNS at SS, ideal clocks | no worse than -62 ps | bank +150.6, readout +86.9 (F1), top +12.6 ps (F3) | runs F1, F3 |
| Global-route overflow | none | bank 54, readout 1,192 (F1), top 0 (F3) | runs F1, F3 |
| Detailed route | no violation | bank 4,120, readout 6,061, top 1,163 after two passes; after the ECO's pass 20,664, 32,649 and 3,113 | run F3 |
| Routed setup / hold WNS, func, SS / FF | not negative | bank -645.4 / -45.5, readout -138.5 / -5.6, top -38.8 / +9.1 ps (on the partitions' views) | `flow/final_timing.tcl`, run F3 |
| Loop-stage slack, bank, routed | 187 ps each | 180.4, 150.4, 184.9 ps | run F3 |
| Clocks at the top | port skew and slew limits | pass on the partitions' views (`signoff run`, clocks); flat, the readout's registers are 72 to 94 ps after the banks' and the top's port registers spread 483 ps (limit 30) | `signoff run` and `scripts/port_clock_skew.tcl`, run F3 |
| Utilization, bank / readout | 51% / 54% | placed 50.4% / 46.9% (readout widened, run R1); routed 55.5% / 50.2% | `scripts/check_utilization.py`, run F3 |
| Flat timing, func setup / hold | not negative | setup -642.8 ps at SS (the bank's SRAM write data), hold -43.6 ps at FF | `scripts/flat_timing.tcl`, run F3 |
| Channels between partitions | at most 12 um | 6.65 um widest | `scripts/check_channels.py`, run F3 |
| SLVT share, bank / readout / top | at most 32% | 2.7% / 0.2% / 0.8% | `scripts/vt_share.py` on the final databases, run F3 |
| Scan chains | shift through every chain | 24 of 24 on the placed netlists; not run on the final netlists | `scripts/scan_shift` |
| Cells placed, whole block | about 116,000 | 180,727 (W = 28) | [runs/cell_counts.rst](runs/cell_counts.rst) |
| Final design, bank | in the base outline and pins, 55% | 53.7%, loop stages 202 / 194 / 202 ps, outline and pins unchanged | [run F0](runs/f0_final_trial.rst) |
| IR drop | 0.5% a partition, 2.0% at the top | not measured: the workload fails on the final netlists (scan outputs) | run F3 |
| DRC / LVS | no class beyond a stock block's / clean | bank 13 rules, 604 shorts; readout 16 rules, 431 shorts; top: not judged, its run ended in DRC (out of memory) | `signoff run`, run F3 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL for both partitions; the top's run ended without a verdict | `signoff run`, run F3 |

Closed: the specification, with the final design's stochastic rounding; the Murphi models; the reference model;
the RTL of every level at full size; the testbench and its coverage; the final design's RTL and testbench patches
in `eco/`, and its placement inside the base bank's outline and pins; every stage of the flow from netlist to GDS, run once at
every level.

Open, each with its figure and cause in [signoff/pending](signoff/pending): detailed routing, which does not
converge in the partitions (4,120 and 6,061 violations after two passes of about 35 minutes), and the ECO stage,
whose route on a routed database made it five times worse (hold repair belongs before detailed route); setup in
the bank (-645 ps into one SRAM's write data, from the SRAM's clocking, now fixed in stage 10) and in the readout
(-138.5 ps at the gather registers); setup at the top, 39 ps short at the ingress gates' enables; the clock balance between the levels, which passes
sign-off's clocks check on the partitions' views but fails the flat port-skew check (the readout 72 to 94 ps after
the banks); flat timing; the bank's routed utilization (55.5% against 51%); the netlist
simulations, which fail on the ungated scan outputs (now gated in stage 7) and on an SRAM wrapper assertion from
the all-ones start state; power and IR drop, which wait for a passing workload on the final netlist; DRC and LVS
from the unconverged routes, and the top's DRC and LVS, not yet judged; one unnamed bridge register in the crossings; the mutant survivors of the
partitions' own draws; the readout's utilization (46.9% against 54%, see
[run R1](runs/r1_readout_congestion.rst)); the cell count, 56% over the estimate; the final design's thirteenth
testbench run, one more than sign-off accepts. The partitions were being rebuilt from stage 7 with the fixes at
landing. RTL freeze is not declared: the SRAM wrapper's assertion from a random start state may still call for an
RTL change, and no level has a clean routed layout.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's Python module, Python 3.11, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and `rumur` for the Murphi models. No file of
the kit is copied into the repository.

## Building and testing

The test command is `.ci/run`. It runs the function checks of every level, the reference model's self-test, the
bank through global placement with its checks, and `signoff run --early` on every level.

| Command | What it does |
|---|---|
| `make synth` | Yosys synthesis of every level |
| `make place` | floorplan, macros, pins, power grid, taps, scan, placement and repair of every level |
| `make abstracts` | LEF and per-corner Liberty views of the partitions for the top |
| `make reports` | timing and utilization summaries of the placed levels |
| `make model` | the two Murphi models (outside CI) |
| `make ci-place` | the bank through global placement, failing on unconstrained endpoints, unmatched constraints, illegal macros or unconnected supplies |
| `make gds` | every level through clock tree, routing, ECO and final views to GDS, partitions first |
| `make final-timing` | routed timing of every level in each mode at SS and FF |
| `make signoff` | `make gds`, then `signoff run` on every level, partitions first, then the project's own checks |
| `make signoff-scripts` | scan shift through every chain, flat timing, utilization, channels and port clock skew |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level under `build/handoff` |
| `make power-sources` | the top's bump feed points, written to `signoff/kingman_acc.power.toml` |
| `make final-rtl final-synth final-bench final-place final-compare` | the final design: patched copy, synthesis, testbench, placement in the base outline, outline and pin comparison |

`make signoff` has not yet run from a clean checkout to its end, so its total time is not known. In run F3, at 8
threads a level: the bank's detailed route took 79 minutes (two passes), its ECO 38 and the rest of its final
views, timing and abstracts about 6; the top took about 17 minutes to global route, 43 for detailed route and 25
for its ECO; `signoff run` took 34 minutes for the bank at `-j 4`, 46 for the readout at `-j 3` and
about 45 minutes for the top at `-j 8` before the kernel stopped it in DRC and LVS at 41 GB, with flat timing and CI
running beside it.

`build/` holds every result and is not committed. A stage reruns when the content of its inputs changes, not
their dates. Runs use a fixed thread count (`THREADS`, default 8) so they repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` holds our models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, the vector generator and the Murphi models |
| `tests/cases/` | generated test vectors (from `model/gen_cases.py`) |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and per-level settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, plan and design review |
| `runs/` | run records and layout pictures |
