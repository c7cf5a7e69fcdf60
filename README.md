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

The latest layout run is the twelfth pass (run F12, [runs/f12_twelfth_pass.rst](runs/f12_twelfth_pass.rst)),
with the flow of commits 4cc914d to 70d7664. The rebuilt bank now routes globally without overflow, because it
keeps no M6 tracks free over its macros, and its detailed route ended clean. Its ECO stage, with a clock ECO
that also moves a late clock gate off a shared buffer, routed clean, but its final database misses hold by
62.0 ps at FF by our own timing script (setup +80.8 ps at SS), and it has no views or sign-off yet, so the bank's
sign-off figures are still those of run F9 ([runs/f9_ninth_pass.rst](runs/f9_ninth_pass.rst)). The readout is
signed off: its whole `signoff run` of run F11 gives SIGNOFF PASS (28 checks passed, six not applicable), with
setup +10.4 ps at SS and hold +4.5 ps at FF ([runs/f11_eleventh_pass.rst](runs/f11_eleventh_pass.rst)). The top
ran as a trial on the bank's views of run F9 and the readout's of run F11, routed clean through its ECO stage
(setup -27.2 ps at SS, hold +7.6 ps at FF, not signed off). The top's sign-off figures are those of run F8
([runs/f8_eighth_pass.rst](runs/f8_eighth_pass.rst), on the bank of run F7 and the readout of run F6). The bank
and the top are not signed off. Figures marked F7 or earlier come from those runs
([runs/f7_seventh_pass.rst](runs/f7_seventh_pass.rst), [runs/f6_sixth_pass.rst](runs/f6_sixth_pass.rst),
[runs/f5_fifth_pass.rst](runs/f5_fifth_pass.rst), [runs/f3_third_pass.rst](runs/f3_third_pass.rst)).

![Top level, routed in run F8: ingress column on the west, four banks, readout on the east, control strip in the south](runs/kingman_acc_routed.png)

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput (`bench_accum_per_cycle`) | 64 a cycle | 64.0 | `signoff run`, bench, run F4 |
| Workload throughput with drains | bound 56.7 for the tile mix | 57.96 | `test=workload`, run F4 |
| Testbench runs | all pass | 16 of 16 items pass (12 tests) on the RTL; the final design's bench passes with the same 12 runs; on the readout's synthesized and final netlists 24 of 24 gate-level items pass (F11) | `signoff run`, bench and gatesim, runs F4 to F6 and F11 |
| Coverage | 90% of lines and branches | bank 100% / 100% (200 lines, 54 branches), top 100% / 100% (961 lines, 340 branches; 6 points excluded with reasons), readout 100% / 100% (355 lines, 110 branches; 2 points excluded, F11) | `signoff run`, coverage, runs F3, F6 and F11 |
| Mutants | 85% of all, 70% of control | bank 29 of 30, 20 of 20; readout 30 of 30, 17 of 20 (F11); top 28 of 30, 20 of 20 | `signoff run`, mutants, runs F4, F6 and F11; survivors in tb/README.rst and signoff/pending |
| Placed WNS at SS, ideal clocks | no worse than -62 ps | bank +150.6, readout +86.9 (F1), top +12.6 ps (F3) | runs F1, F3 |
| Global-route overflow | none | bank 0 in its rebuild (F12; 72 in F11), readout 111 (F6), top 0 (F8, and the F12 trial) | runs F6, F8, F11 and F12 |
| Detailed route | no violation | bank 0 after its ECO (F7, F9), its ECO stages on the F9 route stopped unconverged (F10, F11, 729 left), and 0 on its rebuild's first route (F12); readout 0 after its ECO (F10, F11; 690 left in F9); top 0 after its ECO (F8, and the F12 trial), and 0 with the port strip before its ECO (F10 trial) | runs F6 to F12 |
| Routed setup / hold WNS, func, SS / FF | not negative | bank +68.9 / -7.1 ps (F7) and -50.1 / -13.1 ps (F9), with the ECO; readout +2.1 / +10.4 ps (F6), +9.0 / -5.3 ps (F10) and +10.4 / +4.5 ps (F11); top -23.7 / +7.1 ps on the partitions' views of F7 and F6, with its ECO (F8), and -27.2 / +7.6 ps in the F12 trial on the bank's F9 and the readout's F11 views | `flow/final_timing.tcl`, runs F6 to F12 |
| Loop-stage slack, bank, routed | 187 ps each | 73.1, 182.7, 202.9 ps with the ECO (F7); 20.0, 145.6, 198.0 ps (F9) | runs F7 and F9 |
| Clocks | port skew and clock-pin slew limits | bank port skew 123.6 ps and clock-pin slew at TT 74.6 ps (F9; 100.1 and 125.1 ps in F7); readout 56.7 ps and 22.3 ps, both pass (F11; 56.0 and 22.1 ps in F10, 91.7 and 36.2 ps in F9); top passes (F8); limits 62.5 and 60 ps | `signoff run`, clocks, runs F8 to F11 |
| Utilization, bank / readout | 51% / 54% | 50.5% routed (F7) / 48.3% routed (F11; 46.5% in F6) | `scripts/check_utilization.py`, runs F7 and F11 |
| Flat timing, func setup / hold | not negative | setup -12.3 ps at SS (TNS -26.3 ps); hold +8.1, +5.6 and -13.5 ps at SS, TT and FF; shift hold -6.7 ps at FF | `scripts/flat_timing.tcl`, run F8 (top F8, bank F7, readout F6) |
| Port clock skew, flat | 30 ps within each group and between the groups at a boundary | banks 69.4 ps, readout 92.4 ps (their F7 and F6 trees), top core_clk 25.1 ps, fabric_clk 5.4 ps at SS; the top within 4.8 to 23.9 ps of each partition, bank 2 32.6 ps from the readout | `scripts/port_clock_skew.tcl`, run F8 |
| Channels between partitions | at most 12 um | 6.59 um widest | `scripts/check_channels.py`, routed top, run F8 |
| SLVT share, bank / readout / top | at most 32% | 4.6% (F7) / 0.0% (F6) / 0.6% (F8) | `scripts/vt_share.py` on the final databases |
| Scan chains | shift through every chain | bank 4 of 4 and readout 4 of 4 on their routed netlists, and all 24 chains through the top's ports with the partitions linked in | `scripts/scan_shift`, run F8 (top F8, bank F7, readout F6) |
| Cells placed, whole block | about 116,000 | 180,727 (W = 28) | [runs/cell_counts.rst](runs/cell_counts.rst) |
| Final design, bank | in the base outline and pins, 55% | 49.3% placed in the frozen outline (base 46.3%; the base gained 4.1 points to its route), loop stages 204.6 / 213.7 / 219.4 ps placed, outline and pins unchanged | run F7 |
| Power on the workload | no target (1.2 mW a macro for IR) | readout 13.3 mW (F11), bank 66.6 mW (F9); top 288.8 mW in all with the partitions counted from their own runs, 10.2 mW of it in the top's own cells (F8) | `signoff run`, power, runs F8, F9 and F11 |
| IR drop | 0.5% a partition, 2.0% at the top | readout 0.37% (F11); bank 0.31% VDD / 0.30% VSS (F9; 0.50% / 0.58% in F7); top 0.82% VDD / 1.48% VSS with the partitions' own power (F8) | `signoff run`, ir, runs F8, F9 and F11 |
| DRC / LVS | no class beyond a stock block's / clean | bank passes both (F9, the deck on 36 sampled windows), readout passes both (F11, the deck on 40 of 196 windows); top passes both (F8, the deck on 198 of 990 windows) | `signoff run`, runs F8, F9 and F11 |
| Sign-off | SIGNOFF PASS | bank SIGNOFF FAIL, 17 checks passed, failed only on the IR drop's pending row of run F7 (now removed), open on slack, clocks and electrical (F9); readout SIGNOFF PASS, 28 checks passed in its whole run (F11); top SIGNOFF FAIL, 15 passed, open on slack, electrical and levels (F8); the bank's and the top's runs without design, bench, coverage, mutants, gatesim and rtl | `signoff run`, runs F8, F9 and F11 |

Closed: the readout partition, signed off by a whole `signoff run` (SIGNOFF PASS, run F11); the specification,
with the final design's stochastic rounding; the Murphi models; the reference model; the RTL of every level at
full size, now frozen; the testbench, its coverage and the mutant bars at every level; the final design's RTL and
testbench patches in `eco/`, and its placement inside the frozen bank outline and pins; every stage of the flow
from netlist to GDS; DRC and LVS of every level; the IR drop of every level; the top's clocks, macros and hold,
and its port clock skew flat; scan shift through every chain of every level on the routed netlists; the
partitions' utilization and the channels at the top.

Open, each with its figure and cause in [signoff/pending](signoff/pending): the bank's clocks, setup, hold and
slew as of run F9 (port-register skew 123.6 ps, -50.1 ps on an output, -13.1 ps at FF, 60 pins over the slew
limit), whose ECO stage on its first route did not converge in runs F10 and F11, and whose rebuild with its
long wires buffered at placement is routed through its ECO stage with hold -62.0 ps at FF (F12); the top's setup on `fab_ready` (-23.7 ps), slew on `scan_mode`'s net across
the die and the ports wired straight to the readout's pins (F8), for which the port strip and the new repair of
`scan_mode` have so far run only in a trial on the partitions' views of run F9, routed clean through its ECO
(setup -5.2 ps on `fab_ready`, not signed off), and the changes that this trial asked for (the readout clocked
20 ps later, the core reset synchronizer beside its pin) left `fab_ready` at -13.7 ps, the synchronizer's path
to `fab_valid` at -10.2 ps and bank 0's update inputs at -27.2 ps in the trial of run F12; flat timing (setup -12.3 ps, hold
-13.5 ps); the partitions' port clock skew, flat; the cell count, 56% over the estimate; the readout's
utilization (48.3% against 54%, widened so that it routes). The IR check counts each SRAM at its Liberty's power
(4.3 to 4.4 mW on the workload) plus the 1.2 mW that the limits add, where the specification takes 1.2 mW a
macro. `make signoff` has never run from a clean checkout to its end, and at the stage times below it would take
longer than one working session.

## RTL freeze

RTL freeze is declared at commit 7cf1aba: the RTL, the macro models and the testbench of that commit are frozen. Runs F5 to F7 asked for no change to the design's RTL. The last change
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
readout at `-j 8`. In run F10 the readout's ECO stage took about 3 hours 10 minutes at 5 threads, its detailed route of everything off the clock tree 3 hours 2 minutes of it, and its `signoff run` without the function checks 23 minutes at `-j 5`; the top's trial took 116 minutes for detailed route at 4 threads. In run F11 the readout's ECO stage took 3 hours 40 minutes at 5 threads (detailed route 3 hours 32 minutes in 17 passes), its `signoff run` without the function checks 21 minutes at `-j 5` and its whole `signoff run` 26 minutes at `-j 6`, and the bank's rebuild took 14 minutes from floorplan through the tree stage and 60 minutes for the global route stage at 8 threads. In run F12 the bank's global route stage took 17 minutes at 8 threads and its detailed route 2 hours 59 minutes at 9 (13 passes), and the top's trial took 8 minutes from floorplan through the tree stage and 21 minutes for global route at 4 threads, then 87 minutes for detailed route and 110 minutes for its ECO stage at 5. The test command (`.ci/run`) passed in a clean worktree at commit 22619bb in 20 minutes, beside the bank's ECO stage (16 minutes at f10b5bb beside the bank's global route).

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
