F12: twelfth pass, the rebuilt bank routed
==========================================

Run F11 left the bank rebuilt through global route, with setup within 5% of the period but 101 overflowing
edges. This run finds the cause of that overflow, repeats the bank's global route stage without it and takes the
bank through detailed route and the ECO stage. Beside it the top ran as a trial, in a scratch worktree at
commit 09cbfc5, on the bank's views of run F9 and the readout's of run F11, to try the two top changes of run
F11. The bank ran at 8 and 9 threads, the top at 4 and 5.

Overflow over the bank's macros
-------------------------------

The bank's SRAM macros block M1 to M4, so M6 is the only horizontal layer over them. Of the 87 overflowing edges
of run F11, 45 lay over mantissa macro 2 and 19 over mantissa macro 3, each over by one track. A script read the
nets of the global route stage's database whose pins lie on both sides of a macro: 383 of them cross macro 2 and
554 cross macro 3 with every pin below the macros' top edge (34.7 um). With 15% of M6 kept free, each gcell over
a macro offered six or seven tracks, and on the rows of M6 power straps only one. M6 carries no cell pins, so
detailed route has no use for spare M6 tracks, and the bank now keeps none (commit 4cc914d).

.. list-table:: ``acc_bank`` global route stage, F11 against F12 (``11_groute.log``)
   :header-rows: 1

   * - Figure
     - F11
     - F12
   * - Overflow, first global route
     - 72
     - 0
   * - Overflow after the repairs (congestion report)
     - 101 on 87 edges
     - 1 on 1 edge (x = 117.4 um, y = 53.0 um)
   * - First global route, wire and time
     - 547,270 um, 17 minutes
     - 476,649 um, 3 minutes
   * - Setup at SS before repair, with the loop stages' 187 ps (estimate)
     - -238.6 ps
     - -258.3 ps
   * - Setup after repair, with the loop stages' 187 ps (estimate)
     - -17.5 ps (TNS -88.9 ps)
     - -69.2 ps (TNS -568.9 ps)
   * - Hold at FF after repair (estimate)
     - +9.3 ps
     - +11.8 ps
   * - Stage time at 8 threads
     - 60 minutes
     - 17 minutes

The setup repair stopped at its pass limit on the drain registers' ``blk_data`` outputs (-52.2 ps). Without the
loop stages' 187 ps the worst slack by the global route estimate is +78.1 ps (a probe that routed the same
database globally again), and the bank was routed from this database.

Port paths and the loop stages' margin
--------------------------------------

The flow gives the loop stages' registers their 187 ps as extra setup uncertainty on their clock pins while it
repairs. The port budgets of the bank's SDC count from one register's clock pin, the one nearest the mean clock
arrival, and that register (``g_lane[13].u_lane.write_mantissa[20]_reg``) is itself in loop stage 3. Every output
path then carried the same 187 ps (225 ps of uncertainty in the report of ``blk_data[451]``), so the repair of
placement and global route worked on ``blk_data`` paths that had 186 ps to spare against the real budget, and
stopped there. The reference register now keeps the plain 38 ps (commit c4a33f1). The bank's stages up to global
route of this run were made before that change, so they carry the cells that the repair spent on those outputs.
The ECO stage ran with it.

The top as a trial
------------------

The top ran from its floorplan on the bank's views of run F9 and the readout's of run F11, in a worktree of
commit 09cbfc5 with its own build folder, at 4 threads to global route and 5 from detailed route on. Both
changes of run F11 took effect. The core reset synchronizer's two flops were anchored beside ``core_rst_n``
before global placement. The spine aims the readout's port registers 20 ps after the banks', but a pad buffer
adds about 30 ps and a branch stops within 15 ps of the latest, so the readout came out about 8 ps after the
banks' mean (banks 580 to 595 ps, readout 595 ps at SS by the placement estimate).

.. list-table:: ``kingman_acc`` trial, to detailed route (stage logs)
   :header-rows: 1

   * - Figure
     - Value
   * - Floorplan to the tree stage
     - 8 minutes (tree stage 4 minutes)
   * - Global route stage
     - 21 minutes, overflow 0, 5,625 hold buffers
   * - Setup at SS / hold at FF after global route (estimate)
     - -78.6 ps (TNS -4,621 ps) / +9.7 ps
   * - Detailed route
     - 87 minutes at 5 threads, 8,833, 991, 644, 13, 0 violations, 206,379 um of wire

A probe that routed the global route stage's database again read ``fab_ready`` at -72.5 ps and 305 of the
ingress's ``mxu_row_data`` registers at up to -39.1 ps at SS. On ``fab_ready`` the input budget counts from the
top's reference register, which global route's estimate clocks at 641 ps, while the readout's pin is reached at
227 ps. The ``mxu_row_data`` paths each pass three hold buffers (90 to 100 ps each at SS). They are needed because
the ingress registers' clock sits on a branch of long wires, while the reference register's branch is padded by
eight delay buffers, and the kit has one RC set for every corner, so at FF the cells speed up and the wires do
not. At FF the ingress registers are clocked 72 ps after the reference in the hold check (417 against 345 ps),
at SS 81 ps after it (642 against 560 ps), where the nominal gap at SS is about 21 ps and the rest is the 5%
derate on the 360 ps of clock path that the two do not share. Run F10's trial read these paths 30 to 40 ps
better once routed and after its ECO stage.

The bank's route
----------------

Detailed route of the rebuilt bank at 9 threads ended clean after 13 passes in 2 hours 59 minutes (15,816, 2,364,
1,542, 85, 62, 55, then 7 for four passes, 3 for two, then 0), with 404,245 um of wire. Its first four passes
ran as fast as the route of run F9, and the last few violations took the other 70 minutes.

.. figure:: acc_bank_f12_route.png

   ``acc_bank`` after its first route in run F12 (``flow/picture.tcl`` and ``scripts/layout_picture.py`` on
   ``12_route.odb``): flops green, other cells blue, the eight macros red along the south edge.

The cells crowd the west and middle of the bank, on the side of its update pins, and leave the north-east
above mantissa macros 4 to 6 nearly empty, so the lanes' logic spreads across the macros and many of their
nets cross over them.

The ECO stage and the drain's word gate
---------------------------------------

On the extracted route, before any change, the bank read +113.0 ps of setup at SS and +1.8 ps of hold at FF
against the plain SDC. Its port registers were clocked from 298.0 to 468.0 ps against a mean of 364.6 ps over
every register. The latest were the drain's 42 word registers (438 to 468 ps), whose gate hung behind a leaf
(77.6 ps at its load) and a far-load buffer that it shared with another load. The clock ECO then removed a
gate's driving buffer only when the gate was its last load, so it lifted four buffers inside the word gate's
tree and left that tree at 446.8 ps, 81.5 ps after the mean, where the limit is 62.5 ps. The first ECO stage
was stopped after its repair (2,121 hold buffers at 25 ps of margin) and before its route. The clock ECO now
moves a late gate up one buffer a round also when it shares that buffer, never onto another gate's output or
the clock port (commit 70d7664). Run on the same extracted route, it moved the word gate to the leaf's driver
in two rounds and put the port registers between 339.1 and 395.1 ps, against 364.6 ps. The ECO stage was
started again with it at 13 threads.

The top's route and ECO stage
-----------------------------

The top's ECO stage (110 minutes at 5 threads) read -52.2 ps of setup at SS and -6.6 ps of hold at FF on its
extracted route, added 49 long-wire and 97 hold buffers, swapped 699 cells to SLVT and routed every signal
again, clean after six passes (9,096, 1,161, 747, 5, 1, 0). ``flow/final_timing.tcl`` on its final database, run
by hand in the worktree (not through make):

.. list-table:: ``kingman_acc`` trial, routed with its ECO stage (``reports/final_*.txt``)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (TNS)
     - Hold WNS
   * - func, SS
     - -27.2 ps (-104.5 ps)
     - +19.2 ps
   * - func, TT
     - +111.2 ps
     - +13.1 ps
   * - func, FF
     - +168.9 ps
     - +7.6 ps
   * - shift, SS
     - +1,030.9 ps
     - +29.1 ps
   * - shift, FF
     - +1,130.8 ps
     - +9.4 ps

The slew and capacitance report of func at SS is empty. Three paths miss setup at SS:

* ``u_ingress.row_addr[1]_reg`` into bank 0's update inputs, -27.2 ps: the address passes a buffer that drives
  32 loads at 110 ps of slew and an OR3 gate that drives 11 fF, on the bank's views of run F9, which ask the same
  of these inputs as in run F10 (+10.6 ps there by the placement estimate).
* ``fab_ready`` into the readout, -13.7 ps (-5.2 ps in run F10): the readout came only 8 ps after the banks,
  not 20.
* The core reset synchronizer into the readout's ``fab_valid`` arc and out at ``fab_valid``, -10.2 ps. Anchored
  at the west end beside ``core_rst_n``, the synchronizer is now 300 um from the readout, where its path to
  ``mxu_row_ready`` on the west edge had missed by 3.7 ps with the synchronizer at the east end (run F10). Both
  paths start at the same flop, so neither end of the control strip serves both.

The top's clock reaches its own registers through six pad buffers at the spine's root and 13 delay buffers at
the root of its own tree (about 600 ps at SS), so that they meet the partitions' port registers. Every path
between two of its branches carries the 5% derate on several hundred picoseconds of clock path that the two do
not share.

Where the run stands
--------------------

The bank's second ECO stage ended clean after 11 passes (18,678, 2,177, 1,392, 161, 100, 95, 54, 26, 26, 26, 0)
in 3 hours 10 minutes at 13 threads, and its final database was written. ``flow/final_timing.tcl`` on it, run by
hand in func only: setup +80.8 ps at SS, +158.1 ps at TT and +184.0 ps at FF, but hold -22.9 ps at SS (TNS
-378.7 ps), -46.0 ps at TT and -62.0 ps at FF (TNS -6,220 ps), where the ECO's estimate had left +25.0 ps; loop
stages 126.5, 174.2 and 173.6 ps at SS against 187 ps. The hold paths were not read before the session ended. Its
views and sign-off were not made, so the bank has no final database, views or sign-off from this run, and its
figures remain those of run F9. The top's trial is not signed off and its views were not kept for use.

What was not run
----------------

No ``signoff run`` was made in this run. The function checks were not run again, since no RTL or testbench
changed. The flat timing and the project's port clock skew script were not run. The top's trial used the
bank's views of run F9, and the reset synchronizer's new place in the middle of the control strip was taken
through the placement stage on the trial's scan database only. The test command (``.ci/run``) passed in a
clean worktree at commit 22619bb in 20 minutes.
