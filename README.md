# Kingman-ACC

Kingman-ACC is the block-floating-point accumulator memory beside one FP8 matrix unit. Each cycle it takes a row
of 64 FP32 partial sums for one of 128 accumulator rows and adds it into the stored row, kept as four 16-lane
blocks with 28-bit mantissas and one shared exponent a block. Finished rows are converted to BF16, E4M3 or E5M2
and written to the fabric as 512-bit lines. Software arms tiles over AHB-Lite. The block is built in ASAP7 for
800 MHz at SS (0.63 V, 100 C) with OCV, as four hardened bank partitions (`acc_bank`), one readout partition
(`acc_readout`) and the top (`kingman_acc`).

![Placed top level: ingress column on the west, four banks, readout on the east, control strip in the south](runs/kingman_acc_placed.png)

The specification is [doc/interface.rst](doc/interface.rst), the plan with floorplan, clocking and budgets is
[doc/plan.rst](doc/plan.rst), and the review of the plan is [doc/design_review.rst](doc/design_review.rst).

## Status

This is the trial netlist. Every level is synthesized and placed at the specification's clock, the testbench
passes on the RTL, and the flow stops at detailed placement. Nothing is routed yet, so nothing is signed off: no
level has a SIGNOFF PASS. The testbench figures come from commit c7e951e; the
mutant score from a CI run on commit 257cbf1 (the RTL then differed only in the readout's credit counter and a
packed array); placement P1 from commit 4be80b0 and the readout's P2 from c7e951e (runs named in
[runs/README.rst](runs/README.rst)). The top has not been placed again since P1.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput (`bench_accum_per_cycle`) | 64 a cycle | 64.0 | `signoff --only bench`, `test=workload` |
| Workload throughput with drains | bound 56.7 for the tile mix | 57.96 | `test=workload` |
| Testbench runs | all pass | 12 of 12 pass | `signoff --only bench` |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 20 of 20 | `signoff --only mutants` |
| Placed WNS at SS, `acc_bank` | no worse than -62 ps | +144 ps | [run P1](runs/p1_placement.rst) |
| Loop-stage slack, `acc_bank` | 187 ps each | 211, 198, 217 ps | [run P1](runs/p1_placement.rst) |
| Placed WNS at SS, `acc_readout` | no worse than -62 ps | +2.5 ps | [run P2](runs/p1_placement.rst) |
| Placed WNS at SS, `kingman_acc` | no worse than -62 ps | +13 ps | [run P1](runs/p1_placement.rst) |
| Utilization, bank / readout | 51% / 54% | 50.4% / 54.9% | runs [P1 and P2](runs/p1_placement.rst) |
| SLVT share, bank / readout / top | at most 32% | 0.7% / 0.0% / 0.1% | [run P1](runs/p1_placement.rst) |
| Cells placed, whole block | about 116,000 | 180,727 (W = 28) | [runs/cell_counts.rst](runs/cell_counts.rst) |
| Global-route overflow, bank | none | 0 | [run P2](runs/p1_placement.rst) |
| Global-route overflow, readout | none | overflow left after the first pass; not finished at landing | [run P2](runs/p1_placement.rst) |
| Routing, IR drop, DRC, LVS, hold, sign-off | per level | not run | first full pass, next |

Closed: the specification, the Murphi models of the row protocol and the bank pipeline, the reference model,
the RTL of every level at full size, the testbench and its mutant score, placed timing within the margin on every
level. Open: the cell count is 56% above the estimate (see [runs/cell_counts.rst](runs/cell_counts.rst)), clock
trees, routing, extraction, every layout and timing sign-off check, coverage, gate-level simulation, the project's
own scan, four-state and flat-timing scripts, and the final RTL drop. The open items are listed in
[signoff/pending](signoff/pending).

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
