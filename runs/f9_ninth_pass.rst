F9: ninth pass, the partitions routed on the new clock-tree rules
==================================================================

Run F8 took the partitions' new clock-tree rules (leaf buffers at their flops' centre, far flops beyond 12 um on
a buffer of their own, clock cells 3 um clear of the macros' halos, early clock gates padded after global route)
to global route. This run routes both partitions from those global routes, with the flow of commit a674c49,
and signs them off. The bank routed at 8 threads and the readout at 7, side by side. The top was not run again;
its floorplan gained a port strip (below), which was taken through the power grid only.

Detailed route
--------------

Both routes ended clean. The guides of both global routes left more pins outside them than run F6's had (run F8),
and the router took that without a warning.

.. list-table:: Detailed route (``flow/12_route.tcl``)
   :header-rows: 1

   * - Level
     - Threads
     - Time
     - Violations by pass
     - Wire
   * - ``acc_bank``
     - 8
     - 113 min
     - 17,440, 2,537, 1,793, 27, 6, 0
     - 434,579 um
   * - ``acc_readout``
     - 7
     - 109 min
     - 12,259, 1,929, 1,309, 101, 38, 31, 31, 1 (six passes), 0
     - 430,252 um

The clocks once routed
----------------------

Before the ECO stage, a probe read the clock pins of both routed databases on the ECO stage's own extraction
(the same method as ``flow/port_clock.tcl``, with the mean of early and late arrival):

.. list-table:: Routed clocks before the ECO (probe, extracted)
   :header-rows: 1

   * - Level
     - Clock-pin slew at TT, worst (pins over 60 ps)
     - Port registers at SS, earliest to latest (over 62.5 ps from the mean)
   * - ``acc_bank`` (F7)
     - 125.1 ps (16)
     - 100.1 ps from the mean (35)
   * - ``acc_bank`` (F9)
     - 101.1 ps (7)
     - 272.7 to 468.6 ps, mean 383.0 (10)
   * - ``acc_readout`` (F6)
     - 90.8 ps (10)
     - 84.2 ps from the mean (7)
   * - ``acc_readout`` (F9)
     - 62.0 ps (1)
     - 338.9 to 439.1 ps, mean 368.9 (2)

The readout's tree came close: one clock gate's pin over the slew limit by 2 ps, and two free-running registers
(``bank_ready_q``) 70 ps after the mean. In the bank three faults remained, each traced to a rule of run F8:

* Seven of the bank's clock pins over the limit are clock gates' pins. A delay buffer of the tree drove six
  lanes' gates 27 um either side of it (``delaybuf_9_core_clk``, 101 ps), and the rules moved and split only
  nets that end on flops.
* A leaf buffer stood 18 um from its gates, on the far side of an SRAM: the clearance step pushed each clock
  cell to the side of the macro's middle that it stood on, not to the side of its loads.
* The free-running leaf that holds ``u_drain.blk_valid_reg`` was centred on its flops near x = 65 um, while
  the tree's own repair (``-repair_clock_nets``) had hung that flop, at x = 229 um, behind a buffer of its
  own. The centring did not see that buffer as a load, and the flop came 85 ps after the mean. The other
  free-running port registers, the bank's valid flops on the tree's upper levels, came 50 to 110 ps before it.
  No clock gate carries them, so the padding had left them alone.

The tree stage now centres every buffer that ends the tree, gate drivers included, on all of its loads, and
splits off far loads of any kind; the clearance step moves a cell to the side of its loads; and the padding
after global route also pads early free-running port registers, a leaf's together, and pads every tree to
within 40 ps of the latest port register (``clock_balance_spread``, bank only so far). The tree stage with these
rules ran on copies of both partitions' placed databases: it centred 606 buffers and split 105 far-load buffers
in the bank (551 and 49 before), and 476 and 68 in the readout, and legalized. The bank's copy went on to
global route at 7 threads. There the drain word gate's 42 registers came at 514.6 ps on average (375.4 ps in
run F8), with leaves along the macro row split into far-load buffers, and ``blk_valid_reg`` still at 538 ps, so
the padding took the word gate's tree as its target and asked for 158 buffers in four rounds, against 54 in
run F8. The trial was stopped there, before repair. These rules therefore need another look before a
partition is built on them.

The ECO stage
-------------

.. list-table:: The ECO stage (``flow/12_eco.tcl``, on its own extraction, SS and FF)
   :header-rows: 1

   * - Level
     - Before: setup / hold WNS
     - Repair
     - After (on the old wires)
     - Route
   * - ``acc_bank``
     - -35.7 / -18.1 ps
     - 88 buffers and 29 sizes for 136 slew misses; 213 cells added and 130 resized in all
     - +1.8 / +10.0 ps
     - every wire again (``eco_reroute_all``): 17,762, 2,343, 1,742, 40, 0
   * - ``acc_readout``
     - -23.1 / -3.2 ps
     - 198 buffers and 34 sizes for 237 slew misses; 228 cells added and 37 resized in all
     - +1.9 / +10.2 ps
     - around the old wires (10,373, 690) until DRT-1231 in the third pass, then every wire again: 13,612, 2,642, 1,974, 771, and from the eighth pass on 690 to 699 until the pass limit (32)

Routed, the bank missed setup by 50.1 ps at SS (TNS -52.0 ps), on a drain register of macro 2 to
``blk_data[169]``. The padding put three buffers in front of that macro's drain gate at global route, and once
routed its registers came at 463 ps against the port budget's 372 ps, so the 400 ps that the register has
to its pin shrank by 91 ps. The last wire of the path took 114 ps. Hold read +7.4 ps at SS and -13.1 ps at FF
(TNS -16.6 ps); loop stage 1 kept only 20.0 ps of its 187 ps. Slew was over the limit on many pins, up to
595 ps, on nets that run 90 um along the macro row (``net2631`` from x = 68 to 157 um): the ECO had resized
their drivers on the first route's wires, and the second route put them on other layers. The bank now buffers
wires over 60 um at placement (``max_wire_length``), from its next run.

The readout's ECO route did not converge: 690 violations are left (273 end-of-line keep-outs, 233 metal
spacings, 90 shorts), 315 of them within 5 um of its west edge, where the ``blk0_`` to ``blk3_`` pins and their
input buffers stand and where the ECO put many of its 198 slew buffers. Its first route, without the ECO, was
clean. On this database the readout missed setup by 39.0 ps at SS (TNS -246.4 ps, ``bank_ready_q[0]_reg`` to
``gather_q[70]_reg``) and held +7.8 ps at FF; its port registers' clock latency is 339.2 ps on average, from
306.8 to 415.0 ps (``flow/port_clock.tcl``).

.. list-table:: Routed timing (``flow/final_timing.tcl``, func mode, extracted)
   :header-rows: 1

   * - Level
     - Setup WNS / TNS at SS
     - Hold WNS at FF
     - Loop stages at SS (target 187 ps)
   * - ``acc_bank`` F7
     - +68.9 ps
     - -7.1 ps
     - 73.1 / 182.7 / 202.9 ps
   * - ``acc_bank`` F9
     - -50.1 / -52.0 ps
     - -13.1 ps (TNS -16.6 ps)
     - 20.0 / 145.6 / 198.0 ps
   * - ``acc_readout`` F6
     - +2.1 ps
     - +10.4 ps
     -
   * - ``acc_readout`` F9
     - -39.0 / -246.4 ps
     - +7.8 ps
     -

Sign-off
--------

``signoff run`` ran on both partitions with every check but the function checks (design, bench, coverage,
mutants, gatesim, rtl), at ``-j 8``, into the default folders that the top reads: the bank in 12 minutes, the
readout in 19.

.. list-table:: Sign-off of the partitions, run F9
   :header-rows: 1

   * - Check
     - ``acc_bank``
     - ``acc_readout``
   * - IR drop (limit 0.5%)
     - pass, 0.31% VDD and 0.30% VSS (F7: 0.50% and 0.58%); the row of run F7 is removed
     - pass, 0.37% VDD and 0.31% VSS
   * - clocks
     - open: port-register skew 123.6 ps at SS on 187 of 1,031 registers (``blk_valid_reg`` at 469 ps, mean
       346 ps); clock-pin slew at TT 74.6 ps on 2 pins
     - open: port-register skew 91.7 ps at SS on 25 of 1,384 (``bank_ready_q[0]_reg`` at 447 ps, mean 356 ps);
       clock-pin slew passes at 36.2 ps (F6: 90.8 ps)
   * - slack
     - open: setup -50.1 ps at SS (output to ``blk_data[169]``), hold -13.1 ps at FF
     - fail (no pending row): setup -39.0 ps at SS, 16 endpoints; hold +7.8 ps
   * - electrical
     - open: slew on 60 pins at SS, worst 0.5955 ns
     - pass; the row of runs F6 and F7 is removed
   * - routing, DRC (sampled windows), LVS
     - pass
     - pass, although the router's own report lists 690 violations
   * - power
     - 66.6 mW
     - 13.2 mW
   * - verdict
     - SIGNOFF FAIL, 17 passed, failed on the IR drop's stale pending row only, open: slack, clocks, electrical
     - SIGNOFF FAIL, 18 passed, failed: slack and the electrical check's stale pending row, open: clocks

Both pending rows of the checks that now pass are removed, and the readout's setup has a row of its own. Note that
the readout's sign-off found no router violation and passed routing and the deck on its 40 sampled windows, while
the router left 690 markers; the two are not reconciled here, and the readout's routed database of run F6 remains
the clean one.

The top's port strip
--------------------

Sign-off's electrical check of the top failed on 553 ports (``fab_``) that were wired straight to the readout's
pins with no buffer of the top's own, because the readout stood flush with the core's east edge. The top's
floorplan now holds a strip of rows 4.32 um wide between the readout and the east edge
(``port_strip_width``), and the repair stage buffers every port. The floorplan, pins, taps and power grid
stages ran on it in a scratch folder: the core is 326.43 by 290.52 um (die 330.75 by 294.84 um), the strip has
1,029 rows with rails and M6 straps, and the stages reported no warning. The top was not placed on it.

What was not run
----------------

The top was not rebuilt, so its verdict stands as in run F8. The partitions' global route with the rules of
this run, flat timing, port clock skew and scan shift on the new partition views, and ``make signoff`` from a
clean checkout were not run. The function checks were not run in the partitions' sign-off runs (CI runs design
and bench on every landing).
