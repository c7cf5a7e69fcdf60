F8: eighth pass, the top's IR drop and the partitions' clock trees
==================================================================

Run F7 left the top with 8.55% and 11.38% of static IR drop against its 2.0% share, the bank with its worst drop
at the SRAM clock buffers, and both partitions with clock-pin slew and port-register skew over their limits. This
run finds the cause of the top's drop and rebuilds the top with the fix, and takes the partitions' new clock-tree
rules to global route, where they are judged. The partitions were not routed again; the top was built on their
routed views of run F7 (the readout's of run F6). Runs used 8 threads (top), 4 (bank) and 3 (readout) side by side.

The top's IR drop
-----------------

The sign-off run of F7 wrote the voltage of every pin and the current of every segment of the top's grid. The worst
pins were the four banks' own supply pins, each reported at the middle of its bank, and the largest currents ran
along the banks' M6 straps towards that middle, 10 mA on a single segment:

.. code-block:: text

   M6,134.5040,170.4090,M6,136.6200,170.4090,1.043e-02
   M6,134.5040,170.4090,M7,134.5040,170.1400,8.715e-03

The analysis draws a partition's current from the middle of each of its supply pin shapes. The bank's abstract gave
each of its 12 M6 straps per rail as one shape across the whole bank, so each bank's 94 mA came from 12 points
on one column, and the top's M7 and M8 straps around that column carried all of it. In the bank itself every
cell draws from the strap next to it.

The abstract now gives each strap as abutting segments of 10.8 um, the pitch of the top's M7 straps
(``flow/abstract.tcl``). We tried this, and then denser M8, on databases made from the F7 layout, with OpenROAD's
``analyze_power_grid`` at the sign-off run's power per instance and its bump feeds:

.. list-table:: The top's static IR drop on the F7 layout (worst, % of 0.7 V)
   :header-rows: 1

   * - Trial
     - VDD
     - VSS
   * - As routed in F7 (whole straps as pins)
     - 8.55
     - 11.38
   * - Straps in 10.8 um segments
     - 1.35
     - 2.65
   * - and M8 every 10 um (was 20)
     - 0.84
     - 1.68
   * - and M8 every 10 um, 2.0 um wide (was 1.6)
     - 0.81
     - 1.51
   * - Straps in segments, M7 every 5.4 um
     - 1.10
     - 1.90

With the segments, the worst drop moved to the ingress column on the west edge, whose nearest VSS bumps are 30 to
40 um east of it, while a VDD bump column lies beside it. A trial with a VSS feed column added beside it gave
1.65% on VSS, so the current's path across to the bumps was the larger part. M8 carries it, and M8 carries
nothing but power, so it now repeats every 10 um at the largest width it allows. Denser M7 would also have met
the share, but M7 is a routing layer of the top.

The top on the partitions' routed views
---------------------------------------

The top was rebuilt from its floorplan on the segmented abstracts and the denser M8, on the bank's views of run F7
(after its ECO) and the readout's of run F6. Two more changes went in from run F7's figures: the spine's offset is
15 ps (``spine_route_offset``, was 95), which routed flat timing had asked for, and the ECO stage routes the whole
top again from its guides (``eco_reroute_all``), since its route around the old wires had diverged. At the tree
stage the top's registers came to 532 ps against the partitions' 536 ps.

Global route read the top's registers late again, as in F7: setup -61.8 ps after repair, all of it on
``fab_ready`` into the readout, and hold +8.9 ps with 5,088 hold cells. We routed anyway, because run F7 had shown
that this estimate reads the top's long trunk wires slow. Detailed route took 67 minutes at 8 threads and ended
clean after five passes (8,355, 1,097, 800, 38, 0). On its own extraction the ECO stage found setup at -30.8 ps
(TNS -119 ps) and hold at +7.6 ps, and 23 slew misses with the 20% margin that global route keeps, which the
stage now keeps as well; it changed 42 cells. The whole top was then routed again from
its guides in seven passes (8,215, 1,066, 709, 38, 3, 3, 0); the stage took 75 minutes.

.. list-table:: Routed timing of the top (``flow/final_timing.tcl``, extracted, one session each)
   :header-rows: 1

   * - Run
     - func setup WNS / TNS at SS
     - func hold WNS at FF
     - shift hold WNS at FF
   * - F7 (offset 95 ps, no ECO)
     - -56.4 / -1,511 ps
     - -28.5 ps
     - -23.8 ps
   * - F8 (offset 15 ps, with ECO)
     - -23.7 / -24.1 ps
     - +7.1 ps
     - +7.1 ps

The one setup miss left is ``fab_ready`` into the readout. The port's 625 ps of input delay count from the top's
reference register at 554 ps; the port's driver takes 47 ps to charge the readout's pin (32 fF), and the readout's
view asks for 233 ps of setup at that pin against its clock pin, which the spine reaches at 224 ps. The wire
itself is 2 um long. The readout meets the same 625 ps inside its own run, so the miss is the gap between the
top's reference and the readout's port registers; the flat checks below measure it.

The partitions' clock trees
---------------------------

Three faults of the partitions' trees in run F7 were traced to where the tree stage leaves its cells:

* The leaf that clocked 16 of the bank's hold registers at 125 ps of slew at TT had its buffer 13 to 15 um east of
  all of them. The tree builder places a small gated tree's buffers on the branch points of its H-tree, not among
  the flops. Each leaf buffer is now moved to the centre of its flops.
* The bank's worst IR drop sat at the SRAM clock buffers, which stood on the ends of the rows that stop at the
  macros' halos, where the rails are fed from one side. On a copy of the F7 layout with those buffers 3 um
  further off, the drop fell from 0.50% and 0.58% to 0.34% and 0.45%, and the worst point moved to a leaf buffer
  in the same place. Every clock cell beside a macro now keeps 3 um from its halo. (Counting each SRAM at the
  specification's 1.2 mW instead of its Liberty's 4.4 mW plus 1.2 mW left the drop unchanged; the drop is local.)
* A leaf's far flops got a buffer halfway along the leaf, behind it, which clocked the readout's far port
  registers 84 ps after the mean.

The bank's one hold miss after its ECO (-7.1 ps) was not the clock: both registers' clock arrivals differ by less
than 1 ps between the routed database before the ECO and after its reroute. The inverter in front of
``hold_mantissa[12]`` took 29.2 ps on the old wires and 8.3 ps on the new ones, after the ECO had rebuffered its
neighbour's load and judged the changed net on an estimate.

These rules were tried at global route on the readout, whose tree stage takes minutes and whose global route about
20, with the clock-pin slew read at TT and the port registers' clock arrival at SS (late, on the global routes'
parasitics) by a probe script of the same kind as ``flow/port_clock.tcl``:

.. list-table:: The readout at global route, by clock-tree rule (probe on the stage's database)
   :header-rows: 1

   * - Leaf buffers centred, then
     - Far-sink buffers
     - Clock-pin slew at TT, worst (pins over 60 ps)
     - Port registers at SS, earliest to latest (over 62.5 ps from the mean)
   * - far flops beyond 25 um on a buffer driven from the leaf's input
     - 4
     - 76.5 ps (16)
     - 309 to 427 ps (136)
   * - the same beyond 12 um
     - 37
     - 55.9 ps (0)
     - 316 to 481 ps (266)
   * - far flops beyond 12 um on a buffer behind the leaf
     - 37
     - 56.1 ps (0)
     - 308 to 443 ps (101)

A reach of 12 um ended the slew misses: at 25 um, a leaf of gather registers ran 42 um down one column with its
buffer in the middle. The port-register skew, however, came from the order of the trees rather than from the
leaves. Each tree was tight (within 20 to 40 ps), but the free-running registers' tree came 83 ps after the
fabric buffer's gated tree with the far buffers behind the leaf, and 136 ps after it with them on the leaf's
input, which loaded the long branch nets of that tree. The bank showed the same between its gated ingress lanes,
which ranged from 315 to 440 ps at global route.

The tree builder balances each gated tree on its own estimate, so the global-route stage now pads the clock
pin of every clock gate whose port registers come more than 20 ps before the latest tree's (``flow/clock_balance.tcl``):
one buffer a gate in a first round, which measures the step, then as many as the step says are missing, each
round routed and timed again. On the readout the stage's own reading went as follows:

.. list-table:: The readout's port registers by clock gate at global route (the stage's own reading, SS, late)
   :header-rows: 1

   * - Gate
     - Registers
     - Before
     - After two rounds (8 buffers)
   * - (free-running)
     - 266
     - 433.9 ps
     - 433.9 ps
   * - ``u_buffer.u_fab_gate``
     - 286
     - 359.5 ps
     - 418.3 ps
   * - its clone
     - 256
     - 360.9 ps
     - 429.7 ps
   * - ``u_tiles.u_report_gate``
     - 44
     - 397.3 ps
     - 439.0 ps
   * - ``u_tag_gate``
     - 41
     - 363.1 ps
     - 419.1 ps
   * - ``u_gather_gate``
     - 490
     - 425.3 ps
     - 425.3 ps

The port registers then spread from 395 to 496 ps, so the latest few gather registers stand about 68 ps after the
mean, just over the limit. The stage's setup repair ended at +0.5 ps and its hold repair at -8.8 ps, which the
ECO stage must take. The probe on the saved database of this stage found 1,001 nets without routes
(``EST-0026``), so its figures for that database are not used; the saved routes must be checked before detailed
route. The bank's first try of the padding stopped in the hold-leftover step with a segmentation fault in
``sta::Path::vertex``: the step read a pin's setup slack between path ends, which frees them. It now reads
every endpoint first. In its second try the padding took 54 buffers in three rounds (20, 31, 3) and brought every
gate's port registers to 405 to 456 ps on average, except 11 free-running ones (317 to 514 ps), which no gate
carries. Its repairs then ended at -72.4 ps of setup against the loop stages' 187 ps targets (TNS -5,891 ps) and
-23.4 ps of hold (TNS -171 ps, with 46 delay cells from the leftover step); before repair, hold read -72.9 ps on
scan inputs between padded and unpadded trees. The probe found missing routes here too.

The saved databases of both global routes leave more pins outside their nets' route guides than before: 6,904 nets
in the bank against 2,451 on its database of run F6, which routed clean, by a check of each pin's centre against
the guide boxes. Whether detailed route takes this is not known yet.

The partitions were not routed in this run, so none of the rules above has a routed or signed-off figure yet.

The project's own checks
------------------------

These ran on the routed netlists and SPEF of the top of this run and of the partitions of runs F7 (bank, with its
ECO) and F6 (readout) (``make flat-timing port-clock-skew channels scan-shift``).

.. list-table:: Flat timing (``scripts/flat_timing.tcl``, both netlists, every mode and corner)
   :header-rows: 1

   * - Mode and corner
     - F7: setup WNS / TNS, hold WNS
     - F8: setup WNS / TNS, hold WNS / TNS
   * - func, SS
     - -99.7 / -41,238 ps, -10.2 ps
     - -12.3 / -26.3 ps, +8.1 ps
   * - func, TT
     - +65.8 ps, -10.4 ps
     - +122.3 ps, +5.6 ps
   * - func, FF
     - +151.9 ps, -28.2 ps
     - +184.8 ps, -13.5 / -42.1 ps
   * - shift, TT
     - -13.5 ps (hold)
     - +14.9 ps (hold)
   * - shift, FF
     - -35.7 ps (hold)
     - -6.7 / -6.7 ps (hold)

Flat, the worst setup path runs from ``u_ingress.row_addr[1]_reg`` into the clock-gate enables of ingress lanes 4
and 5 of bank 0, whose gates are the bank's earliest (315 and 320 ps at its global route); the padding of the
gates would give those paths the time. The worst hold paths are ``fab_ready`` into the readout's
``prefetch_valid_q`` (-13.5 ps at FF), with the setup miss on the same port the other way round, and the bank's
own path in lane 11 (-7.1 ps).

Port clock skew (``scripts/port_clock_skew.tcl``, flat, limit 30 ps) now passes at the top, whose ``core_clk``
port registers spread 25.1 ps at SS (50.5 ps in F7) around a mean of 503.8 ps, and at every boundary between the
top and a partition (the means 4.8 to 23.9 ps apart; 22 to 87 ps in F7). It still fails inside the partitions,
which were not rebuilt (banks 69.4 ps, readout 92.4 ps), and between bank 2 and the readout, whose means are
32.6 ps apart at SS. The offset of 15 ps centred the top as run F7's routed data had predicted.

The widest plain channel between partitions is 6.59 um (``scripts/check_channels.py``), and the top's SLVT share
is 0.6% (152 of 23,743 cells).

Scan shift (``scripts/scan_shift``) passed on both partitions' routed netlists and, with them linked in, through
all 24 chains of the top (three ``core_clk`` chains of 1,315 flops and the ``fabric_clk`` chain of 96), in 22
minutes for the top.

Sign-off of the top
-------------------

``signoff run`` ran on the top with every check but design, bench, coverage, mutants, gatesim and rtl, at ``-j 8``
into its own folder, in 77 minutes (LVS 38 of them, then DRC on 198 of the die's 990 deck windows).

.. code-block:: text

   PASS  power        4 of 4 items passed, 755 s
   FAIL  ir           2 of 3 items passed, 849 s
           fail pending/*: nothing fails under the pending row kingman_acc:ir: remove the row
   FAIL  clocks       16 of 17 items passed, 1309 s
           fail pending/*: nothing fails under the pending row kingman_acc:clocks: remove the row
   PASS  lvs          7 of 7 items passed, 2293 s
   FAIL  drc          3 of 4 items passed, 4498 s
           fail pending/*: nothing fails under the pending row kingman_acc:drc: remove the row
   SIGNOFF FAIL kingman_acc (not signed off): 15 passed; failed: macros, ir, drc, clocks; open: slack,
   electrical, levels

Macros, IR drop, DRC and clocks failed only on their pending rows of run F7, under which nothing failed any
more, and those rows are removed. The IR drop is 0.82% on VDD and 1.48% on VSS (10.4 mV), at 288.8 mW in all, of
which 278.6 mW is the partitions' and 10.2 mW the top's own cells. The bank's abstract with segmented supply pins
matches its layout (``lef/acc_bank``). Open are slack (``fab_ready``, above), electrical and levels:

* Slew over 0.32 ns on 14 pins at SS, worst 0.81 ns, all on the net ``scan_mode_buffered``, which one BUFx2
  beside the ``scan_mode`` pin drives across the die to the five partitions and the scan-out gates. Both modes
  hold ``scan_mode`` constant, and on the placed top ``repair_design`` left the net at 876 ps with the case
  analysis in place and took it to 450 ps without it. The top's repair stage now times ``scan_mode`` and
  ``scan_en`` as signals and keeps wires to 120 um, which on the placed top gave 93 ps on that net (214 buffers
  on 105 nets, setup +48.8 ps after it); the top has not been rebuilt with it.
* ``port_buffers``: 553 ports are wired straight to partition pins with no buffer of the top's own, as
  ``flow/8_repair.tcl`` intends, because the partitions buffer them on their own side and the top has no rows
  between the readout and its east edge. This item failed in F7 too and was not named in its pending row; it is now.
* levels: no partition run says PASS.

Note that the power, and so the IR drop, counts each SRAM at its Liberty's power on the workload (4.3 to 4.4 mW)
plus the 1.2 mW that the limits add to it (``macro_mw``), 5.6 to 5.8 mW in all, where the specification takes
1.2 mW a macro. In the bank this made no difference to the worst drop, which is local (above).

What was not run
----------------

The partitions were not routed, their ECO stage and sign-off were not run again, and their verdicts stand as in
F7. The final design was not run. ``make signoff`` was not run from a clean checkout. The function checks were
not run on the top (CI runs design and bench on every landing). The clock-pin slew and port skew of the padded global
routes were not read on a complete database.
