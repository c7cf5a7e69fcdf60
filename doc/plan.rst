Kingman-ACC implementation plan
===============================

Kingman-ACC is the accumulator memory that sits beside one FP8 matrix unit. Every cycle the matrix unit can hand
it one row of 64 FP32 partial sums for one of 128 accumulator rows. We add the row into the stored row, which is
kept in block floating point as four blocks of 16 lanes, one block in each of four bank partitions. When a row's
last pass has been added, the readout partition converts it to BF16, E4M3 or E5M2 and sends it to the fabric in
512-bit lines. Software arms tiles of rows and reads status over AHB-Lite. The port and register behaviour is
specified in :doc:`interface`, and this document covers how the block is built and why it is sized as it is.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Macros
   * - top
     - ``kingman_acc``
     - 1
     - 10,000 (18,418 placed)
     - none of its own
   * - bank partition
     - ``acc_bank``
     - ``u_bank0`` to ``u_bank3``
     - 22,000 each (33,548 placed)
     - 7 ``fakeregfile_128x64`` for mantissas, 1 for the exponent word
   * - readout partition
     - ``acc_readout``
     - ``u_readout``
     - 18,000 (28,217 placed)
     - 2 ``fakeram7_64x256`` forming the output buffer

The four banks are one hardened layout placed four times, so ``acc_bank`` has no parameter and no bank number.
Each bank takes the 16 columns 16k to 16k+15 on its ``upd_data`` pins, so nothing inside it depends on k.

Sizes
-----

The mantissa width ``ACC_WIDTH`` (W) is 28 bits, set in ``acc_pkg``. A bank row holds 16 lanes of W bits, which
is 448 bits, so it fills W/4 = 7 macros of 64 bits, with lanes packed in order across them. The eighth macro holds
the 42-bit exponent word (10-bit exponent and a two-bit special code per lane). Four banks give 32 register-file
macros and the output buffer two more, 34 in all. The plan started at W = 32 (38 macros). The width is chosen by
the cell count, to bring the placed total nearest 116,000, and at every accepted width the block is larger than
that, so W = 28 was taken (``runs/cell_counts.rst``).

Throughput is one row a cycle, which is 64 accumulations a cycle or 51.2 G a second at 800 MHz, at any width. A
row can recur every third cycle. The readout takes a drained row in four cycles (16 lanes a cycle), so it writes a
line at most every second cycle (two lines a row in BF16, one in FP8), and the single-port output buffer still
gives at least half its cycles to reads for the fabric.

Pipeline
--------

Cycle numbers count from the cycle in which the row is on the ``mxu_`` port.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Work
   * - 0
     - top, west column
     - ``mxu_row_*`` captured in the ingress register
   * - 1
     - top sequencer
     - row state and tile lookup, error checks, drain slot choice; the update, drain and column slices reach
       each bank's input register
   * - 2
     - bank
     - incoming block: unpack 16 FP32 lanes, specials, largest exponent
   * - 3
     - bank
     - incoming lanes aligned to their own largest exponent; macro read issued
   * - 4
     - bank, loop stage 1
     - stored operand chosen (macro, write register, or hold register); exponent compare; the smaller block
       shifted right
   * - 5
     - bank, loop stage 2
     - 16 lane adds of W+1 bits; leading-sign count of each lane
   * - 6
     - bank, loop stage 3
     - block-wide smallest count; all lanes renormalized; new exponent and special codes
   * - 7
     - bank
     - the write register drives the macro write port, and the row is committed at the end of the cycle

Edge-to-commit latency is 8 cycles against the architecture's limit of 9. The spare cycle is kept for the final
design, which adds stochastic rounding to the renormalization.

The three loop stages and the write register form a loop of three cycles. An update three cycles behind the
previous update of its row takes the stored operand from the write register. One four cycles behind would read
the macro on the edge that commits the earlier update, so its read is suppressed when its row matches the write
register's row, and it takes the operand from a hold register that keeps the write data one more cycle. From five
cycles on the macro holds the committed value. The macro is therefore never read and written at one address on
one edge, and ``acc_sram_1r1w_128x64`` asserts that. A first pass reads nothing.

A drain reads one row from all four banks in the same slot as an update's read would happen. It may use an idle
cycle or a first-pass row's slot. If neither comes, the sequencer lowers ``mxu_row_ready`` for one cycle to make
one. Each bank holds the row in a drain register from cycle 5, and the readout takes bank 0 to bank 3 in cycles 5
to 8. The next drain cannot land before the end of cycle 8, because drains are four cycles apart, so a drain
register is never overwritten while full.

The readout grants credit only while at least two output-buffer lines are neither filled nor reserved. A credit
is spent with the drain's tag, and the tag reserves the row's lines. Because every credit covers two lines, a
BF16 row never finds only one free line, whatever the format of the rows before it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 1.25 ns
     - everything except the AHB-Lite slave
   * - ``fabric_clk``
     - 2.0 ns, asynchronous
     - AHB-Lite slave and the fabric half of the register bridge

Two modes are timed. ``func`` uses the periods above. ``shift`` runs both clock ports at 10 ns with ``scan_en``
and ``scan_mode`` high. The register bridge is the only data crossing. It is a four-phase handshake whose address,
data and direction are held stable while the request is high, and whose read data is held while the acknowledge
is high. Three single signals cross, each through ``acc_sync``: the request, the acknowledge, and the
synchronized core reset, which the fabric side uses as ``core_ready``. Every flop of the receiving domain
therefore sees one value of each at an edge. We bound the crossing paths with a
maximum delay of one ``core_clk`` period rather than cutting them, so that the held data always settles before the
synchronized request can be seen.

Resets are asserted asynchronously and released through ``acc_reset_sync``. Every other flop has a synchronous
reset, because no ASAP7 scan flop has an asynchronous one. In ``scan_mode`` the synchronizers are bypassed. The
assertion reaches the flops of a domain at slightly different times, so nothing that leaves a domain during its
reset may depend on which flops have seen it first. The bridge's request and payload gate therefore take one
``launch`` term without the reset, and the outputs that must be idle in reset (``mxu_row_ready``, ``fab_valid``,
``ahb_hreadyout`` and ``ahb_hresp``) are forced by the reset itself.

Payload registers are clock-gated through ``acc_clock_gate``, an ICG cell whose test enable is ``scan_en``.
Valid bits, row states, counters and every flop that a reset must clear stay on the free-running clock, so a
synchronous reset always takes effect.

Scan uses 24 chains, four in each bank, four in the readout, three for the top's ``core_clk`` flops and one for
its ``fabric_clk`` flops. The flow replaces the flops with scan flops and stitches chains by placement. No chain
ends on the first stage of a synchronizer.

Port budgets
------------

The matrix unit's column adders drive its edge unregistered and it samples ready late, so the ``mxu_`` port keeps
438 ps of the 1.25 ns cycle (812 ps outside). The row therefore goes straight into flops beside its pins, and
``mxu_row_ready`` comes straight from a flop. The ``fab_`` port has 625 ps each way and the AHB-Lite port 1.2 ns
inside each way.

Inside the block, the partitions meet with these budgets, counted from the clock.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch
     - Arrival at the capturing partition's pin
     - Reason
   * - top sequencer to bank input (``upd_``, ``drn_``)
     - top flop
     - 700 ps
     - the lookup in cycle 1 plus up to 250 um of wire to ``u_bank0``
   * - bank drain register to readout (``blk_``)
     - bank flop at its east edge
     - 400 ps out of the bank, 450 ps at the readout
     - the readout gathers four banks over the stack's full height behind its pins
   * - readout to bank (``blk_ready``) and to the top (``crd_ready``, ``done_``)
     - readout flop
     - 600 ps at the bank, 650 ps out of the readout
     - long wires to the southern control strip and the northern bank
   * - sequencer to readout (``tag_``)
     - top flop
     - 700 ps
     - the same as the bank commands

Floorplan
---------

Data enters on the west and leaves on the east, and the floorplan follows that order. The die is near-square,
about 240 by 260 um at the estimated areas (0.15 um2 a cell, to be replaced by the first placement).

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - ingress column
     - west edge, 13.5 um wide, the bank stack's height
     - 2,059 ingress flops, each beside its pin, and the clock spine to the banks
   * - banks
     - four partitions stacked north (``u_bank0``) to south (``u_bank3``), about about 240 by 57 um each, with plain
       channels of at most 12 um
     - lanes in column order from west to east; eight macros in a row along the south edge at about 30 um pitch,
       pins on their west edge facing the lane pair they serve, the exponent macro in the middle; ``upd_`` and
       ``drn_`` pins west, ``blk_`` pins east
   * - readout
     - east of the bank stack, about 44 um wide, full height
     - ``blk0_`` to ``blk3_`` pins west, each facing its bank; the two buffer macros in the north-east and
       south-east corners with their pins facing the middle; the line bits of each macro on M6 at its east edge,
       level with its data pins; the lanes at mid height
   * - port strip
     - between the readout and the east edge, 4.32 um wide
     - the top's buffers of the ``fab_`` ports, each level with its readout pin
   * - control strip
     - south edge under the banks and readout, about 14 um high
     - the sequencer at the west end beside ``mxu_row_addr``, flags, ready and ``core_rst_n``; the core reset
       synchronizer in the middle (x = 165 um), between ``mxu_row_ready`` on the west edge and the readout's
       ``fab_valid``, both of which it holds in reset; the register block, AHB bridge and the bridge's
       synchronizers at the east end beside the ``ahb_`` pins

``mxu_row_data`` pins run down the west edge in column order, column 0 at the north, on M4 and M6, so each
bank's 512 bits enter beside it. The ``mxu_`` control bits sit at the south end of the west edge, ``fab_`` and
``ahb_`` on the east edge (``ahb_`` at the south end), and clock, reset and scan pins on the south edge.
No pin sits on an M6 track within 0.096 um of a row of M6 power straps, because a pin in line with a strap had no
room to leave the edge (``runs/f5_fifth_pass.rst``). A pin that faces a partner on another level therefore takes
the nearest free track, at most 0.6 um from its partner, and the jog is made at the top.

Area. A ``fakeregfile_128x64`` is 8.36 by 33.6 um (281 um2), so the plan's nine macros a bank at W = 32 took 2,528 um2. With 22,000
cells at 0.15 um2 (3,300 um2) and the bank's 51% utilization in the base, the bank core is about 11,400 um2, or
184 by 62 um. The final design adds about 8% of logic inside the same outline, which gives 55%. The readout's
two ``fakeram7_64x256`` are 33.25 by 46.8 um (1,556 um2 each). With 18,000 cells (2,700 um2) at 54% the readout
core is about 10,800 um2, or 44 by 245 um.

The first placement (``runs/p1_placement.rst``) replaced these estimates. A bank holds 4,666 um2 of cells and
2,247 um2 of macros, so at 51% its core is 239.76 by 57.24 um. We widened the bank rather than making it taller,
which keeps the stack of four banks at 257 um and the die near-square at 315 by 275 um. The readout holds
3,786 um2 of cells, and at 54% beside the stack its core would be 49.41 by 254.88 um. That outline did not
route (``runs/r1_readout_congestion.rst``): a column of the stack's full height carries the gather of four
blocks and the line traffic to both buffer macros vertically, and its vertical layers ran at 65 to 81% of their
tracks. The readout core is therefore 58.05 um wide, about 47% utilized, which widens the die to 323.73 um.

The outlines were fixed from the routed partitions of run F5 (``runs/f5_fifth_pass.rst``). The routed bank held
7,427 um2 of cells, taps and macros, 8% more than placed, because the tree, its hold cells and the repairs
before and after routing add cells. At 51% that needs a core of 14,563 um2, so the bank core is 239.76 by
62.10 um (230 rows), which the base fills to about 50% and the final design, some 500 um2 larger, to about 53%.
The stack of four banks is then 276.48 um high. The readout keeps its 58.05 um width at the stack's height,
and the top's core follows from the ingress column, the stack, the readout, the port strip and the control
strip (``flow/1_floorplan.tcl``). Every port of the top has a buffer of its own, so the ``fab_`` ports, which
the readout drives and reads at its east edge, get theirs in the port strip.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
   * - ``acc_bank``
     - 239.76 x 62.10
     - 241.92 x 64.26
   * - ``acc_readout``
     - 58.05 x 274.32
     - 60.21 x 276.48
   * - ``kingman_acc``
     - 326.43 x 290.52
     - 330.75 x 294.84

Clock trees
-----------

Each partition builds its own tree, with its SRAMs taken off the tree builder's macro tree and hung on the
nearest leaf of the register tree. The builder places a small gated tree's buffers on the branch points of its
H-tree, which can leave a leaf buffer well away from its flops, so each leaf buffer is moved to the centre of its
flops, and flops more than 12 um from it get a buffer of their own behind the leaf. Clock cells
keep 3 um from a macro's halo, because the rows that end there are fed from one side and the bank's worst IR
drop was at the SRAM clock buffers on those row ends. After global route, every clock gate whose port registers
are clocked more than 20 ps before the latest gated tree's (or the ungated one's) gets buffers in front of its
clock pin until they meet, because the tree builder balances each gated tree on its own estimate and the port
registers of a partition must arrive within 62.5 ps of their mean. Free-running port registers that are as
early get buffers in front of their own clock pins, a leaf's together, since the bank's valid flops hang on the
upper levels of its tree. Global route's estimate of a gated tree can miss its routed arrival by 80 ps, so the
ECO stage balances the port registers again on the extracted first route, against the mean clock arrival over
every register of the partition, from which the port budgets count. A gate whose port registers are more than
25 ps after that mean loses the buffers that drive it alone, which is how the padding of global route is taken
back where routing made it too much. An ungated port register more than 40 ps after the mean is clocked from a
new buffer beside the nearest clock gate, on that gate's own clock net, and a buffer of a gated tree whose loads
are all that late is driven from its parent's input net, unless that net comes straight from a gate. Gates and
leaves more than 25 ps before the mean then get buffers in front. The clock nets keep their wires when the rest
of the partition is routed again, so that these arrivals stand. Hold is repaired at global route, in the ECO stage on the extracted first
route, and once more on the ECO stage's own route (stage ``12_hold``), where only the new cells' nets are routed,
because the bank's final database read 87 ps less hold at FF than the ECO stage's repair had left (run F12). The top
repairs hold from its global route, whose estimate of its tree leaves more delay cells than the routed tree needs:
on the first route of the top's trial in run F13 each failing ``mxu_row_data`` input passed three HB4 cells and
still kept 45 to 70 ps of hold at FF. Before its ECO stage, stage ``12_trim`` therefore takes off, on the
extracted first route, delay cells on paths that miss setup, longest first, as long as the endpoint keeps the
ECO stage's hold margin and 3 ps more after losing the cell's early delay (``flow/trim_hold.tcl``); on that
trial's first route it took 393 cells off 462 failing paths, and setup at SS went from -46.7 to -15.2 ps by the
stage's own estimate. At the top, the builder's macro tree reached the partitions' clock pins only
after about 470 ps at SS, so the partitions are fed by a spine instead. It runs from the ``core_clk`` port up
the ingress column, with one buffer level with each bank's clock pin, and along the control strip to the
readout's pin. Each branch is padded with buffers until the partitions' port registers are clocked within
about 15 ps of each other, except that the readout's are aimed 20 ps later (``spine_partition_delay``).
Its ``fab_ready`` input passes the top's port buffer and about 50 ps of wire before the readout's pin, on a
budget that the readout spends almost fully inside, while its ``fab_`` outputs had 68 ps to spare at the top
in the trial of run F10. A partition's port-register latency is measured on its routed database
(``flow/port_clock.tcl``, written beside its views), because the midpoint of the view's shortest and longest
clock path covers all of its registers and put the banks 20 ps away from the readout, whose port registers
are within 3 ps of the banks' inside their partitions. The tree builder then
serves only the top's own registers, and its root is delayed until their mean arrival meets the partitions',
less an offset (``spine_route_offset``) for the tree stage's estimate, which reads the top's long trunk wires
and the spine's legs differently from their routed delay.
Clock gates over 128 registers (the four ingress slice gates) are split by location before the tree, because a
deep tree under one gate clocks the gate too far ahead of its enable.

Power and layers
----------------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only the top's power mesh, fed over the
footprints of the chip's power bumps on the M9 straps, because M9 is thin and a point feed overstates the drop.
The specification allows 2.5% static IR drop per rail. The drops of the levels add, so we give 0.5% to each
partition and 2.0% to the top, whose mesh carries every partition's current and all 34 macros. Each macro is
taken as 1.2 mW at full rate.

The top's M8 straps repeat every 10 um and are 2.0 um wide, the widest that M8 allows, because the ingress column's
nearest VSS bumps lie 30 to 40 um east of it and its current crosses that distance on M8. The top's IR analysis
draws a partition's current from the middle of each of its supply pin shapes, so the partitions' abstracts give
each M6 strap as abutting segments of 10.8 um, the pitch of the top's M7 straps. With whole straps a bank's
current came from 12 points and the top read 8.6% of drop, where the bank's own grid spreads it along every strap.

Vt and utilization
------------------

Flops and clock buffers are LVT. SLVT is used only where timing needs it, and at most 32% of the cells of each
partition and of the top may be SLVT. RVT is allowed anywhere. Utilization is measured inside each partition's
own core, counting cells, taps and macros but no fill: at most 51% for the bank in the base, 55% with the final
design, and 54% for the readout.

Timing margins
--------------

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must be within 5% of the period (62 ps)
before routing starts. Each of the bank's three loop stages carries at least 15% of the period (187 ps) of setup
slack in the base, because the final design adds its rounding there.

Final design
------------

The final RTL adds stochastic rounding when renormalization shifts a block right. Each lane keeps its own LFSR,
seeded from ``sr_seed`` when ``sr_seed_load`` pulses, and the dropped bit rounds against it when the tile's
rounding-mode bit is set. It is applied as a patch in ``eco/`` to a copy of the frozen RTL, and it must close in
the base outlines and pin locations.
