F6: sixth pass, outlines fixed and the repairs moved ahead of the route
=====================================================================

Run F5 routed every level clean but left the bank over its utilization and IR drop, its hold, slew and clock
misses to an ECO stage that was too slow to run, and the top's ingress paths short of setup. This run fixes the
partition outlines from the routed area of F5, doubles the bank's M5 straps, repairs the clock leaves that F5's
sign-off found too slow, and keeps slew and hold margins before the route so that the ECO stage has little or
nothing to do. The partitions were rebuilt from their floorplan at 7 (bank) and 5 or 6 (readout) threads, and the
top from synthesis on the partitions' views of global route.

Causes found in run F5
----------------------

* The bank's core held 54.1% of cells, taps and macros once routed, against 51%. Placement had left it at 50.4%,
  and the tree, its hold cells and the repairs added 8% of area.
* The bank's IR drop (0.82% on VDD, 0.89% on VSS) was in the via stacks between the M2 rails and the M5 straps.
  With one strap of each net every 5.4 um, each stack fed 2.9 um2 of rows through single cuts of 17 ohms on V1
  to V3. The worst drop sat where the clock tree's root buffers draw most current.
* The bank's seven free-running control flops sat on one leaf of the tree, 76 um long. Its far flop
  (``u_ingress.unpack_drain_reg``) saw 204 ps of clock slew at TT, and the leaf arrived 72 ps ahead of the
  mean of the port registers once routed. The SRAM clock pins hung on register leaves reached 127 ps.
* The top's tree stage put three HB4 cells on many ``mxu_row_data`` inputs against the hold that its own wire
  estimate showed (-76 ps). Routed, the same paths had +64 ps of hold at FF and +161 ps at SS, and missed setup
  by 19 ps.

Changes to the flow
-------------------

* Outlines fixed at RTL freeze (``doc/plan.rst``): the bank core is 239.76 by 62.10 um (was 57.24 um high) and
  the readout core 58.05 by 274.32 um, the stack's height. ``scripts/check_floorplan.py`` now holds the core to
  these settings and placement to at most the utilization limit; with ``--set acc_bank.core_height=60.0`` it
  fails with ``core height 62.100 um, setting core_height is 60.0``.
* The bank's M5 straps stand every 2.7 um.
* Clock leaves (``flow/10_cts.tcl``): a leaf's flops more than 25 um from its buffer get a buffer of the same
  size halfway to them, and each SRAM clock pin gets its own buffer, driven from the leaf's input. Leaf
  clusters are 12 sinks within 15 um (were 16 within 20).
* Before route (``flow/11_groute.tcl``): ``repair_design`` keeps 20% of the slew and capacitance limits in hand,
  hold misses that ``repair_timing`` leaves get a delay cell at the endpoint pin, and the bank's setup margin is
  25 ps (was 10).
* The top repairs hold from global route on, not at the tree.
