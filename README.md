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

The latest layout run is the fourteenth pass (run F14, [runs/f14_fourteenth_pass.rst](runs/f14_fourteenth_pass.rst)),
with the flow of commit 09edc62; its figures are recorded at commits 2bef81a and 8fe5505. The top's database of that run was read back from its DEF and one net routed again by `eco/top_relink/relink.tcl` and `reroute.tcl`, run on a checkout of commit c9c0a1a (the scripts as committed in 8fe5505); they are outside the build and CI, and a rebuild with make does not need them.
The readout is signed off: its whole `signoff run` of run F13, on a rebuild from synthesis, gives SIGNOFF PASS
(28 checks passed, six not applicable; setup +5.5 ps at SS, hold +10.3 ps at FF,
[runs/f13_thirteenth_pass.rst](runs/f13_thirteenth_pass.rst)). The bank went through its ECO stage, the new hold
stage and its final database in run F14, and its whole `signoff run` gives SIGNOFF OPEN: 26 checks pass, among
them slack (setup +8.7 ps at SS, hold +9.6 ps at FF) and clocks (port-register skew 59.3 ps, clock-pin slew 22.4
ps), and the one open check is electrical, 10 pins over the slew limit at SS (worst 0.3825 ns against 0.32) on
nets that its ECO stage buffered as long wires. The bank's utilization is 52.5% routed against 51% (`scripts/check_utilization.py`, taps counted). The top's RTL
changed after freeze at commit cda42f5 (see RTL freeze below), and in run F14 the top was laid out again on it,
its trim, ECO, hold and final stages on the partitions' final views (bank F14, readout F13): routed clean, setup
-8.3 ps at SS on three paths, hold +8.7 ps at FF, slew report empty. Its whole `signoff run` on that layout, read again with the final bank LEF and with one net routed again (`eco/top_relink`), gives SIGNOFF OPEN: 27 checks pass (routing, DRC, LVS, crossings, clocks, electrical, IR, power among them) and the open ones are slack and levels, both on the pending list. Neither the bank nor
the top is signed off. Figures marked F12 or earlier come from those runs' records in [runs/](runs/README.rst).

![Top level, routed in run F14: ingress column on the west, four banks, readout on the east, control strip in the south](runs/kingman_acc_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput (`bench_accum_per_cycle`) | 64 a cycle | 64.0 | `signoff run`, bench, run F4 |
| Workload throughput with drains | bound 56.7 for the tile mix | 57.96 | `test=workload`, run F4 |
| Testbench runs | all pass | 16 of 16 items pass (12 tests) on the top's RTL of commit cda42f5; the bank's gate-level runs 24 of 24 (F14), the readout's 24 of 24 (F13); the final design's bench passes with the same 12 runs (F13) | `signoff run`, bench and gatesim, runs F13 and F14 |
| Coverage | 90% of lines and branches | bank 100% / 100% (200 lines, 54 branches, F14), readout 100% / 100% (F13), top 99.7% / 99.7% (958 of 961 lines, 339 of 340 branches; the AHB slave's step from START to ERROR on a core reset is not reached since commit cda42f5, F14) | `signoff run`, coverage, runs F13 and F14 |
| Mutants | 85% of all, 70% of control | bank 29 of 30, 20 of 20 (F14); readout 30 of 30, 17 of 20 (F13); top 28 of 30, 20 of 20 (F14) | `signoff run`, mutants, runs F13 and F14, the same at both levels with the bench of commit 4643cac; survivors in tb/README.rst and signoff/pending |
| Placed WNS at SS, ideal clocks | no worse than -62 ps | bank +150.6, readout +86.9 (F1), top +12.6 ps (F3) | runs F1, F3 |
| Global-route overflow | none | bank 0 (F13), readout 0 (F13), top 0 (F14) | runs F13 and F14 |
| Detailed route | no violation | bank 0 after its ECO and hold stages (F14; its first route stopped at 10, F13); readout 0 after its ECO and hold stages (F13); top 0 after its ECO and hold stages (F14), then one M4 spacing violation against the bank's final abstract, which `eco/top_relink/reroute.tcl` routed again; sign-off's routing check passes on the result | runs F13 and F14 |
| Routed setup / hold WNS, func, SS / FF | not negative | bank +8.7 / +9.6 ps (F14); readout +5.5 / +10.3 ps (F13); top -8.3 / +8.7 ps on the partitions' final views (F14, three setup endpoints) | `signoff run` and `flow/final_timing.tcl`, runs F13 and F14 |
| Loop-stage slack, bank, routed | 187 ps each | 73.1, 182.7, 202.9 ps with the ECO (F7); 20.0, 145.6, 198.0 ps (F9) | runs F7 and F9 |
| Clocks | port skew and clock-pin slew limits | bank port skew 59.3 ps and clock-pin slew at TT 22.4 ps (F14); readout 53.3 ps and 30.4 ps (F13); top core_clk 29.9 ps, fabric_clk 6.1 ps, slew 55.2 ps (F14); limits 62.5 (top fabric_clk 100) and 60 ps | `signoff run`, clocks, runs F13 and F14 |
| Utilization, bank / readout | 51% / 54% | 52.5% routed (F14; 50.5% in F7) / 48.5% routed (F13) | `scripts/check_utilization.py`, runs F13 and F14 |
| Flat timing, func setup / hold | not negative | setup -12.3 ps at SS (TNS -26.3 ps); hold +8.1, +5.6 and -13.5 ps at SS, TT and FF; shift hold -6.7 ps at FF | `scripts/flat_timing.tcl`, run F8 (top F8, bank F7, readout F6) |
| Port clock skew, flat | 30 ps within each group and between the groups at a boundary | banks 69.4 ps, readout 92.4 ps (their F7 and F6 trees), top core_clk 25.1 ps, fabric_clk 5.4 ps at SS; the top within 4.8 to 23.9 ps of each partition, bank 2 32.6 ps from the readout | `scripts/port_clock_skew.tcl`, run F8 |
| Channels between partitions | at most 12 um | 6.59 um widest | `scripts/check_channels.py`, routed top, run F8 |
| SLVT share, bank / readout / top | at most 32% | 4.6% (F7) / 0.0% (F6) / 0.6% (F8) | `scripts/vt_share.py` on the final databases |
| Scan chains | shift through every chain | bank 4 of 4 and readout 4 of 4 on their routed netlists, and all 24 chains through the top's ports with the partitions linked in | `scripts/scan_shift`, run F8 (top F8, bank F7, readout F6) |
| Cells placed, whole block | about 116,000 | 180,727 (W = 28) | [runs/cell_counts.rst](runs/cell_counts.rst) |
| Final design, bank | in the base outline and pins, 55% | 49.3% placed in the frozen outline (base 46.3%; the base gained 4.1 points to its route), loop stages 204.6 / 213.7 / 219.4 ps placed, outline and pins unchanged | run F7 |
| Power on the workload | no target (1.2 mW a macro for IR) | readout 13.4 mW (F13), bank 67.3 mW (F14); top 293 mW in all with the partitions counted from their own runs, 10.5 mW of it in the top's own cells (F14) | `signoff run`, power, runs F13 and F14 |
| IR drop | 0.5% a partition, 2.0% at the top | readout 0.33% / 0.30% (F13); bank 0.30% VDD / 0.30% VSS (F14); top 0.80% VDD / 1.52% VSS with the partitions' own power (F14) | `signoff run`, ir, runs F13 and F14 |
| DRC / LVS | no class beyond a stock block's / clean | bank passes both (F14, the deck on 36 of 175 windows), readout passes both (F13, 40 of 196 windows); top passes both (F14, 204 of 1,020 windows) | `signoff run`, runs F13 and F14 |
| Sign-off | SIGNOFF PASS | readout SIGNOFF PASS, 28 checks passed in its whole run (F13); bank SIGNOFF OPEN, 26 passed, open on electrical (slew) alone (F14); top SIGNOFF OPEN, 27 passed, open on slack (three setup endpoints) and levels (F14) | `signoff run`, runs F13 and F14 |

Closed: the readout partition, signed off by a whole `signoff run` (SIGNOFF PASS, run F13); the specification,
with the final design's stochastic rounding; the Murphi models; the reference model; the RTL of every level at
full size, frozen, with one change after freeze for the reset faults of the AHB slave and register bridge
(commit cda42f5); the testbench and the mutant bars at every level; the final design's RTL and testbench
patches in `eco/`, and its placement inside the frozen bank outline and pins; every stage of the flow from
netlist to GDS; DRC, LVS and IR drop of every level (runs F13 and F14); the bank's and the top's slack at every
corner but the three setup endpoints below, and the clocks of every level (runs F13 and F14); the top's electrical check,
crossings, macros and power (run F14); scan shift through every chain on the routed netlists of run F8.

Open, each with its figure and cause in [signoff/pending](signoff/pending): the bank's slew, 10 pins over 0.32 ns
at SS on long-wire nets, because the ECO and hold stages run `repair_design` on extracted parasitics alone, where
it repairs nothing (run F14); the bank's utilization, 52.5% against 51%; the top's setup, -8.3 ps at SS on
`u_ingress.row_addr[1]` into bank 0's `upd_valid` and -6.3 and -1.5 ps on two `mxu_row_data` inputs that still
pass three hold cells (run F14); the top's levels check, which needs the bank to pass; the top's layout up to its
first route was made on views of the bank's first route, and its database was read again from its DEF with the
final bank LEF (`eco/top_relink`), so a rebuild with make lays it out again on the final views; flat timing and
the partitions' port clock skew flat, last run on the routed views of run F8; the cell count, 56% over the
estimate; the readout's utilization (48.5% against 54%, widened so that it routes). Weaknesses found: the bench
no longer reaches the AHB slave's step from START to ERROR on a core reset (3 lines, 1 branch); the ingress
slice registers' clock branch is mostly wire and the port budgets' reference register's mostly cells, so every
`mxu_row_data` input needs hold cells at FF that cost setup at SS. The IR check counts each SRAM at its Liberty's
power (4.3 to 4.4 mW on the workload) plus the 1.2 mW that the limits add, where the specification takes 1.2 mW a
macro. `make signoff` has never run from a clean checkout to its end, and at the stage times below it would take
longer than one working session.

## RTL freeze

RTL freeze is declared at commit 7cf1aba: the RTL, the macro models and the testbench of that commit are frozen.
From then on an RTL change needs a reason from a report, a review or a failing test. There has been one: commit
cda42f5 changes the top's AHB slave (`acc_ahb_slave`) and the fabric half of the register bridge
(`acc_bridge_fabric`), for three faults in how the asynchronous assertion of `core_rst_n` and `fabric_rst_n`
reaches them. A core reset during an access could leave the bridge's request high for good, so that every later
AHB access hung; a fabric reset just before the edge that launches an access could make the core perform the
previous access again; and `ahb_hreadyout` and `ahb_hresp` were not idle until the first `fabric_clk` edge of a
fabric reset. The commit message gives the causes, `tests/bridge_reset` (a gate-level simulation in which one
cone of the bridge is 40 ps slower) fails on the RTL before it and passes after, and
[runs/f13_thirteenth_pass.rst](runs/f13_thirteenth_pass.rst) records the checks. The partitions' RTL is
unchanged since the freeze; the last earlier change under `rtl/` is to our simulation model of the bank's
register-file macro, which returns the stored word inverted when a row is read and written on one edge.

The outlines follow from the routed area of run F5 (cells, taps and macros inside each core), as
[doc/plan.rst](doc/plan.rst) derives. The readout is wider than 54% would make it, because at 54% its gather did
not route ([run R1](runs/r1_readout_congestion.rst)).

| Level | Routed area, F5 (um2) | Core (um) | Die (um) | Utilization it gives |
|---|---|---|---|---|
| `acc_bank` | 7,427 | 239.76 x 62.10 | 241.92 x 64.26 | 49.9% in the base, about 53% with the final design (limits 51% and 55%) |
| `acc_readout` | 7,356 | 58.05 x 274.32 | 60.21 x 276.48 | 46.2% (specification 54%) |
| `kingman_acc` | around the partitions, plain channels at most 6.59 um, and a port strip of 4.32 um east of the readout (floorplan of run F9) | 326.43 x 290.52 | 330.75 x 294.84 | near-square (1.12 : 1) |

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
| `make gds` | every level through clock tree, routing, ECO, hold and final stages to GDS, partitions first (the top also trims unneeded hold cells before its ECO stage, `flow/12_trim.tcl`) |
| `make final-timing` | routed timing of every level in each mode at SS and FF |
| `make signoff` | `make gds`, then `signoff run` on every level, partitions first, then the project's own checks |
| `make four-state` | Icarus four-state check that no control output is unknown after reset |
| `make bridge-reset` | resets 10 to 30 ps before a `fabric_clk` edge during a register access, on the bridge's gate netlist with one cone 40 ps late (`tests/bridge_reset`) |
| `make signoff-scripts` | scan shift through every chain, flat timing, utilization, channels and port clock skew |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level under `build/handoff` |
| `make power-sources` | the top's bump feed points, written to `signoff/kingman_acc.power.toml` |
| `make final-rtl final-synth final-bench final-place final-compare` | the final design: patched copy, synthesis, testbench, placement in the base outline, outline and pin comparison |

`make signoff` has not yet run from a clean checkout to its end, so its total time is not known. In run F6, on
15 cores shared by up to three levels: floorplan to the tree stage took about 10 minutes a partition, the
global-route stage with its repairs 44 minutes at the bank and 20 at the readout, detailed route 103 minutes for
the bank at 10 threads and 123 for the readout at 5. In run F7 the bank's ECO stage took 118 minutes at 8 threads
(its route of the whole bank 110), the top took 4 minutes for its tree, 24 for global route and 64 for detailed
route at 6 and 7 threads, and `signoff run` without the function checks took 16 minutes on the bank (`-j 7`), 55
on the readout (`-j 2`, beside other runs) and on the top 19 minutes (`-j 6`) for all but power, IR drop, DRC and LVS, then 35 minutes for power, IR
drop and LVS at `-j 8`, whose DRC was stopped unfinished after 149 of 198 deck windows when the session closed. In
run F8 the top took 6 minutes for its tree, 21 for global route, 71 for detailed route and 75 for its ECO stage
(which routes the whole top again) at 8 threads, and its `signoff run` without the function checks 77 minutes at
`-j 8`, most of it DRC (198 deck windows) after LVS (38 minutes). In run F9 detailed route took 113 minutes for
the bank at 8 threads and 109 for the readout at 7, their ECO stages (each routing the whole partition again)
about two and three hours, and `signoff run` without the function checks 12 minutes on the bank and 19 on the
readout at `-j 8`. In run F10 the readout's ECO stage took about 3 hours 10 minutes at 5 threads, its detailed route of everything off the clock tree 3 hours 2 minutes of it, and its `signoff run` without the function checks 23 minutes at `-j 5`; the top's trial took 116 minutes for detailed route at 4 threads. In run F11 the readout's ECO stage took 3 hours 40 minutes at 5 threads (detailed route 3 hours 32 minutes in 17 passes), its `signoff run` without the function checks 21 minutes at `-j 5` and its whole `signoff run` 26 minutes at `-j 6`, and the bank's rebuild took 14 minutes from floorplan through the tree stage and 60 minutes for the global route stage at 8 threads. In run F12 the bank's global route stage took 17 minutes at 8 threads and its detailed route 2 hours 59 minutes at 9 (13 passes), and the top's trial took 8 minutes from floorplan through the tree stage and 21 minutes for global route at 4 threads, then 87 minutes for detailed route and 110 minutes for its ECO stage at 5. In run F13 the readout took 67 minutes for detailed route, 77 for its ECO stage and 30 for its hold stage at 6 threads, its whole `signoff run` 12 minutes at `-j 6`, and the bank's first detailed route 3 hours 59 minutes at 6 threads (stopped at its 32-pass limit). In run F14 the bank's ECO stage took about 90 minutes at 8 threads (its route 85), its hold stage 34 minutes, its final stage, views and routed timing 4 minutes, and its whole `signoff run` 12 minutes at `-j 6`; the top took 4 minutes from synthesis through the tree stage, 6.5 for global route, 31 for detailed route, under a minute for its trim stage, 40 for its ECO stage and 23 for its hold stage at 6 threads, and its whole `signoff run` 28 minutes at `-j 12`. The test command (`.ci/run`) passed in a clean worktree at commit 09edc62 in 8.5 minutes (509 s), beside the bank's hold stage, at commit 8fe5505 in 471 s, and at commit 4643cac in 606 s.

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
