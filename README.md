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

This is the second pass of the full flow. Every stage from the netlist to GDS exists (scan, clock tree, global
and detailed routing, an ECO on the routed database, extraction, GDS), and `make signoff` runs the sign-off
command and the project's own checks after it. No level has yet reached its final views: detailed routing of the
partitions does not converge, and the top is routed only on views of the partitions' clock-tree stage. No level
has a full sign-off run or a SIGNOFF PASS, so nothing is signed off. The layout figures come from run F2
([runs/f2_second_pass.rst](runs/f2_second_pass.rst)) at commit cfe6795 for the top and from run F1 at commit
8581277 for the partitions; the final design's figures from b6170af, and the testbench, coverage and mutant
figures from commit dc2b528.

![Top level after global route: ingress column on the west, four banks, readout on the east, control strip in the south](runs/kingman_acc_groute.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput (`bench_accum_per_cycle`) | 64 a cycle | 64.0 | `signoff --only bench`, `test=workload` |
| Workload throughput with drains | bound 56.7 for the tile mix | 57.96 | `test=workload` |
| Testbench runs | all pass | 12 of 12 pass | `signoff --only bench` |
| Coverage, top | 90% of lines and branches | 99.9% and 99.1% (100% with 3 exclusions) | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 20 of 20 | `signoff --only mutants` |
| Placed WNS at SS, ideal clocks | no worse than -62 ps | bank +150.6, readout +86.9 (F1), top +24.1 ps (F2) | runs F1, F2 |
| Loop-stage slack, bank, placed | 187 ps each | 187.8, 190.5, 213.6 ps | run F1 |
| Setup / hold WNS after the clock tree | not negative | bank +4.8 / +6.8, readout +48.2 / +8.3 (F1), top -31.4 / +8.9 ps (F2) | runs F1, F2 |
| Setup / hold WNS after global route | not negative | bank -7.4 / -195, readout +5.2 / -40 (F1), top -31.9 / +5.8 ps (F2) | runs F1, F2; partition hold left to the ECO stage |
| Clock arrival at the top, SS | balanced across the levels | partitions' registers 568 to 581 ps, top registers 567 ps mean (F2, on clock-tree views) | run F2 |
| Global-route overflow | none | bank 54, readout 1,192 (F1), top 0 (F2) | runs F1, F2 |
| Detailed route | no violation | bank 19,985, 4,120, 3,267 after three passes, readout 21,968, 6,061 after two; not converged. Top 8,832 after its first pass on clock-tree views | runs F1, F2 |
| Utilization, bank / readout | 51% / 54% | 50.4% / 46.9% (readout widened) | `scripts/check_utilization.py`, run R1 |
| SLVT share, bank / readout / top | at most 32% | 2.7% / 0.0% / 0.0% | `scripts/vt_share.py` after global route (top placed) |
| Scan chains | shift through every chain | 24 of 24 on the placed netlists; the partitions' 8 again after global route | `scripts/scan_shift` |
| Cells placed, whole block | about 116,000 | 180,727 (W = 28) | [runs/cell_counts.rst](runs/cell_counts.rst) |
| Final design, bank | in the base outline and pins, 55% | 53.7%, loop stages 202 / 194 / 202 ps, outline and pins unchanged | [run F0](runs/f0_final_trial.rst) |
| IR drop, DRC, LVS, extracted timing, sign-off | per level | not run: no level has final views | runs F1, F2 |

Closed: the specification, with the final design's stochastic rounding; the Murphi models; the reference model;
the RTL of every level at full size; the testbench with 99.9% line and 99.1% branch coverage at the top (100%
with three reasoned exclusions) and its mutant score; the final design's RTL and testbench patches in `eco/`,
and its placement inside the base bank's outline and pins; the top's floorplan and clock spine through global
route on the partitions' clock-tree views (no overflow, partitions and top clocked within 15 ps of each other).

Open, each with its figure and cause in [signoff/pending](signoff/pending): detailed routing of both
partitions, which stalls near 3,300 (bank) and 6,000 (readout) violations at about 40 minutes a pass, and with
it the ECO, extraction, GDS and every check that needs a routed layout, at every level (stage 12 now stops after
two passes, and the bounded route was running at landing); the top on the partitions' routed views; setup at
the top, 32 ps short at the ingress gates' enables; hold after global route in the partitions (bank -195 ps,
readout -40 ps), left to the ECO stage; the readout's utilization (46.9% against 54%, because the 54% outline
did not route, see [run R1](runs/r1_readout_congestion.rst)); the cell count, 56% over the estimate; the final
design's thirteenth testbench run, one more than sign-off accepts. RTL freeze is not declared, because no level
has been routed to its final views and no run has yet asked for its last RTL changes.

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

`make signoff` has not yet run to its end, so its total time is not known. Detailed routing alone takes about
40 minutes a pass for each partition at 6 to 8 threads.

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
