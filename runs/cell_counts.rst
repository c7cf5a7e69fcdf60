Cell counts and the choice of ACC_WIDTH
=======================================

We synthesized every level with ``flow/synth.tcl`` (Yosys, ASAP7 LVT at SS, macros as black boxes) once the RTL was
complete, at ``ACC_WIDTH`` = 32 and again at 28, and counted every mapped cell of each level's own netlist (logic,
flops, clock gates, buffers and inverters, macros excluded). The top's figure is its own logic, with the partitions
as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - W = 32
     - W = 28
   * - ``acc_bank`` (each)
     - 37,688
     - 33,592
   * - ``acc_readout``
     - 27,882
     - 26,299
   * - ``kingman_acc`` (own)
     - 12,029
     - 12,029 (not rerun; the top's logic does not depend on W)
   * - total, four banks
     - 190,663
     - 176,696

Both widths are far above the planned 116,000, so we set W = 28, the accepted width nearest to it, in ``acc_pkg``.
A bank then holds seven mantissa macros and one exponent macro, 34 macros in the block.

The plan's estimates were 22,000 cells a bank and 18,000 for the readout. Per bank lane the 29-bit prefix adder
takes about 450 to 550 cells and the three shifters (incoming alignment, loop alignment and renormalization) about
900. The bank has over 4,000 flops, and every ASAP7 scan-capable flop has only an inverted output, which adds an
inverter to most of them. The estimate of 0.15 um2 a cell was close (0.19 um2 measured), but the count of cells
a lane was about 1.7 times the plan's. Nothing was padded or cut to reach a size.

As placed in run P1 (standard cells without fill and taps), the levels hold 33,548 cells a bank, 28,217 in the
readout and 18,418 at the top, 180,827 in all. W = 28 stays the nearest accepted width. After the readout's credit fix (run P2) the readout holds 28,117
cells and the block 180,727.
