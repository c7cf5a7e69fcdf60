Runs
====

Each row is one run of the flow on a level, from the commit named in its record. Up to placement, timing is at
SS (0.63 V, 100 C) with scan flops, clock gates, 5% OCV, 10% on the SRAM macros, 38 ps of setup uncertainty and
ideal clocks. From the clock tree on, clocks are propagated and hold is read at FF. Area is the standard-cell
area without fill and taps, and utilization is that area plus the macros inside the level's own core.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - P0
     - ``acc_bank``
     - detailed placement
     - -0.0
     - 0
     - not run
     - not run
     - not run
     - 5,101
     - 51.3%
   * - P0
     - ``acc_readout``
     - detailed placement
     - -939.6
     - -303,975
     - not run
     - not run
     - not run
     - 3,540
     - 55.6%
   * - P0
     - ``kingman_acc``
     - detailed placement
     - -289.6
     - -289.6
     - not run
     - not run
     - not run
     - 2,727
     - see note
   * - P1
     - ``acc_bank``
     - detailed placement
     - +143.7
     - 0
     - not run
     - not run
     - not run
     - 4,666
     - 50.4%
   * - P1
     - ``acc_readout``
     - detailed placement
     - +16.2
     - 0
     - not run
     - not run
     - not run
     - 3,786
     - 54.8%
   * - P1
     - ``kingman_acc``
     - detailed placement
     - +12.6
     - 0
     - not run
     - not run
     - not run
     - 2,878
     - see note
   * - P2
     - ``acc_readout``
     - detailed placement, then a trial global route
     - +2.5
     - 0
     - not run
     - left after the first pass
     - not run
     - 3,792
     - 54.9%
   * - P2
     - ``acc_bank``
     - trial global route on the P1 placement
     - +143.7
     - 0
     - not run
     - 0
     - not run
     - 4,666
     - 50.4%

   * - R1
     - ``acc_readout``
     - trial global routes of five floorplans
     - n/a
     - n/a
     - not run
     - 76,446 down to 914
     - not run
     - 3,792
     - 54.9% to 46%
   * - F1
     - ``acc_bank``
     - detailed route, first pass, not converged
     - -7.4 after global route
     - -26.6
     - -195.4 after global route
     - 54
     - 3,267 after 3 passes
     - 5,170
     - 50.4% placed
   * - F1
     - ``acc_readout``
     - detailed route, first pass, not converged
     - +5.2 after global route
     - 0
     - -39.7 after global route
     - 1,192
     - 6,061 after 2 passes
     - 4,150
     - 46.9% placed
   * - F1
     - ``kingman_acc``
     - global route, stopped on its overflow limit
     - -108.2 after the tree
     - -4,612.5
     - -31.5 after the tree
     - 46,041
     - not run
     - 4,076
     - see note
   * - F2
     - ``kingman_acc``
     - global route on the partitions' clock-tree views; detailed route running at landing
     - -31.9 after global route
     - -152.9
     - +5.8 after global route
     - 0
     - 8,832 after the first pass
     - not read
     - see note
   * - F2
     - ``acc_bank``, ``acc_readout``
     - detailed route again from F1's global route, two passes
     - as F1
     - as F1
     - as F1
     - as F1
     - running at landing
     - as F1
     - as F1
   * - F3
     - ``acc_bank``
     - GDS, routed timing, abstracts, full sign-off (FAIL)
     - -645.4 routed
     - -2,706.7
     - -45.5 routed
     - 54 (F1)
     - 4,120 after two passes, 20,664 after the ECO
     - 5,297
     - 50.4% placed
   * - F3
     - ``acc_readout``
     - GDS, routed timing, abstracts, full sign-off (FAIL)
     - -138.5 routed
     - -457.3
     - -5.6 routed
     - 1,192 (F1)
     - 6,061 after two passes, 32,649 after the ECO
     - 4,246
     - 46.9% placed
   * - F3
     - ``kingman_acc``
     - GDS on the partitions' routed views, routed timing, full sign-off (FAIL)
     - -38.8 routed
     - -208.6
     - +9.1 routed
     - 0
     - 1,163 after two passes, 3,113 after the ECO
     - not read
     - see note
   * - F4
     - ``acc_bank``
     - GDS (route capped at two passes, no ECO), routed timing, abstracts, sign-off without coverage and mutants (FAIL)
     - +28.5 routed
     - 0
     - -69.6 routed
     - 139
     - 1,919 after two passes
     - 5,126
     - 54.3% routed
   * - F4
     - ``acc_readout``
     - as ``acc_bank``
     - -235.8 routed
     - -2,903.1
     - +8.9 routed
     - 104
     - 3,782 after two passes
     - 4,230
     - 50.1% routed
   * - F4
     - ``kingman_acc``
     - global route on the partitions' F3 views; route stopped in its second pass
     - -51.1 at global route
     - -3,504
     - +1.3 at global route
     - 0
     - 9,200 after the first pass
     - 3,549
     - see note
   * - F5
     - ``acc_bank``
     - GDS (route converged, ECO left out), routed timing, abstracts
     - +47.6 routed
     - 0
     - -21.8 routed
     - 292
     - 0 after seven passes
     - 5,104
     - 54.1% routed
   * - F5
     - ``acc_readout``
     - GDS through the ECO, routed timing, abstracts, sign-off without coverage and mutants (FAIL on stale rows; clocks and slew open)
     - +34.4 routed
     - 0
     - +10.7 routed
     - 135
     - 0 after eight passes and after the ECO
     - 4,172
     - 49.7% routed
   * - F5
     - ``kingman_acc``
     - routed on the partitions' views of global route, ECO left out, final database and routed timing
     - -19.2 routed
     - -816.9
     - +0.8 routed
     - 0
     - 0 after seven passes
     - 3,479
     - see note
   * - F6
     - ``acc_bank``
     - routed on the frozen outline, ECO left out, final database, routed timing and sign-off run
     - +62.7 routed
     - 0
     - -58.0 routed
     - 0
     - 0 after eight passes
     - 5,179
     - 50.4% routed
   * - F6
     - ``acc_readout``
     - routed on the frozen outline, ECO, final database, routed timing and sign-off run
     - +2.1 routed
     - 0
     - +10.4 routed
     - 111
     - 0 after the route and after the ECO
     - 4,209
     - 46.5% routed
   * - F6
     - ``kingman_acc``
     - global route on the partitions' views of their tree stage
     - -26.2
     - -1,285
     - +9.2
     - 0
     - not run
     - 3,416 placed
     - see note
   * - F7
     - ``acc_bank``
     - ECO stage on the routed database of F6, whole bank routed again from its guides, final database, routed timing and sign-off run
     - +68.9 routed
     - 0
     - -7.1 routed
     - 0 (F6)
     - 0 after seven passes
     - 5,190
     - 50.5% routed
   * - F7
     - ``kingman_acc``
     - routed on the partitions' routed views of F6, ECO stopped, final database, routed timing and sign-off run
     - -56.4 routed
     - -1,511
     - -28.5 routed
     - 0
     - 0 after six passes
     - 3,454
     - see note
   * - F8
     - ``kingman_acc``
     - rebuilt from the floorplan on segmented partition supply pins and a denser M8 mesh, routed, ECO stage with the whole top routed again, final database, routed timing and sign-off run
     - -23.7 routed
     - -24.1
     - +7.1 routed
     - 0
     - 0 after seven passes
     - 3,397
     - see note
   * - F8
     - ``acc_bank``
     - tree and global route with centred leaf buffers, a 12 um leaf reach, clock cells clear of the macros and padded clock gates
     - -72.4 at global route, against the loop stages' 187 ps
     - -5,891
     - -23.4 at global route
     - 0
     - not run
     - not read
     - not read
   * - F8
     - ``acc_readout``
     - tree and global route with centred leaf buffers, a 12 um leaf reach and padded clock gates
     - +0.5 at global route
     - 0
     - -8.8 at global route
     - 112
     - not run
     - not read
     - not read
   * - F14
     - ``acc_bank``
     - ECO and hold stages on the F13 first route, final database, views and whole ``signoff run`` (SIGNOFF OPEN on slew)
     - +8.7 routed
     - 0
     - +9.6 routed
     - 0 (F13)
     - 0 after the ECO's 10 passes and the hold stage's 5
     - 5,494.5
     - 52.0%
   * - F14
     - ``kingman_acc``
     - RTL of commit cda42f5 from synthesis, first route on the bank's first-route views, trim, ECO, hold and final stages on the partitions' final views, whole ``signoff run``
     - -8.3 routed
     - -16.2
     - +8.7 routed
     - 0
     - 0 after 5 passes, 0 after the ECO's 5 and the hold stage's 4
     - not read
     - not read
   * - F13
     - ``acc_readout``
     - rebuilt from synthesis on an empty build folder, through the ECO stage and the new hold stage, final database and its whole ``signoff run`` (SIGNOFF PASS)
     - +5.5 routed
     - 0
     - +10.3 routed
     - 114 (after the stage's repairs)
     - 0 after 14 passes, 0 after the ECO's 12 and the hold stage's 5
     - 4,533
     - 48.5%
   * - F13
     - ``acc_bank``
     - rebuilt from synthesis through detailed route, stopped at its 32-pass limit
     - +18.2 estimated
     - 0
     - +3.2 estimated
     - 0
     - 10 after 32 passes
     - not read
     - not read
   * - F13
     - ``kingman_acc`` (trial)
     - RTL of commit cda42f5 on the readout's F13 first route and the bank's F13 global route stage (placement-estimate views), through the ECO and hold stages; not signed off
     - -20.2 routed
     - -189.0
     - +5.7 routed
     - 0
     - 0 after its route, the ECO's route and the hold stage's
     - not read
     - not read
   * - F12
     - ``kingman_acc`` (trial)
     - on the bank's F9 and the readout's F11 views in a worktree of 09cbfc5: floorplan to the final database with its ECO stage; not signed off
     - -27.2 routed
     - -104.5
     - +7.6 routed
     - 0
     - 0 after five passes, and 0 after the ECO's six
     - not read
     - not read
   * - F12
     - ``acc_bank``
     - global route stage again with no M6 tracks kept free, then detailed route
     - -69.2 estimated
     - -568.9
     - +11.8 estimated
     - 0 (1 after the stage's repairs)
     - 0 after 13 passes
     - not read
     - not read
   * - F11
     - ``acc_readout``
     - ECO stage with 15 ps more hold in hand on the F9 first route, everything off the clock tree routed again, final database, routed timing and sign-off runs
     - +10.4 routed
     - 0
     - +4.5 routed
     - 0 (F8)
     - 0 after 17 passes
     - 4,500
     - 48.3% routed (sign-off figure)
   * - F11
     - ``acc_bank``
     - ECO stage with 15 ps more hold in hand on the F9 first route (3,515 cells added), everything off the clock tree routed again; stopped, not converging
     - +11.7 estimated
     - not read
     - +25.0 estimated
     - 0 (F8)
     - 729 after seven passes, stopped
     - not read
     - not read
   * - F11
     - ``acc_bank``
     - rebuilt from the floorplan with long wires buffered at placement and no clock-gate padding, through global route
     - -17.5 estimated
     - -88.9
     - +9.3 estimated
     - 72 (101 after the stage's repairs)
     - not run
     - not read
     - not read
   * - F10
     - ``acc_readout``
     - ECO stage with the clock ECO on the F9 first route, everything off the clock tree routed again, final database, routed timing and sign-off run
     - +9.0 routed
     - 0
     - -5.3 routed
     - 0 (F8)
     - 0 after nine passes
     - 4,317
     - 47.1% routed (sign-off figure)
   * - F10
     - ``acc_bank``
     - ECO stage with the clock ECO on the F9 first route, everything off the clock tree routed again; stopped unfinished at the end of the session
     - +11.7 estimated
     - not read
     - +15.0 estimated
     - 0 (F8)
     - 2,101 after three passes, stopped
     - not read
     - not read
   * - F10
     - ``kingman_acc`` (trial)
     - port strip, on the F9 partition views in a scratch folder: scan insertion to the final database with its ECO stage; not signed off
     - -5.2 routed
     - -8.9
     - +7.9 routed
     - 0
     - 0 after seven passes, and 0 after the ECO's seven
     - not read
     - not read
   * - F9
     - ``acc_bank``
     - detailed route of the F8 global route, ECO stage with the whole bank routed again, final database, routed timing and sign-off run
     - -50.1 routed
     - -52.0
     - -13.1 routed
     - 0 (F8)
     - 0 after five passes
     - 5,179
     - 50.4% routed
   * - F9
     - ``acc_readout``
     - detailed route of the F8 global route, ECO stage routed again after DRT-1231, final database, routed timing and sign-off run
     - -39.0 routed
     - -246.4
     - +7.8 routed
     - 112 (F8)
     - 690 after 32 passes
     - 4,305
     - 47.1% routed (sign-off figure)
   * - F9
     - ``acc_bank`` (trial)
     - tree stage with loads-centred buffers and far loads of any kind split off, then global route with padding, stopped before repair
     - not read
     - not read
     - not read
     - 18
     - not run
     - not read
     - not read
   * - F7
     - ``acc_bank`` (final design)
     - detailed placement in the frozen outline
     - +78.9
     - 0
     - not run
     - not run
     - not run
     - 5,086
     - 49.3%
   * - F0
     - ``acc_bank`` (final design)
     - detailed placement in the base outline
     - +107.5
     - 0
     - not run
     - not run
     - not run
     - 5,125
     - 53.7%

The top's utilization of 87% counts the partitions as macros and so says nothing about its own logic, which sits in
the ingress column and the control strip.

Records: :doc:`p1_placement` (the first placement of every level), :doc:`cell_counts` (the choice of
``ACC_WIDTH``), :doc:`r1_readout_congestion` (the readout's floorplan against its global route),
:doc:`f1_first_pass` (the first run of every level through routing), :doc:`f2_second_pass` (the top's
spine and floorplan, and the bounded route of the partitions), :doc:`f3_third_pass` (every level to GDS and its
first full sign-off run), :doc:`f4_fourth_pass` (hold before detailed route, and the route's convergence), :doc:`f5_fifth_pass` (pins clear
of the straps, and the first clean routes), :doc:`f6_sixth_pass` (the frozen outlines, and the repairs before route), :doc:`f7_seventh_pass` (the bank's ECO, the top routed on the frozen outline, and the final design in it), :doc:`f8_eighth_pass` (the top's IR drop, and the partitions' clock trees) and :doc:`f0_final_trial` (the final design placed
in the base outline). F1's bank and readout WNS and TNS include the bank's 187 ps loop-stage
reserve on its loop registers; the top's F1 figures rest on partition views of their clock-tree stage. F3's
routed figures are ``flow/final_timing.tcl`` at SS (setup) and FF (hold) in functional mode, without the reserve,
and its cell areas are sign-off's.
