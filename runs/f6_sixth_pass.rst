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

Tool faults met on the way
--------------------------

Three of our own additions stopped the stage at global route before they worked, and each cost a rerun of that
stage (about 50 minutes at the bank).

* ``insert_buffer`` crashed on the tree's nets (signal 11 in ``makeNewInstName``), as it had in the spine, so the
  clock and hold cells are made in the database (``buffer_loads`` in ``flow/open.tcl``).
* Cells made in the database while global route held its own routes crashed ``detailed_placement`` (signal 11 in
  ``GlobalRouter::addDirtyNet``). Made inside the router's incremental mode they route, but the next resizer
  command then stops with ``EST-0104 inconsistent parasitics state``. That is why the balancing of early clock
  leaves on the routed clock wires was taken out again before the run, and why the hold leftovers come last in
  stage 11 and in the ECO. The readout's leaves arrived up to 65 ps ahead of the mean of its 3,905 flops at
  global route (155 leaves more than 30 ps ahead), so the balancing is still worth having.
* ``find_timing_paths`` results are freed by the first netlist edit (an assertion in ``getProperty``), so the hold
  leftovers are looked up in the database before any cell is made.
* ``remove_buffers`` refuses cells that are ``dont_use`` (RSZ-0097), so the removal of surplus hold cells frees the
  delay cells around it. In the partitions it found no candidate, so the fix changes nothing there.

The bank's stage 11 ran with the hold leftover cells placed at their instance's origin rather than at the pin
(the version before commit 4017e30), and its 18 cells were legalized from there. The top's first global route
of this run (before the fix) put one at ``u_readout``'s origin, far from its ``fab_ready`` pin, and that input
missed setup by 103 ps.

The top at global route
-----------------------

The top was rebuilt from synthesis at 2 threads on the partitions' views of their tree stage (written with
``ABSTRACT_STAGE=10_cts``) and the port-register latencies of run F5, and taken to global route only, because the
partitions' routes held the other cores. The die is 326.43 by 294.84 um, and the plain channels between the
partitions are at most 6.59 um (``scripts/check_channels.py`` on the placed top). Global route overflowed nowhere.

.. list-table:: The top at global route
   :header-rows: 1

   * -
     - F5
     - F6, first
     - F6
   * - Hold cells
     - 5,521 at the tree
     - 6,527 at global route
     - 5,286 at global route
   * - Setup WNS / TNS at SS
     - -17.3 / -657 ps
     - -143.3 / -5,109 ps
     - -26.2 / -1,285 ps
   * - Hold WNS
     - -3.0 ps
     - +13.9 ps
     - +9.2 ps

The first global route of F6 placed a hold leftover cell at the readout's origin, far from its ``fab_ready`` pin
(-103 ps). With the cell at the pin and the top's hold margin at 5 ps, the worst paths are again the ingress
slice registers of ``gen_slice[0]``, each behind three HB4 cells (267 ps at SS of the 280 ps that the path has).
Their clock arrives about 90 ps before that of the reference register, which sits in ``gen_slice[3]`` at the
south end of the column, so the spread of the ingress column's clock, not the hold margin, is what the port
budget loses. ``signoff run`` on the top at global route (structure, crossings, placement, macros, grid, size)
passed all of these but crossings, which failed only because its pending row from F5 (the banks' ``scan_out``)
no longer fails. sdc, constrained and exceptions need a routed top and did not run.

The readout
-----------

The readout was rebuilt from its floorplan at 5 and 6 threads. Global route overflowed on 111 edges (135 in F5),
and the stage ended at +0.9 ps of setup and +6.2 ps of hold, with 325 slew buffers and 777 hold cells. Detailed
route took 123 minutes at 5 threads and ended with no violation (10,905, 1,730 and 1,258 after the first three
passes). On the extracted wires the ECO stage still found 35 slew misses, 23 endpoints within the hold margin and
setup at -30.5 ps on 6 endpoints, so the 20% slew margin before route was not enough. It added 35 cells and
resized 9, and its route of their 167 nets took 110 minutes at 5 threads to reach no violation, as long as in F5.

.. list-table:: Routed timing of the readout (``flow/final_timing.tcl``, extracted, one session each)
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold WNS at FF
   * - func, F5
     - +34.4 ps
     - +10.7 ps
   * - func, F6
     - +2.1 ps
     - +10.4 ps
   * - shift, F6
     - +8,879 ps
     - +14.2 ps

One pin is over the slew limit at SS (``_38691_/C``, 322.7 ps against 320). Utilization of the routed core is
46.5% (limit 54%), SLVT 0.0% (14 of 31,974 cells), and the port registers' clock latency at SS is 292.5 ps on
average, from 244.0 to 384.9 ps (``flow/port_clock.tcl``).

The bank
--------

The bank was rebuilt from its floorplan at 7 threads, and routed at 10. With the taller core, global route
overflowed nowhere (292 edges in F5). The global-route stage ran four times before it finished (44 minutes a
run), because the first three were ended by the faults above. It ended at -77.2 ps of setup against the loop stages' reserve and -53.6 ps of
hold on a few endpoints, both worse than in F5 (-0.3 and -18.9 ps). Detailed route took 103 minutes at 10
threads and ended clean after eight passes (15,498, 2,151, 1,468, 46, 14, 4, 4, 0). On the extracted wires the
ECO stage found 62 slew misses, 42 hold endpoints and setup at -73.2 ps against the reserve, and set out to add
64 cells. Its route would have taken longer than the session had left, so it was stopped and the routed
database stands as ``12_eco.odb``, as in F5.

.. list-table:: Routed timing of the bank (``flow/final_timing.tcl``, func mode, extracted)
   :header-rows: 1

   * - Run
     - Setup WNS at SS
     - Hold WNS at FF
     - Loop stages at SS (target 187 ps)
   * - F5
     - +47.6 ps
     - -21.8 ps (TNS -57.3 ps)
     - 173.6 / 179.3 / 193.8 ps
   * - F6
     - +62.7 ps
     - -58.0 ps (TNS -85.4 ps)
     - 122.1 / 113.8 / 169.6 ps

The worst hold miss is the write data of the third mantissa SRAM (``g_lane[5].u_lane.write_mantissa[12]_reg`` to
``g_mantissa[2].u_sram.u_macro``), whose clock now comes from a buffer of its own, and 212 pins are over the slew
limit at SS (worst 566 ps). The loop stages lost 50 to 65 ps against F5. The layout picture shows one likely
cause: at the same placement density of 0.60, the placer packed the lanes into the west and south of the taller
core and left its north-east third nearly empty, so the gain in area did not spread the loop logic, while the
drain's wires to the ``blk_`` pins on the east edge grew longer. The doubled M5 straps also take twice the M5
tracks (about 14% of them). The next step is to compare the loop stages' wire lengths and layers with F5's at
global route, and to place at a density that uses the whole core, before any other change.

Utilization of the routed core is 50.4% (limit 51%, ``scripts/check_utilization.py``), SLVT 4.2% (1,596 of
38,003 cells), and the port registers' clock latency at SS is 300.5 ps on average, from 228.9 to 359.3 ps.

.. image:: acc_bank_routed.png
   :width: 480

Sign-off
--------

``signoff run`` ran on both routed partitions with every check but design, bench, coverage, mutants, gatesim,
rtl and the project checks (bank at ``-j 8``, 12 minutes; readout at ``-j 5``, 20 minutes; the bank also without
antenna). Neither says PASS; every failure is on a row of ``signoff/pending``.

.. list-table:: Sign-off of the routed partitions, run F6
   :header-rows: 1

   * - Check
     - ``acc_bank``
     - ``acc_readout``
   * - Verdict
     - SIGNOFF PARTIAL, 17 passed
     - SIGNOFF PARTIAL, 19 passed
   * - routing, drc, lvs, placement, grid, macros, structure, crossings, equiv, size
     - pass
     - pass
   * - slack
     - hold -58.0 ps at FF, -38.8 ps at TT, -5.0 ps at SS on one SRAM's write data; setup passes
     - pass in both modes at every corner
   * - power, ir
     - 66.4 mW; drop 0.50% on VDD and 0.58% on VSS (limit 0.5%)
     - 13.0 mW; drop 0.37% and 0.26%, pass
   * - clocks
     - port skew 101.8 ps at SS (limit 62.5), clock-pin slew at TT 117.8 ps on 16 pins (limit 60)
     - port skew 84.2 ps at SS, clock-pin slew at TT 90.8 ps on 10 pins
   * - electrical
     - slew on 212 pins at SS (worst 0.566 ns)
     - slew on one pin (0.3227 ns)
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - pass

The doubled M5 straps took the bank's drop from 0.82% and 0.89% to 0.50% and 0.58%; what is left sits at the
new SRAM clock buffers beside the macro row. The clock changes did not do what they were for: the far-sink and
SRAM buffers left both partitions' clocks worse than in F5, and the early leaves that made the bank's port skew
were not balanced, because that step was taken out (see above).

What was not run
----------------

Coverage, mutants and gatesim were not run on the routed partitions; coverage and mutants ran on the RTL with the
new macro model (bank and top, ``-j 2``). Scan shift, flat timing and port clock skew were not run on F6. The bank's
ECO stage was stopped before its route, and the top was not routed, so its DRC, LVS, slack, clocks and
electrical checks were not run on the frozen outline. The final design was not placed in the frozen outline.

Next
----

* The bank's placement must use the whole taller core (loop stages 113.8 ps against 187), judged at global route
  against F5's wire lengths.
* The clock changes of this run are to be judged leaf by leaf on the routed trees: the SRAM buffers moved the
  bank's worst hold and IR drop to the macro row, and both partitions' port skew and clock-pin slew grew.
* Balancing of early leaves needs a way that keeps the resizer's parasitics consistent, for example on the tree
  stage's own estimate with a routed-wire correction.
* The top's ingress column clock spread (about 90 ps from ``gen_slice[0]`` to ``gen_slice[3]``) is what the
  ``mxu_`` budget loses; it comes before routing the top again.
