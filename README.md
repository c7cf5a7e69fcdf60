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

The latest layout run is the sixth pass (run F6, [runs/f6_sixth_pass.rst](runs/f6_sixth_pass.rst)), from commit
4017e30 with the fixes that the record names. It fixes the partition outlines from the routed area of run F5,
stands the bank's M5 straps every 2.7 um against its IR drop, gives far clock sinks and the SRAM clock pins
buffers of their own, and keeps slew and hold margins before the route so that the ECO has less to do. The
partitions were rebuilt from their floorplans and routed again; the top was taken to global route on the
partitions' views of their tree stage and was not routed in this run. No level passes as a whole, so nothing is
signed off. Figures marked F5 or earlier come from those runs ([runs/f5_fifth_pass.rst](runs/f5_fifth_pass.rst),
[runs/f4_fourth_pass.rst](runs/f4_fourth_pass.rst), [runs/f3_third_pass.rst](runs/f3_third_pass.rst)); the
top's routed picture is of run F5, on the outline before RTL freeze.

![Top level, routed in run F5: ingress column on the west, four banks, readout on the east, control strip in the south](runs/kingman_acc_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput (`bench_accum_per_cycle`) | 64 a cycle | 64.0 | `signoff run`, bench, run F4 |
| Workload throughput with drains | bound 56.7 for the tile mix | 57.96 | `test=workload`, run F4 |
| Testbench runs | all pass | 16 of 16 items pass (12 tests) on the RTL; the final design's bench passes with the same 12 runs | `signoff run`, bench, runs F4 to F6 |
| Coverage | 90% of lines and branches | bank 100% / 100% (200 lines, 54 branches), top 100% / 100% (961 lines, 340 branches; 6 points excluded with reasons), readout 100% / 100% (2 points excluded, F3) | `signoff run`, coverage, runs F3 and F6 |
| Mutants | 85% of all, 70% of control | bank 29 of 30, 20 of 20; readout 30 of 30, 17 of 20 (F4); top 28 of 30, 20 of 20 | `signoff run`, mutants, runs F4 and F6; survivors in tb/README.rst and signoff/pending |
| Placed WNS at SS, ideal clocks | no worse than -62 ps | bank +150.6, readout +86.9 (F1), top +12.6 ps (F3) | runs F1, F3 |
| Global-route overflow | none | bank 0, readout 111, top 0 | run F6 |
| Detailed route | no violation | bank 0, readout 0 (and after its ECO); top not routed in F6 (0 in F5) | run F6 |
| Routed setup / hold WNS, func, SS / FF | not negative | readout +2.1 / +10.4 ps; bank +62.7 / -58.0 ps without its ECO; top at global route -26.2 / +9.2 ps | `flow/final_timing.tcl`, run F6 |
| Loop-stage slack, bank, routed | 187 ps each | 122.1, 113.8, 169.6 ps (without the ECO; F5 173.6, 179.3, 193.8) | run F6 |
| Clocks | port skew and clock-pin slew limits | readout port skew 84.2 ps and clock-pin slew at TT 90.8 ps; bank port skew 101.8 ps and clock-pin slew 117.8 ps (limits 62.5 and 60 ps); top not timed routed | `signoff run`, clocks, run F6 |
| Utilization, bank / readout | 51% / 54% | 50.4% routed / 46.5% routed | `scripts/check_utilization.py`, run F6 |
| Flat timing, func setup / hold | not negative | not run since F3 (setup -642.8 ps at SS, hold -43.6 ps at FF, on the old outline) | `scripts/flat_timing.tcl`, run F3 |
| Channels between partitions | at most 12 um | 6.59 um widest | `scripts/check_channels.py`, placed top, run F6 |
| SLVT share, bank / readout / top | at most 32% | 4.2% (F6) / 0.0% (F6) / 0.8% (F3) | `scripts/vt_share.py` on the final databases |
| Scan chains | shift through every chain | bank 4 of 4 and readout 4 of 4 on their routed netlists (F5); not rerun on F6 | `scripts/scan_shift` |
| Cells placed, whole block | about 116,000 | 180,727 (W = 28) | [runs/cell_counts.rst](runs/cell_counts.rst) |
| Final design, bank | in the base outline and pins, 55% | 53.7% in the outline before freeze, loop stages 202 / 194 / 202 ps, outline and pins unchanged | [run F0](runs/f0_final_trial.rst) |
| Power on the workload | no target (1.2 mW a macro for IR) | readout 13.0 mW, bank 66.4 mW (F6); top's own cells 10.3 mW (F5, estimate) | `signoff run`, power, run F6 |
| IR drop | 0.5% a partition, 2.0% at the top | readout 0.37% VDD / 0.26% VSS, bank 0.50% VDD / 0.58% VSS (F6; bank 0.82% / 0.89% in F5); top 1.27% VDD / 1.61% VSS (F5, old outline) | `signoff run`, ir, runs F5 and F6 |
| DRC / LVS | no class beyond a stock block's / clean | readout and bank pass both (F6); top not run | `signoff run`, run F6 |
| Sign-off | SIGNOFF PASS | readout SIGNOFF PARTIAL, 19 checks passed, open on clocks and electrical (run without design, bench, coverage, mutants, gatesim, rtl and the project checks); bank SIGNOFF PARTIAL, 17 checks passed, open on IR drop, slack (hold), clocks and electrical (also without antenna); top not run on a routed database in F6 | `signoff run`, run F6 |

Closed: the specification, with the final design's stochastic rounding; the Murphi models; the reference model;
the RTL of every level at full size, now frozen; the testbench, its coverage and the mutant bars at every level;
the final design's RTL and testbench patches in `eco/`; every stage of the flow from netlist to GDS; a clean
detailed route of both partitions on the frozen outlines; the readout's routed timing in both modes; the
partitions' utilization and the channels at the top.

Open, each with its figure and cause in [signoff/pending](signoff/pending): the bank's IR drop (0.58% against 0.5%), its hold (-58 ps at FF on the write data of one SRAM), slew on 212 pins and its loop stages (113.8 ps against 187), which regressed on the taller core; the clocks of both partitions (port-register skew and clock-pin slew); the readout's one slew pin; the top on the frozen
outline, whose ingress paths miss setup by 26 ps at global route because the ingress column's clock spreads by
about 90 ps, and which was not routed in run F6, so its DRC, LVS, flat timing and port clock skew are open; the
ECO stage, whose route took 110 minutes for the readout's 35 new cells and was left out at the bank; the cell
count, 56% over the estimate; the readout's utilization (46.5% against 54%, widened so that it routes). The final
design has not yet been placed in the frozen outline.

## RTL freeze

RTL freeze is declared at commit 7cf1aba: the RTL, the macro models and the testbench of that commit are frozen. Runs F5 and F6 asked for no change to the design's RTL. The last change
under `rtl/` is to our simulation model of the bank's register-file macro, which now returns the stored word
inverted when a row is read and written on one edge, as the real macro gives no defined data then; it lets the
bench catch two bank mutants and changes no synthesized cell. From here on an RTL change needs a reason from a
report, a review or a failing test.

The outlines follow from the routed area of run F5 (cells, taps and macros inside each core), as
[doc/plan.rst](doc/plan.rst) derives. The readout is wider than 54% would make it, because at 54% its gather did
not route ([run R1](runs/r1_readout_congestion.rst)).

| Level | Routed area, F5 (um2) | Core (um) | Die (um) | Utilization it gives |
|---|---|---|---|---|
| `acc_bank` | 7,427 | 239.76 x 62.10 | 241.92 x 64.26 | 49.9% in the base, about 53% with the final design (limits 51% and 55%) |
| `acc_readout` | 7,356 | 58.05 x 274.32 | 60.21 x 276.48 | 46.2% (specification 54%) |
| `kingman_acc` | around the partitions, plain channels at most 6.59 um | 322.11 x 290.52 | 326.43 x 294.84 | near-square (1.11 : 1) |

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

`make signoff` has not yet run from a clean checkout to its end, so its total time is not known. In run F6, on
15 cores shared by up to three levels: floorplan to the tree stage took about 10 minutes a partition, the
global-route stage with its repairs 44 minutes at the bank and 20 at the readout, detailed route 103 minutes for
the bank at 10 threads and 123 for the readout at 5, and the readout's ECO 110 minutes at 5 threads. The top took
about 45 minutes from synthesis to global route at 2 threads. In run F5 `signoff run` on the readout without
coverage and mutants took 65 minutes at `-j 2` beside two routes, and in run F3 `signoff run` on the top at
`-j 8` was stopped by the kernel in DRC and LVS at 41 GB.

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
