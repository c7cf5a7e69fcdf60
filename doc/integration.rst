Integration notes
=================

Kingman-ACC is delivered as one hardened top level, ``kingman_acc``, which contains four placements of the bank
partition ``acc_bank`` and one readout partition ``acc_readout``. Chip integration places the top level beside
its matrix unit and sees only the top's ports. The partitions' views are handed over too, because the top's GDS
and timing are built from them.

Views
-----

``make handoff`` collects the views of every level under ``build/handoff/LEVEL``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``final.gds``
     - Layout. The top's GDS contains the partitions' layouts. The SRAM macros have no layout in the PDK, so their
       cells are empty, and the GDS merge allows exactly those.
   * - ``LEVEL.lef``
     - Abstract: outline, pins, and obstructions over every routing layer that the level uses.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing views, each written in a session with only its corner loaded, from the SDC without a driving cell
       on the clock port.
   * - ``final.v``
     - Netlist without supply pins.
   * - ``final_SS.spef``, ``final_TT.spef``, ``final_FF.spef``
     - Parasitics extracted from the routed layout. The PDK has one set of extraction rules, so the three files
       are equal.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.ports.sdc``
     - Constraints of the functional and scan-shift modes, and the port budgets that both modes share.

Clocks and resets
-----------------

``core_clk`` (800 MHz) and ``fabric_clk`` (500 MHz) are asynchronous to each other. Both enter on the south edge.
The top builds its own clock tree and balances it against the partitions' insertion delays, so the chip's tree
only has to deliver each clock to its port. Port budgets count from the mean clock arrival at the registers, so a
chip-level timing run should read the constraints in ``LEVEL.ports.sdc`` after the clock tree is built.

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released through two-flop synchronizers in the
top. Their minimum lengths and the behaviour of each reset alone are given in ``doc/interface.rst``.

Scan
----

The block has 24 scan chains. ``scan_mode`` must be high for every test, which bypasses the reset synchronizers,
and ``scan_en`` selects shift. Chains 0 to 22 shift on ``core_clk`` and chain 23 on ``fabric_clk``. Every flop
is an ``SDFH`` scan flop, whose only output is QN, so each chain inverts at every stage. The chain lengths are
written by the flow to ``build/LEVEL/scan_chains.txt``.

Power
-----

The top's supply pins are its M9 straps. The top is fed over power bumps of 16 um on a 50 um grid for each rail,
VSS half a pitch from VDD in both directions, as listed in ``signoff/kingman_acc.power.toml``. The chip's bump
plan must put a bump of the right rail over each of these places, or the IR-drop figures of the top do not hold.
The partitions are fed over their M6 straps by the top's M7 straps. Routing stays on M1 to M7, and M8 and M9
carry only power.

Pins
----

``mxu_row_data`` runs down the west edge in column order (column 0 at the north), with the row port's control
bits at the south end of the west edge. ``fab_`` and ``ahb_`` pins are on the east edge. Clocks, resets and scan
pins are on the south edge. Pin coordinates are in ``LEVEL.lef``.
