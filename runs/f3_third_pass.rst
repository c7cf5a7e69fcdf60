F3: third pass, every level to GDS and the first sign-off runs
==============================================================

This pass took both partitions from their global-route databases of run F1 through detailed route, the ECO
stage, final views, GDS, routed timing and abstracts, ran ``signoff run`` on each (``-j 4`` and ``-j 3``, with
``--record``), and rebuilt the top from its floorplan on the partitions' routed views. The partitions ran at 8
and 7 threads, the top at 8. Commits: detailed route from bd21f64, the ECO stage and final views from e8507b2,
routed timing and the partitions' sign-off runs from d100b1c; the top's stages 1 to 12 (route) from d100b1c and
its ECO stage onward from 53aee2a.

The top's stages from the ECO on were run by a shell loop with the flow's own scripts and command lines, not by
make: the scan-port and SRAM-clock fixes below changed the scripts of stages 7 and 10 while the top was routing,
and make would have restarted it from stage 7. Its stage-11 database therefore comes from the flow before those
fixes.

Partitions: route, ECO and final views
--------------------------------------

.. list-table:: Detailed-route violations
   :header-rows: 1

   * - Level
     - Pass 1
     - Pass 2
     - After the ECO's pass
   * - ``acc_bank``
     - 19,985
     - 4,120
     - 20,664
   * - ``acc_readout``
     - 21,968
     - 6,061
     - 32,649

The first pass and the second give the figures of run F1 again (the router repeats at a fixed thread count).

The ECO stage ran twice. The first attempt extracted the routed database and then routed in the same session;
its first pass had reached 712,542 violations at 30% when it was stopped. Extraction changes the wires it reads
in memory (the router's patches are lost), so the ECO now extracts in a session of its own
(``flow/extract.tcl``) and reads the routed database afresh.

.. list-table:: The ECO stage on the routed partitions, extracted parasitics
   :header-rows: 1

   * - 
     - ``acc_bank``
     - ``acc_readout``
   * - Before: setup WNS at SS, with the loop-stage reserve / hold WNS at FF
     - -61.9 / -167.3 ps (836 hold endpoints)
     - -123.2 / -28.2 ps (789 hold endpoints)
   * - Cells added / resized
     - 1,239 / 18
     - 937 / 75
   * - After repair, as the resizer saw it
     - setup +0.1 ps, hold met
     - setup +38.7 ps, hold -1.5 ps
   * - Nets whose wires were removed
     - 2,216
     - 1,798

The ECO's one pass of detailed route then left five times the violations that the route had left. On a routed
database the router keeps the old wires fixed for its first three passes and works every region in each, so a
pass costs as much as a full one (28 and 30 minutes here), and the new cells, placed among dense logic, found
no room. The ECO stage now keeps the routed database as it is when the repair changes nothing; a repair that
does change cells still needs a better answer (hold repair before detailed route, see below).

.. list-table:: Routed timing of the partitions (``flow/final_timing.tcl``, extracted, one session each)
   :header-rows: 1

   * - Level
     - func SS setup / hold
     - func FF setup / hold
     - shift SS hold
     - shift FF hold
   * - ``acc_bank``
     - -645.4 / -35.7 ps
     - +121.3 / -45.5 ps
     - +19.5 ps
     - -17.2 ps
   * - ``acc_readout``
     - -138.5 / +18.8 ps
     - +116.4 / -5.6 ps
     - +34.3 ps
     - +9.8 ps

The bank's setup miss runs from the lane write registers into the third mantissa SRAM's write data through
chains of HB4 delay cells that the ECO's hold repair added (allowed to cost setup), each taking about 200 ps at
SS on the detoured routes. The cause lies in the clock tree: stage 10 hangs each SRAM's clock pins on the
leaf of the register tree whose driver is nearest, and for that SRAM this was a net of the tree builder's
register tree that also clocks four control registers 150 um apart. At global route the SRAM was clocked at
479 ps against 209 ps for its write-data registers at FF, so its write data needed 193 ps of hold. The same
net gives those control registers 159 ps of clock slew at TT. Stage 10 now takes, for each SRAM pin, the leaf
whose cells with the pin span least (25 to 35 um for the bank's SRAMs, checked on the run-F3 tree).

Sign-off of the partitions
--------------------------

Both ran in full on the final views (``signoff run signoff/LEVEL.toml --record``), 34 minutes for the bank at
``-j 4`` and 46 minutes for the readout at ``-j 3``.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Open (on the pending list)
     - Failed
   * - ``acc_bank``
     - SIGNOFF FAIL
     - 11: lock, design, bench, coverage, mutants, size, structure, crossings, placement, macros, grid
     - 9: gatesim, routing, power, ir, drc, lvs, slack, clocks, electrical
     - 10, each only because the pending list still held a row for a check that now passes: equiv, rtl,
       antenna, corners, parasitics, sdc, constrained, exceptions, levels, record
   * - ``acc_readout``
     - SIGNOFF FAIL
     - 11, the same as the bank's
     - 9, the same as the bank's
     - 10, the same stale rows

The pending list has since been rewritten level by level from these runs. What the open checks found:

* gatesim: every netlist run failed from a random start state. The bench held both reset pins low from time
  0, so the reset synchronizers' asynchronous assertion, which acts on a falling edge in simulation, never
  acted, and the AHB outputs were checked before the synchronized reset reached them. Silicon clears those
  flops while the pin is low. The bench's power-on reset now falls 50 ps in, before any clock edge; the bench
  passes 16 of 16 runs on the RTL with it (``signoff run --only bench``, ``-j 2``).
* gatesim on the final netlists, power and ir: the scan chains' last flops drove ``scan_out`` directly, and
  the bench checks that ``scan_out`` is low in functional operation, as the specification's scan ports say.
  Stage 7 now reaches each ``scan_out`` through an AND with ``scan_mode`` (checked on the bank: four AND2 cells,
  each between its chain's last flop and its port). Without a passing workload on the final netlist, power
  and IR drop had no activity to read.
* routing, drc, lvs: the unconverged routes above (604 and 431 shorts).
* slack, clocks, electrical: the figures above; slew over 0.32 ns on 429 and 423 pins, mostly hold cells on
  detoured routes.

Own checks on the routed views
------------------------------

``make -k flat-timing utilization channels port-clock-skew`` ran on the final views of run F3 (the scan shift
was left out: the partitions were rebuilt from stage 7 before it could run, which rewrote their chain lists).
``scripts/vt_share.py`` ran on the three final databases, and ``tests/four_state/run.sh`` on the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (sta, each level's final netlist and SPEF)
     - FAIL: func setup -642.8 ps at SS and -161.4 ps at TT (the bank's SRAM write data); func hold -33.2,
       -40.3 and -43.6 ps at SS, TT and FF; shift hold -2.2 ps at FF; shift setup met
   * - Utilization inside each partition's core
     - FAIL: bank 55.5% against 51% (50.4% placed; the ECO's hold cells and repair); readout 50.2% against 54%
   * - Plain channels between partitions
     - PASS: 6.65 um at the widest, against 12 um
   * - Port clock skew
     - FAIL at SS, TT and FF (limit 30 ps): at SS the banks' port registers spread 60.6 ps and the readout's
       44.3 ps, the readout's mean arrival is 72 to 94 ps after the banks', and the top's own port registers
       spread 483 ps
   * - SLVT share
     - PASS: bank 2.7%, readout 0.2%, top 0.8%, against 32%
   * - Four-state simulation after reset (Icarus, RTL)
     - PASS: 64 cycles after reset, no control output unknown

Top on the partitions' routed views
-----------------------------------

.. list-table:: The top through global route, SS for setup and clock arrivals, FF for hold
   :header-rows: 1

   * - 
     - Run F3
   * - Placed setup WNS, ideal clocks
     - +12.6 ps
   * - Partitions' registers before padding (pin plus the view's insertion delay)
     - 453 to 565 ps
   * - Partitions' registers after padding / top registers before the root was padded
     - 556 to 570 ps / 643.5 ps
   * - Hold cells after the tree
     - 463
   * - Setup / hold WNS after the tree
     - -45.3 / -17.2 ps
   * - Global-route overflow
     - 0
   * - Setup / hold WNS after global route
     - -46.4 ps (TNS -224 ps) / -4.9 ps
   * - Detailed route, violations after passes 1 and 2
     - 7,801 and 1,163
   * - ECO: before (setup / hold), cells added / resized
     - -36.8 / -10.9 ps, 105 / 91

The top's routed timing (``flow/final_timing.tcl``, on the partitions' views): func setup -38.8 ps at SS (TNS
-208.6 ps, 30 endpoints), hold +16.1 ps at SS and +9.1 ps at FF; shift mode met at both corners.

``signoff run signoff/kingman_acc.toml -j 8 --record`` (commit 28e317d) ran every check up to DRC and then ended
without a verdict: the kernel stopped the sign-off command's own process at 41 GB while it read the 204 MB top
GDS, with flat timing and the CI pre-check running beside it. Its checks up to then:

* passed: lock, size, design, bench (16 of 16), coverage (100% of lines and branches, 6 of 525 points
  excluded), mutants (28 of 30, 20 of 20; the two survivors are the ones ``tb/README.rst`` shows cannot be
  told apart at the ports), and, with stale pending rows that are now removed, antenna, grid, placement,
  parasitics, equiv, corners, macros, clocks, exceptions, constrained, sdc and rtl;
* open: structure (``ahb_htrans[0]`` unread, now listed under ``[[allow]]`` with its reason), electrical (36
  slew and 8 capacitance misses at SS), slack (the ingress gates), power and ir (the workload fails on the
  final netlist's scan outputs), crossings (one bridge response register named ``_25665_`` by synthesis),
  gatesim (from the all-ones start, the bank SRAM wrapper's assertion fires at the first edge, before the
  synchronous reset has cleared the enables), routing (3,113 violations);
* not reached: drc, lvs, levels, record.

A DRC run of the top alone (``--only drc``, ``-j 12``, its own output folder) ran 17 minutes without ending and
was stopped at landing.

Setup at the top misses at the ingress slice gates' enables from ``mxu_row_valid`` as in run F2. An
experiment on the F2 tree removed the root buffer under each split gate and drove the leaf buffers from a
larger gate, with a delay cell before it: ICGx4 raised the enable slack from -23.2 to -5.7 ps but clocked the
gate's registers 38 ps later, and ICGx8DC brought no gain (its setup time is larger). It was not adopted.

Open after this pass
--------------------

* Detailed routing of the partitions does not converge, and an ECO that changes cells makes it worse. Hold
  repair should happen before detailed route, so that the ECO changes little or nothing.
* The partitions are being rebuilt from stage 7 with the scan-port gate and the SRAM clock fix; the top must
  follow on their new views.
* Setup at the top at the ingress gates' enables.
