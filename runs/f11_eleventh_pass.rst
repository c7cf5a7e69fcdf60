F11: eleventh pass, the readout signed off and the bank's ECO stage given up on its first route
==============================================================================================

Run F10 left the readout open only on hold, by 5.3 ps at FF on six ``blk2_data`` inputs into ``gather_q``, and
the bank's ECO stage unrouted. This run repeats both ECO stages on the partitions' first routes of run F9, with
more hold kept in hand when a level is routed again (``reroute_hold_margin``, commit 9153f84). The bank ran at 9
threads and the readout at 5, side by side.

Hold kept in hand for the reroute
---------------------------------

The readout's misses of run F10 sat behind the gather gate, whose clock the clock ECO had moved onto a longer
wire. The ECO stage times that wire by its load alone until it is routed, so once routed the gather registers
were clocked later than the repair had assumed, and their input paths lost 20 ps of the 15 ps that the repair
had left. The margin for a level that the ECO routes again is now a setting of each level, 15 ps above
``hold_margin`` in the partitions (25 ps in all) and 5 ps at the top as before.

.. list-table:: ECO stage on the first routes of run F9 (``12_eco.log``)
   :header-rows: 1

   * - Figure
     - ``acc_readout``
     - ``acc_bank``
   * - Before repair, extracted, setup / hold
     - -23.1 / -3.2 ps
     - -35.7 / -18.1 ps
   * - Port registers at SS, before and after the clock ECO
     - 363.6 to 467.7 ps, then 356.6 to 417.8 ps (mean 378.2 ps)
     - 291.2 to 498.3 ps, then 340.4 to 398.9 ps (mean 364.8 ps)
   * - Slew and long-wire buffers
     - 198
     - 1,424 on 1,168 nets
   * - Hold buffers (run F10, 10 ps less margin)
     - 1,923 (124)
     - 2,082 (369)
   * - Estimated after repair, setup / hold
     - +16.0 / +25.0 ps
     - +11.7 / +25.0 ps
   * - Cells added / resized
     - 2,157 / 34
     - 3,515 / 59

The extra 10 ps of margin costs far more cells than the first 15 ps did, because both partitions have about 2,000
input paths whose hold slack at FF lies between 15 and 25 ps.

Routes
------

The readout's route of everything off the clock tree ended clean after 17 passes (14,079, 1,441, 844, 57, 17,
14, 14, then one violation for eight passes, then 0). Its ECO stage took 3 hours 40 minutes at 5 threads.

The bank's route did not converge: 31,123, 3,307, 2,125, 855, 776, 738 and 729 violations after seven passes,
at about 8 minutes a pass by then, against 17,440, 2,537, 1,793, 27 and 0 for its first route of run F9. It was
stopped after 3 hours 40 minutes, because at that rate its remaining 25 passes would have run past the end of
the session with hundreds of violations left. Its router report is written only at the end of the route, so
where the violations lay was not read. The 3,515 cells that the ECO stage placed into the routed bank are the
likely cause: detailed route found about 1,800 new cells hard in run F10 and twice as many did not route here.

The bank is therefore taken back to its floorplan, so that its long wires are buffered at placement
(``max_wire_length`` of 60 um in the repair stage, set in run F9 but not yet run) and the ECO stage has fewer
cells to add. The padding of clock gates at global route is left out of the bank, because global route's
estimate ranks the gated trees differently from the routed tree (run F10) and the ECO stage balances on the
extracted route instead (commit 2ec6c11). That rebuild ran through global route in this session, at 8 threads
(floorplan to placement 6 minutes, repair 1 minute, tree stage 7 minutes, global route stage 60 minutes).

.. list-table:: ``acc_bank`` rebuilt, global route stage (``11_groute.log``)
   :header-rows: 1

   * - Figure
     - Value
   * - Long-wire buffers at placement (``8_repair.log``)
     - 1,430 on 1,118 wires over 60 um
   * - Slew and long-wire buffers at global route
     - 289 on 164 nets, 104 cells resized
   * - Setup at SS, before and after repair (estimate)
     - -238.6 ps, then -17.5 ps (TNS -88.9 ps)
   * - Hold at FF after repair (estimate)
     - +9.3 ps
   * - Overflow
     - 72 on the first global route (8 horizontal, 6 vertical at most), 101 on 87 edges after the repairs

Setup is within 5% of the period, but global route left overflow on M2 to M6 alike. Grouped by place from the
stage's congestion report, 76 of its 87 edges are horizontal and they lie beside mantissa macros 2 and 3
(x = 80 to 100 um and 140 to 150 um), below the macros' top edge at 34.7 um, 27 of them within 10 um of the
south edge. Detailed route was not started on it. The congestion map picture and the nets through those spots
were not read in this session.

Readout sign-off
----------------

``signoff run`` on the readout, first without the function checks (``-j 5``, 21 minutes), passed every check
but slack, which failed only because its pending row had nothing left to fail under. The row was removed and
``runs/signoff.csv`` took the readout's new figures. The whole run followed at ``-j 6`` (26 minutes) and is the
first whole run of any level to pass::

    PASS  slack        36 of 36 items passed, 305 s
    PASS  bench        15 of 15 items passed, 973 s
    PASS  coverage     4 of 4 items passed, 980 s
    PASS  gatesim      24 of 24 items passed, 1140 s
    PASS  clocks       10 of 10 items passed, 1466 s
    PASS  mutants      2 of 2 items passed, 1547 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acc_readout: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its notes say what it left out or estimated: the output-buffer macros' paths and power rest on their
typical-only views, the DRC deck ran on 40 of the die's 196 windows, 13,805 markers lie in rules that stock
blocks break too, and three control mutants survive (the reset of ``crd_ready`` and of the segment counters, and
``prefetch_valid_q`` stuck at 1, as listed in ``tb/README.rst``).

.. list-table:: ``acc_readout``, run F11 against run F10
   :header-rows: 1

   * - Figure
     - F10
     - F11
   * - Setup WNS at SS, func
     - +9.0 ps
     - +10.4 ps
   * - Hold WNS at FF, func and shift
     - -5.3 ps on 6 endpoints
     - +4.5 ps
   * - Port-register skew at SS (limit 62.5 ps)
     - 56.0 ps
     - 56.7 ps
   * - Clock-pin slew (limit 60 ps)
     - 22.1 ps
     - 22.3 ps
   * - Router violations
     - 0
     - 0
   * - IR drop (limit 0.5%)
     - 0.37%
     - 0.37%
   * - Power on the workload
     - 13.2 mW
     - 13.3 mW
   * - Standard-cell area, utilization
     - 4,317 um2, 47.1%
     - 4,500 um2, 48.3%
   * - Verdict
     - SIGNOFF FAIL, 19 passed (physical checks only)
     - SIGNOFF PASS, 28 passed

The worst hold paths are still the gather inputs (``blk3_data[180]`` into ``gather_q[180]_reg`` at +4.5 ps),
which again lost about 20 ps to the reroute, so the margin now covers what that clock wire costs.

The top
-------

The top was not run. Two changes for its next run come from the trial of run F10. The readout's port registers
are aimed 20 ps after the banks' (``spine_partition_delay``), because ``fab_ready`` passes the port strip's
buffer and about 50 ps of wire before the readout's pin, on a budget that the readout spends to within 17 ps
inside, while the readout's ``fab_`` outputs had 68 ps to spare at the top. The core reset synchronizer is
anchored beside ``core_rst_n`` at the west end of the control strip before global placement
(``place_anchors``). Placed freely it went to the east end (x = 309 um), and its path to ``mxu_row_ready`` on the
west edge missed by 3.7 ps.

What was not run
----------------

The bank's ECO stage was stopped unfinished, so the bank has no new final database or sign-off, and its
figures remain those of run F9. The top was not built on the new partition views. The function checks of the
bank and the top were not run again, since no RTL or testbench changed. The flat timing and the project's own
port clock skew script were not run on the new views.
