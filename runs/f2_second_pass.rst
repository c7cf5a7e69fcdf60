F2: second pass, the top's spine and bounded detailed routing
=============================================================

This pass picked up the partitions from their global-route databases of run F1 and rebuilt the top from its
floorplan on the partitions' clock-tree views (``ABSTRACT_STAGE=10_cts``). The partitions ran at 7 and 6
threads and the top at 4, beside each other. The top's figures below are from commit cfe6795 and the flow of
the partitions' routing from commit 27f663c.

Top floorplan and clock tree
----------------------------

Run F1 stopped at the top's global route with 46,041 overflowing edges. The congestion report and the placement
showed three causes, and each has its own change.

* The ``fab_`` port buffers had no rows between the readout and the die's east edge and were placed in the
  control strip. A port wired straight to partition pins now gets no buffer of its own at the top, because the
  partition buffers it on its side (553 ports).
* Top cells were placed in the channels between the banks and joined to the control strip across the banks,
  and the tree builder's root buffer landed in a channel. The channels between the banks and beside the readout
  now carry placement blockages and no taps, and every legalization may move a cell by up to 80 um so that a
  repair buffer dropped into a channel finds a row (DPL-0036 in stage 9 before that).
* The tree builder put the partitions' clock pins on one tree with the clock gates and reached them after 466 to
  507 ps at SS. The top's registers were then balanced to 860 ps on average, and hold repair took 16,269
  buffers. The partitions now get a spine of their own (``flow/spine.tcl``) up the ingress column and along the
  control strip, and the four 512-register ingress gates are split in four by location before the tree.

.. list-table:: The top on the partitions' clock-tree views, SS for setup and clock arrivals, FF for hold
   :header-rows: 1

   * - 
     - Run F1 (stock tree)
     - Run F2 (spine)
   * - Placed setup WNS, ideal clocks
     - +47.9 ps
     - +24.1 ps
   * - Partition clock pins
     - 466 to 507 ps
     - 139 to 269 ps before padding
   * - Partitions' registers (pin plus the view's insertion delay)
     - 770 to 865 ps
     - 568 to 581 ps after padding
   * - Top registers, mean
     - 860 ps
     - 421 ps from the tree builder, 567 ps with its root delayed
   * - Hold cells after the tree
     - 16,269 buffers
     - 766 (delay cells allowed)
   * - Setup / hold WNS after the tree
     - -108.2 / -31.5 ps
     - -31.4 / +8.9 ps
   * - Global-route overflow
     - 46,041 edges
     - 0
   * - Setup / hold WNS after global route
     - not reached
     - -31.9 ps (TNS -153 ps) / +5.8 ps

The readout's branch is the longest (270 ps to its pin over 310 um of control strip), so every other branch and
the top's own tree are padded up to it. The remaining setup misses are the ingress slice gates' enables, which
come from ``mxu_row_valid`` through two gates and meet a gate clocked about 100 ps ahead of the mean.

Pin tracks at the top
---------------------

The top's first detailed route ended its first pass with 32,426 violations, 13,017 of them rect-only on M6 and
about 10,000 shorts on M6, V6 and M7. Stage 2 had moved each partition so that its first M4 pin sat on an M4
track, which left its M6 pins half a pitch (32 nm) off the top's M6 tracks. The readout's clock pin on M5 had
stopped an earlier attempt with DRT-0073 for the same reason across. Stage 2 now finds the smallest shift that
puts the first pin of each of M4, M5 and M6 on its layer's tracks (the banks moved 96 nm down, the readout 12 nm
west), and the top was run again from there. Its first pass then ended with 8,832 violations, none of them on
M6 rect-only: 2,412 end-of-line keep-out on M2, 1,320 and 1,020 rechecks on M2 and M3, 884 shorts and 491
end-of-line on M2, and 440 spacing on M3, the same kinds as in the partitions. The SRAMs, which have only M4 pins, are placed exactly as before
(checked by rerunning stage 2 of both partitions).

Partition routing
-----------------

Detailed routing of both partitions stalled again near the figures of run F1, at about 40 minutes a pass.

.. list-table:: Violations after each pass of detailed route
   :header-rows: 1

   * - Level
     - Pass 1
     - Pass 2
     - Pass 3
   * - ``acc_bank``
     - 19,985
     - 4,120
     - 3,267
   * - ``acc_readout``
     - 21,968
     - 6,061
     - not reached

The bank's violations after three passes were mostly M2 end-of-line keep-out (993), M3 spacing (393), M4
end-of-line keep-out (350) and shorts on M2 to M4 (365). Stage 12 now stops after two passes and leaves the rest
in its DRC report, and the ECO's route makes one pass.

The bank's three-pass route was then lost: filler placement stopped on its SLVT cells (DPL-0050, no LVT filler
fits an SLVT implant) before the database was written. The readout has seven SLVT cells and was stopped before
it reached the same step. Stage 12 now lists every Vt's fillers and writes its database right after the route,
and both partitions were routed again from their global-route databases.

Open after this pass
--------------------

* Detailed routing of the partitions does not converge. The violations sit in the lanes on M2 to M4 at 50%
  (bank) and 47% (readout) utilization, which points at pin access and local density rather than overall
  capacity. The cause has not been found yet.
* The top rests on the partitions' clock-tree views; it must be run again on their routed views.
* Setup at the top misses by about 32 ps at the ingress gates' enables.
