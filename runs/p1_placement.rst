P1: first placement of every level
==================================

Run P1 took every level from synthesis through detailed placement with ``make place`` at 8 threads, with
``ACC_WIDTH`` = 28. It decided the partition outlines and three constraint settings, and showed that placed
timing at SS is met on every level with ideal clocks.

Before it, run P0 (at ``ACC_WIDTH`` = 32 and with the first readout RTL) placed the bank with the loop stages at
-2 to +23 ps against their 187 ps reserve, and the readout at -940 ps. The readout's conversion was deepened into
more stages, and the bank's loop registers were given 187 ps of extra setup uncertainty in the flow only, so that
repair builds the reserve that the final design needs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - P0 WNS (ps)
     - P1 WNS (ps)
     - P1 TNS (ps)
     - Core (um)
     - Utilization
     - SLVT
     - Cells placed
   * - ``acc_bank``
     - -0.0
     - +143.7
     - 0
     - 239.76 x 57.24
     - 50.4%
     - 0.7%
     - 33,548
   * - ``acc_readout``
     - -939.6
     - +16.2
     - 0
     - 49.41 x 254.88
     - 54.8%
     - 0%
     - 28,217
   * - ``kingman_acc``
     - -289.6
     - +12.6
     - 0
     - die 315.1 x 275.4
     -
     - 0%
     - 18,418

The bank's loop stages have 211.0 ps (stage 1, into ``add_smaller``), 198.0 ps (stage 2, into the exponent's
``norm_run``) and 217.3 ps (stage 3, into ``write_mantissa``) of setup slack, above the 187 ps reserve. The worst
stage-1 path starts at the exponent macro's read data.

Worst paths, from ``build/<level>/reports/9_detail_setup.rpt``::

    acc_bank     u_drain.g_macro[0].data[15]_reg -> blk_data[15]            +143.7 ps
    acc_readout  core_rst_n -> buffers -> AND2 -> fab_valid                  +16.2 ps
    kingman_acc  u_core_reset_sync.second_stage_reg -> OA21 (fanout 12)
                 -> NOR2 -> buffers -> mxu_row_ready                          +12.6 ps

Decisions
---------

The bank came out at about 1.5 times its estimated cell count. At the planned 184 um width it would have been about
75 um tall, and the readout beside the taller stack would have become narrower than its macros. We widened the
bank to 239.76 um, which keeps the stack at 257 um and the die near-square at 315 by 275 um. The readout takes its
width from its area at 54%.

The readout forces ``fab_valid`` low with ``core_rst_n`` through an AND gate, so that the asserted reset acts at
once. With the partition input budget of 700 ps this path missed by 291 ps, so the partitions' ``core_rst_n`` now
has a budget of 350 ps, and the top's reset distribution must meet it.

Scan chains end at whichever end is nearer their ``scan_out`` pin, after a chain-end wire of 280 um failed.

Not run
-------

Clock trees, routing, hold repair, IR drop, flat timing and shift-mode timing reports. The partition abstracts that
the top used were written at placement with ideal clocks. The reported slack is the flow's view with ``scan_en``
free, not the functional mode with ``scan_en`` held low. The power grid uses stock pitches that have not been
checked for drop.

P2: readout credit fix and trial global route
---------------------------------------------

The readout's credit counter returned a line's credit when the line was read from the buffer macro, while it still
waited in the prefetch and ``fab_`` registers, so 66 lines could be outstanding. The fix holds the credit until the
fabric takes the line. We placed the readout again (run P2): WNS +2.5 ps, TNS 0, 28,117 cells, 54.9% utilization.
The top was not placed again, so its figures still rest on the P1 readout abstract.

We then ran ``make congestion`` (``flow/congestion.tcl``: global route with the platform's layer adjustment of
0.25, routes not saved) on both partitions. The bank routes globally with no overflow::

    Total          1610648        648539           40.27%             0 /  0 /  0

The readout does not: its first pass leaves overflow, and the router was still in its extra iterations when this
record was written, so the final overflow and the congestion map are open. The readout's main routing load is the
gather of four 512-bit blocks from the banks' pins on its west edge into 16 lanes at mid height, which is where we
expect the overflow. This is the next thing to look at before routing.
