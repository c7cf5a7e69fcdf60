F14: fourteenth pass, the bank through its hold stage and the top on the changed bridge RTL
=========================================================================================

This run takes the bank of run F13 from its first route through the ECO stage, the hold stage, the final
database and its views, and lays the top out again with the RTL of commit cda42f5 (the AHB slave and register
bridge, see run F13), first on views of the bank's first route and then, from its trim stage on, on the bank's
final views of this run. The readout is that of run F13, signed off there. The build folder is the one of run
F13, so no stage before the bank's ECO stage was run again. The flow is that of commit 09edc62, which adds the
top's trim stage (``12_trim``); the partitions' stage scripts and settings are those of run F13.

The bank
--------

The bank's ECO stage (``12_eco``, 8 threads) started from the first route of run F13, which had stopped with 10
violations at its pass limit. On the extracted first route it read setup -5.66 ps at SS and hold -4.15 ps at FF.
The clock ECO moved the drain's word gate up one buffer, took three padding buffers away, moved
``u_drain.blk_valid_reg`` to macro 6's gate and padded 10 groups with 13 buffers: the port registers went from
301.1 to 450.3 ps to 342.8 to 405.7 ps against a mean of 367.5 ps over every register (placement estimate for the
new wires). The repair added 2,320 cells (181 long-wire and slew buffers, 2,125 hold buffers at 25 ps of margin)
and resized 18, for +4.85 ps of setup and +25.01 ps of hold by its estimate. Every signal wire off the clock tree
was then routed again, clean after 10 passes (17,903, 1,756, 1,218, 65, 34, 30, 30, 1, 1, 0) in 85 minutes.

The stage's session ended with an error after its last command had written ``12_eco.odb``: the script file was
edited and restored in the checkout while the stage ran, and OpenROAD reads a script as it goes, so it read a
stray line after the end. The database is the one that the stage writes, and make took it. Later stages of this
run ran from a worktree of their own.

.. list-table:: ``acc_bank``, ECO and hold stages (``12_eco.log``, ``12_hold.log``, multi-corner estimate)
   :header-rows: 1

   * - Figure
     - Setup WNS at SS
     - Hold WNS at FF
   * - Extracted first route
     - -5.66 ps
     - -4.15 ps
   * - After the ECO stage's repair, first-route wires
     - +4.85 ps
     - +25.01 ps
   * - Extracted ECO route (every signal wire routed again)
     - +6.93 ps
     - +3.08 ps
   * - After the hold stage's repair (3 hold buffers, 5 cells resized, 17 cells' nets routed again)
     - +6.93 ps
     - +10.27 ps
   * - Final database, ``flow/final_timing.tcl``, func
     - +8.7 ps
     - +9.6 ps

The full reroute took 21.9 ps of hold from what the repair had left (87 ps on the bank in run F12, 27.7 ps on
the readout in run F13). The
hold stage's route took 5 passes (481, 282, 279, 1, 0) in 34 minutes. Shift mode reads +8,872 ps of setup and
+16.8 ps of hold at FF. The port registers' clock latency at SS (``port_clock_SS.txt``, no driver on
``core_clk``) is 288.9 to 353.8 ps, 307.4 ps on average.

The slew and capacitance report at SS lists 10 pins over 0.32 ns, worst 0.3825 ns at
``g_lane[0].u_lane.u_hold_gate.u_cell/ENA``. Each lies on a net that the ECO stage buffered as a long wire. The
hold stage's ``repair_design`` on the extracted ECO route found 12 slew misses and reported them repaired by
resizing 5 drivers, none left; the final extraction of the same wires reads them over the limit again. Both
stages read extracted parasitics alone, and ``repair_design`` then warns that it has no estimated parasitics and
uses wire load models (EST-0027). Run on the final database with its SPEF (SS and FF loaded), ``repair_design
-verbose`` reported 9 slew misses and 9 nets repaired with no cell resized or added, and the slew report after it
still listed the same 10 pins. So the ECO stages' slew repair does not see the routed wires; it needs
parasitics that the resizer estimates itself (global route's) before it runs. That is not yet changed.

The bank's whole ``signoff run`` (``-j 6``, 12 minutes, with ``--record``) gives SIGNOFF OPEN: 26 checks passed,
open on electrical alone, whose failing items are the slew pins above and are on the pending list; not applicable:
frozen, antenna, rebuilt, levels, goals, faults, record.

.. code-block:: text

   slack pass output_setup/func/SS 0.008677 ns (at least 0), u_drain.g_macro[2].data[41]_reg/QN to blk_data[169]
   slack pass hold/func/FF 0.00957 ns (at least 0), g_lane[11].u_lane.write_mantissa[18]_reg/QN to g_lane[11].u_lane.hold_mantissa[18]_reg/D
   clocks pass port_skew/func/SS/core_clk 0.059342 ns (at most 0.0625), g_lane[15].u_lane.add_larger[6]_reg/CLK at 0.4048, mean 0.3454; 0 of 1031 port registers over
   clocks pass slew/func/TT 22.368 ps (at most 60), g_lane[4].u_lane.hold_mantissa[4]_reg/CLK; 0 of 4667 pins over
   electrical fail slew/func/SS 10 pins over; worst g_lane[0].u_lane.u_hold_gate.u_cell/ENA 0.3825 ns (at most 0.32)
   ir pass drop/VDD 0.30043 % (at most 0.5); drop/VSS 0.29886 %
   power pass total 67.26 mW on the run test=workload, mode func, corner TT
   SIGNOFF OPEN acc_bank (not signed off): 26 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Slack, clocks, DRC (the deck on 36 of 175 windows), LVS, IR drop, power, coverage (100% of lines and branches),
mutants (29 of 30 and 20 of 20, the survivor of runs F4 to F9), gatesim (24 of 24) and the rest pass. This is
the first bank whose slack and clocks pass in a whole run. ``scripts/check_utilization.py`` reads 52.53% on the
final database (52.00% without taps) against the specification's 51% (50.5% in run F7). The ECO stage added
2,320 cells, 2,125 of them hold buffers kept at 25 ps of margin for its full reroute; how much of the growth each
part of the flow takes was not read.

The top
-------

The top ran in a worktree at commit 09edc62 with its own build folder. Stages up to the first route used the
bank's views of its first route: the routed database of run F13 (10 violations) extracted and written as LEF,
Liberty at each corner (one session a corner) and port clock latency (305.1 ps). The clock ECO of the bank's ECO
stage moved the port registers' mean by 3 ps, and the final views read 307.4 ps, so the spine's padding of the
tree stage stands within 2.3 ps. The final bank LEF blocks the bank's M1 to M6 up to 63.779 um where the first
route's LEF stopped at 63.275 um; a scan of the top's routed DEF found none of its 251,342 wire segments in that
strip.

.. list-table:: ``kingman_acc`` stages (6 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis to the tree stage
     - 4 minutes
     - 
   * - Global route and its repairs
     - 6.5 minutes
     - no overflow; setup -38.8 ps (TNS -2,677 ps), hold +9.4 ps by estimate
   * - First detailed route
     - 31 minutes
     - clean after 5 passes (8,126, 1,078, 663, 22, 0)
   * - Trim stage (``12_trim``)
     - 40 seconds
     - 201 delay cells off 274 setup misses; setup -46.96 to -29.49 ps (TNS -3,347 to -373 ps), hold -1.14 ps, by
       its own estimate on the extracted first route
   * - ECO stage
     - 39 minutes
     - 518 cells added (467 hold buffers), 72 resized; +0.09 ps and +10.04 ps estimated; route clean after 5
       passes (8,736, 1,058, 839, 12, 0)
   * - Hold stage
     - 23 minutes
     - extracted ECO route -9.42 ps (TNS -50.8 ps) and +0.89 ps; 1 hold buffer; route clean after 5 passes
   * - Final database, ``flow/final_timing.tcl``
     - 
     - func setup -5.1 ps at SS (TNS -5.5 ps, two ``mxu_row_data`` inputs), hold +8.4 ps at FF; shift passes;
       slew and capacitance report empty

Read again on the bank's final views, the same database gave setup -23.7 ps at SS on
``u_ingress.row_addr[1]_reg`` into bank 0's ``upd_valid``: the clock ECO and hold repair of the bank's ECO stage
had moved that input's setup time in the view. The top's trim, ECO, hold and final stages were therefore run
again from the same first route with the bank's final views in place:

.. list-table:: ``kingman_acc`` on the partitions' final views (6 threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Trim stage
     - 41 seconds
     - 201 delay cells off 274 setup misses; setup -56.15 ps at SS (TNS -3,400 to -425 ps), hold -1.14 ps
   * - ECO stage
     - 40 minutes
     - 518 cells added (467 hold buffers), 125 resized; -10.79 ps and +10.04 ps estimated; route clean after 5
       passes (8,667, 1,046, 748, 23, 0)
   * - Hold stage
     - 23 minutes
     - extracted ECO route -10.55 ps (TNS -60.2 ps) and +1.46 ps; 1 hold buffer, +8.63 ps estimated; route
       clean after 4 passes (180, 164, 164, 0)
   * - Final database, ``flow/final_timing.tcl``
     - 
     - func setup -8.3 ps at SS (TNS -16.2 ps), hold +8.7 ps at FF; shift setup +1,038.8 ps at SS and hold
       +9.5 ps at FF; slew and capacitance reports empty at SS and FF

The three setup misses of the final database are ``u_ingress.row_addr[1]_reg`` into bank 0's ``upd_valid``
(-8.3 ps, a decode of the row address that ends in a chain of four buffers along the ingress column) and
``mxu_row_data[368]`` and ``[377]`` into the ingress slice (-6.3 and -1.5 ps), which still pass three HB4 cells.
The ingress slice registers sit behind a clock branch of long wires, while the reference register that the port
budgets count from sits behind the delay buffers at the root of the top's tree: on the final database of the
top's trial of run F13 the ingress registers were clocked 69 ps before the reference at SS and 80 ps after it at
FF, where cells speed up and wires do not, so every ``mxu_row_data`` input needs tens of ps of hold at FF that cost two to three times
as much setup at SS. The trim stage takes off what the route no longer needs; the cause itself stays.
The ECO stage added 467 hold buffers after the trim stage had removed 201 delay cells; whether any of them sit
on the trimmed paths was not read.

The top's sign-off
------------------

The top's database held the bank abstract of the first route, and sign-off's macros check failed on it (10
differences from the LEF the layout was made with, all in the obstructions). ``eco/top_relink/relink.tcl`` read
the routed DEF again with the final LEF (``13_relinked.odb``), and the whole ``signoff run`` on it (``-D
stage=13_relinked``, ``-j 12``, 28 minutes, from a worktree of commit c9c0a1a with the partitions' final views
and GDS) gave SIGNOFF FAIL: 26 checks passed, failed: routing, open: slack and levels. The routing check found one
spacing violation on M4 (end of line and metal spacing) between ``u_bank2`` and ``net1728`` at (15.657, 150.348)
um: the wire runs 3 nm west of the bank's edge, beside the strip that the final LEF blocks, which the scan above
looked at only for overlap. The checks that bear on the change of commit cda42f5 (crossings, bench, coverage, mutants) and the rest read:

.. code-block:: text

   crossings pass (8 of 8 items)
   slack fail setup/func/SS -0.00833 ns (at least 0), u_ingress.row_addr[1]_reg/QN to u_bank0/upd_valid; 3 of 12295 endpoints miss, by 0.01622 ns in all
   slack pass hold/func/FF 0.00868 ns (at least 0), u_bridge_core.access_wdata[19]_reg/QN to u_bridge_core.response_rdata[23]_reg/SI
   clocks pass port_skew/func/SS/core_clk 0.029885 ns (at most 0.0625), u_ingress.row_last_reg/CLK at 0.6094, mean 0.5795; 0 of 2061 port registers over
   clocks pass slew/func/TT 55.171 ps (at most 60), u_sequencer.row_state[151]_reg/CLK; 0 of 4047 pins over
   electrical pass slew/func/SS 0 pins over; worst place1213/A 0.2483 ns (at most 0.32)
   ir pass drop/VDD 0.80357 % (at most 2); drop/VSS 1.5237 % (at most 2)
   power pass total 293 mW on the run test=workload, mode func, corner TT
   drc pass (the deck on 204 of the die's 1020 windows); lvs pass
   coverage pass lines 99.688 % (958 of 961), branches 99.706 % (339 of 340); not rtl/acc_ahb_slave.sv:101 to 103
   mutants pass 28 of 30 caught, 20 of 20 of control
   levels open: acc_bank's run says OPEN; acc_readout passes
   SIGNOFF FAIL kingman_acc (not signed off): 26 passed; failed: routing; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The lines that the bench does not reach, ``acc_ahb_slave.sv`` 101 to 103, are the slave's step from START to
ERROR when ``core_ready`` falls. The bench reached them on the RTL before commit cda42f5 (100% of lines in run
F6), when ``core_ready`` fell at once; it now falls two or three ``fabric_clk`` edges after the assertion, and no
test keeps the slave in START, waiting for the link to be idle, that long while the core reset is asserted.
They are within the coverage bar, and are listed as a weakness of the bench.

``eco/top_relink/reroute.tcl`` then took the wire off ``net1728``, gave every net guides again by global route
(the DEF carries none) and ran detailed route for two passes at 12 threads (9 minutes), with every other wire
kept. ``net1728`` was routed again, and the router's report lists 104 metal spacing violations, each between a
supply strap or a clock net with a non-default rule and another shape, none on ``net1728``; the router's first
try at 32 passes kept the same 104 from its second pass to its seventh and was stopped. The clean route of the
hold stage had none, so they came with the database read back from DEF; why was not read. Sign-off holds nets
with a non-default rule to the LEF's spacing. The GDS was merged again from the new DEF, and the whole
``signoff run`` was made once more on ``13_rerouted.odb``:

.. code-block:: text

   routing pass (6 of 6 items)
   slack fail setup/func/SS -0.00833 ns (at least 0), u_ingress.row_addr[1]_reg/QN to u_bank0/upd_valid; 3 of 12295 endpoints miss
   drc pass (3 of 3 items, 1571 s); lvs pass (7 of 7 items)
   levels open: acc_bank's run says OPEN; acc_readout passes
   SIGNOFF OPEN kingman_acc (not signed off): 27 passed; open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

The run took 26 minutes at ``-j 12`` (``-D stage=13_rerouted``, with ``--record``). The top is not signed off:
its three setup endpoints and the bank's slew (through the levels check) stay open.

What was not run
----------------

The top was not laid out from its floorplan on the final views, which is what make does on these inputs; its
stages to the first route used the bank's first-route views, and its database was read back from DEF and one net
routed again outside the flow (``eco/top_relink``). Not run: flat timing, the project's port clock skew script,
scan shift and ``make signoff`` from a clean checkout; the bank's slew was not repaired. The readout was not run
again; its sign-off is that of run F13. The test command (``.ci/run``) passed in a clean worktree at commit
09edc62 in 8.5 minutes (509 s), and at commit 8fe5505 in 471 s.
