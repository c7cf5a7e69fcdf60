F13: thirteenth pass, resets near a clock edge in the register bridge, and every level rebuilt
=============================================================================================

This run starts from an empty build folder, so every level is rebuilt from its synthesis. Before the layout the
top's RTL changed for three faults in how a reset's assertion reaches the AHB slave and the fabric half of the
register bridge (commit cda42f5), found by a gate-level simulation in which one cone of logic is slower than
another. The partitions' RTL is unchanged. The specification also gained two figures that it lacked: when the
status registers show a port event, and how long a ready drain waits for a slot (commit 0b47945).

Resets near a ``fabric_clk`` edge
---------------------------------

A reset is asserted asynchronously, so in silicon its fall reaches the flops of one edge at slightly different
times. The zero-delay bench cannot show what happens when two flops see different values, so
``tests/bridge_reset`` takes the reset synchronizers, the slave and both bridge halves through Yosys to generic
gates, delays the D input of the bridge's request flop by 40 ps, and asserts each reset 10, 20 and 30 ps before
an edge, with 300 ps as the control. On the RTL before the change (commit 8f860e0):

.. code-block:: text

   CASE core 10 ps: FAIL, write 3: no response in 400 fabric cycles, expected OKAY; 0 accesses performed after the release, expected write 3 alone; performed W 0x004 0x00000011
   CASE core 300 ps: PASS, performed W 0x004 0x00000011 W 0x004 0x00000033
   CASE fabric 10 ps: FAIL, write A performed 2 times; an access was performed that no write asked for; performed W 0x004 0x00000011 W 0x004 0x00000011 W 0x004 0x00000044
   CASE fabric 300 ps: PASS, performed W 0x004 0x00000011 W 0x004 0x00000044
   BRIDGE-RESET FAIL

The 20 and 30 ps cases failed alike. Both faults have one cause. ``core_ready`` came from an ``acc_reset_sync``
and fell asynchronously into the slave's state, ``finish``, ``launch`` and ``accept``, and ``launch`` carried the
fabric reset as a term into both the request flop and the payload gate. A flop that saw the old value and one
that saw the new one left the request high for good (core reset) or raised it over the previous payload (fabric
reset). ``core_ready`` now comes from the synchronized core reset through a plain two-flop ``acc_sync``, and
``launch`` has no reset term. The third fault was plainer: ``ahb_hreadyout`` and ``ahb_hresp`` came from flops
with a synchronous reset, so a fabric reset in a wait state left ``ahb_hreadyout`` low until the next edge. Both
are now forced idle by the synchronized fabric reset, as ``mxu_row_ready`` and ``fab_valid`` are by the core
reset.

The two-flop synchronizer delays the slave's view of the assertion to the third or fourth ``fabric_clk`` edge
after it, so the specification and the bench now let an OKAY sampled at one of the first four edges stand
(before, the first). The release is seen as before, so the first seven edges after the release keep their
figures.

.. list-table:: Checks of the change
   :header-rows: 1

   * - Check
     - Before (8f860e0)
     - After (cda42f5)
   * - ``tests/bridge_reset``
     - 6 of 8 cases fail, the two controls pass
     - 8 of 8 pass
   * - Bench, new checks of ``ahb_hreadyout`` and ``ahb_hresp`` 20 ps after each fabric reset's assertion
     - 0 of 12 runs pass
     - ``signoff run``, bench 16 of 16 items, coverage 6 of 6
   * - Mutants of the top (``signoff run``)
     - 28 of 30, 20 of 20 of control
     - 28 of 30, 20 of 20 of control, the same two survivors
   * - Final design's bench (``make final-bench``)
     - passed (run F6)
     - 16 of 16 items pass

The core half of the bridge and the register block use the core reset only as a synchronous reset and in clock
gate enables that the reset itself opens, so a state left mixed at the reset's first edge is cleared at the
next, since the reset is held at least 16 cycles. Only the acknowledge leaves the domain during the reset, and
the four-edge allowance covers it. This was reasoned from the RTL and not simulated with delays. The unit
simulation delays one flop's input only, on generic gates, and is no substitute for a timing check of the
synchronizers' cones.

A hold stage after the ECO stage's route
----------------------------------------

The partitions' ECO stage repairs hold on the extracted first route and then routes every signal wire again.
On the bank of run F12 the final database read 87 ps less hold at FF than the repair had left. Stage
``12_hold`` (commit 13709ff) runs the ECO script once more on the ECO stage's result, with its own extraction,
no clock ECO, no setup repair and no margins, and routes only the new cells' nets and their neighbours'. On
the rebuilt readout it measured what the second route had taken:

.. list-table:: ``acc_readout``, ECO and hold stages (``12_eco.log``, ``12_hold.log``, multi-corner estimate)
   :header-rows: 1

   * - Figure
     - Setup WNS at SS
     - Hold WNS at FF
   * - Extracted first route
     - -7.06 ps
     - -3.75 ps
   * - After the ECO stage's repair (2,007 hold buffers at 25 ps of margin), first-route wires
     - +16.09 ps
     - +25.01 ps
   * - Extracted ECO route (every signal wire routed again)
     - +5.56 ps
     - -2.73 ps (18 endpoints)
   * - After the hold stage's repair (22 hold buffers, 54 nets routed again)
     - +5.56 ps
     - +10.15 ps
   * - Final database, ``flow/final_timing.tcl``
     - +5.5 ps
     - +10.3 ps

So the full reroute took 27.7 ps of hold and 10.5 ps of setup from what the repair had left, about a third of
the bank's figure of run F12. The ECO stage's route took 12 passes (14,242 down to 0) in 77 minutes at 6
threads, and the hold stage's route 5 passes (380, 124, 119, 5, 0) in 30 minutes, because detailed route on
a routed database checks every region in its first passes.

The readout signed off again
----------------------------

The readout went from synthesis through the hold stage at 6 threads (global route 8 minutes, detailed route 67
minutes clean after 14 passes, ECO stage 77 minutes, hold stage 30 minutes). Its whole ``signoff run`` gives SIGNOFF PASS, 28
checks passed and six not applicable, in 12 minutes at ``-j 6``:

.. code-block:: text

   slack pass setup/func/SS 0.005505 ns (at least 0), g_lane[3].u_lane.magnitude[18]_reg/QN to u_absmax.quarter_q[25]_reg/D
   slack pass hold/func/FF 0.010342 ns (at least 0), blk3_data[177] to gather_q[177]_reg/D
   clocks pass port_skew/func/SS/core_clk 0.053299 ns (at most 0.0625), gather_q[242]_reg/CLK at 0.4362, mean 0.3829; 0 of 1384 port registers over
   clocks pass slew/func/TT 30.385 ps (at most 60), gather_q[243]_reg/CLK; 0 of 3905 pins over
   ir pass drop/VDD 0.32957 % (at most 0.5), 2.31 mV at delaybuf_38_core_clk (58.536, 49.41)
   SIGNOFF PASS acc_readout: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Utilization is 48.5% and power 13.4 mW on the workload. The DRC deck ran on 40 of the 196 windows.

The bank's first route
----------------------

The bank's global route stage had no overflow and left setup at +18.2 ps and hold at +3.2 ps by its estimate,
with the loop stages' margins. Detailed route at 6 threads did not converge: 15,933, 2,208, 1,771, 212 and then
a slow fall to 10 violations at its 32-pass limit (3 hours 59 minutes), the last 8 of them shorts on M4 and M6
over the macros, where M6 is the only horizontal layer. Its later passes ran on one thread, since the
violations lay in a few regions. In run F12, at 9 threads and on the netlist before commit c4a33f1, the same
stage ended clean after 13 passes. The ECO stage and the hold stage were not run on the bank, so the bank has
no final database, views or sign-off from this run.

The top as a trial
------------------

The top with the changed RTL ran in a worktree on the readout's first route of this run and the bank's global
route stage of this run, whose Liberty views and port clock came from the placement estimate, so its figures
only show that the change goes through the flow. Floorplan to the tree stage took 4 minutes, global route 8,
detailed route 30 (clean), the ECO stage 37 and the hold stage 22, at 6 threads.

.. list-table:: ``kingman_acc`` trial (``flow/final_timing.tcl`` and the stage logs)
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (TNS)
     - Hold WNS at FF
   * - Extracted first route
     - -48.3 ps (-5,798 ps), 525 ``mxu_row_data`` inputs
     - +1.0 ps
   * - Extracted ECO route
     - -17.3 ps (-24.8 ps)
     - -2.5 ps
   * - Final database, after the hold stage (24 hold buffers)
     - -20.2 ps (-189.0 ps)
     - +5.7 ps

On the first route each failing ``mxu_row_data`` input passes three hold cells of about 100 ps each at SS. The
ingress registers' clock branch is mostly wire, while the reference register's is mostly the delay buffers at
the root of the top's tree, so the ingress registers are clocked 87 ps before the reference at SS and after it
at FF, where the cells speed up and the wires do not. The slew and capacitance report at SS is empty.

What was not run
----------------

The bank's ECO and hold stages, its views and its sign-off; the top on the partitions' final views and its
sign-off; flat timing, the project's port clock skew script and scan shift; ``make signoff`` from a clean
checkout. The test command (``.ci/run``) passed in a clean worktree at commit 14a0835 in 8 minutes (484 s).
