F1: first full pass
===================

Every level was taken from its netlist through the new stages: clock tree with setup repair at SS and hold
repair at SS and FF (``10_cts``), global route with repair (``11_groute``), detailed route and filler
(``12_route``), an ECO of hold and setup on the extracted routed database (``12_eco``), and the final views
(``13_final``). The partitions ran at 8 and 7 threads, the top at 4, beside each other. The top ran on partition
views written from the partitions' clock-tree databases (``ABSTRACT_STAGE=10_cts``), because their routing was
not finished when the top started, so its figures are estimates until it is run again on the routed views.

Clock tree
----------

The tree builder gave each clock gate's branch a tree of its own and balanced the gated branches against the
free ones coarsely. In the bank the registers' clock arrivals at SS spread from 280 to 360 ps after the tree,
and the SRAMs, taken off the tree and joined to the nearest leaf afterwards, sat within that spread.

.. list-table:: After the tree, with hold and setup repaired (SS and FF loaded, placement parasitics)
   :header-rows: 1

   * - Level
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - ``acc_bank``
     - +4.8 (loop stages with their 187 ps reserve)
     - +6.8
     - 4,570
   * - ``acc_readout``
     - +48.2
     - +8.3
     - 3,066

The hold buffers go mostly to the scan paths (QN to SI between neighbours on different branches) and to the
inputs, whose hold budget is 0 from the mean arrival.

Global route
------------

.. list-table:: After global route and repair, global-route parasitics
   :header-rows: 1

   * - Level
     - Overflow
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``acc_bank``
     - 54
     - -7.4 (with the loop-stage reserve)
     - -195.4
   * - ``acc_readout``
     - 1,192
     - +5.2
     - -39.7

Routed clock wires read much longer than the tree builder's estimate. In the bank, a leaf buffer driving six
clock gates went from 67 fF at placement to 86 fF, the clock gate's output then rose 135 ps late, and the spread
of clock arrivals grew from 100 to 250 ps. Setup was repaired from -335 ps, and hold is left to the ECO.
Without ``-allow_congestion`` the router spent over half an hour on the bank's last 40 overflowing edges, so
the stage now allows it and fails only above 2,000.

Detailed route
--------------

The first detailed route of both partitions stopped with DRT-0255 at the SRAM pins. Every pin had DRT-0418 (no
pin on the routing grid): the macros' M4 pins lay 24 nm off the M4 tracks. Stage ``2_macros`` now moves each
macro by less than a track pitch so that its pins sit on the tracks, and the partitions were run again from
there.

Detailed route started again from the moved macros ran without DRT-0255. Its first pass left about 20,000
violations in each partition, most of them end-of-line keep-out, recheck and shorts on M2 and spacing on M3,
where the cells' pins and the hold buffers are densest. The bank's global route had left only 54 overflowing
edges, so the count comes from pin access among dense cells rather than from a lack of tracks.

.. code-block:: text

   acc_bank, 12_route, first pass (31 minutes at 8 threads)
   [INFO DRT-0199]   Number of violations = 19985.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Recheck              6   2318      0   1903      0    719      0    189      0     23
   Short                0   1687     60    539     13    371     19     80      4    110
   eolKeepOut           0   5388      0   1068      0    888      0    108      0     59

   acc_readout, 12_route, first pass (33 minutes at 7 threads)
   [INFO DRT-0199]   Number of violations = 21968.
   eolKeepOut           0   4695      0   1449      0   1334      0    246      0    105

The second pass left 4,120 violations in the bank and 6,061 in the readout, and the bank's third 3,267. The
next passes were still running at landing, so nothing reached the ECO, extraction or GDS, and no sign-off check that needs a routed layout has
run. We did not stop it, because the count was still falling.

Top
---

The top was placed on the partitions' clock-tree views (WNS +47.9 ps, ideal clocks). Its tree balanced the
top's registers against the partitions' insertion delay (their views give 243 to 358 ps inside the block) and
inserted 187 delay buffers to do so. The top's register clock arrivals then spread from 443 ps (the partitions'
pins) to 972 ps, and hold repair needed 16,269 buffers (the 30% limit stopped it with RSZ-0060 at 7,011 and -62
ps, so the top's limit was raised to 80%). After the tree, setup was -108.2 ps at clock-gate enables in the
ingress and hold -31.5 ps at the readout's ``fab_ready``.

Global route of the top then left 46,041 overflowing edges, and the stage stopped on its limit of 2,000.

.. code-block:: text

   kingman_acc, 11_groute
   M2              428129        171155           39.98%             6 /  1 / 30206
   M3              557386        203886           36.58%             1 / 10 / 27854
   M4              416635        172395           41.38%             5 /  2 / 23898
   Error: 11_groute.tcl, 26 global route overflow 46041 is over 2000; see the congestion report

The overflow lies in two places. In the ingress column (x below 20 um, 12,000 vertical edges) the 2,048
``mxu_row_data`` inputs, their port buffers and most of the hold buffers share 10.8 um of rows. East of the
readout (x 260 to 320 um, 18,000 edges) the nets are ``fab_data``: the top has no rows between the readout and
the die's east edge, so the buffers of the ``fab_`` ports were placed in the control strip, and each line bit
runs from the readout's east pin down to the strip and back. Both need a floorplan change: a column of rows east
of the readout for the ``fab_`` port buffers, and a tree for the top that does not delay its registers by half
a period, so that the input hold needs far fewer buffers.

What was checked on the unfinished layouts
------------------------------------------

On the global-route databases of both partitions, ``signoff run --only placement,macros,grid,structure,crossings
-D stage=11_groute`` passed placement, macros, grid and crossings. Structure found the exponent word's zero bits
42 to 63 as constant outputs of the bank and unread inputs of the readout, the readout's unread ``blk_valid`` and
both partitions' unread ``scan_mode``. These are listed under ``[[allow]]`` with their reasons, and structure then
passed on both. ``sdc``, ``constrained`` and ``exceptions`` could not run, because the command extracts the layout
first and found no routed net. The scan shift simulation passed on the four chains of each partition's global-route
netlist, which holds the hold buffers on its scan paths.

