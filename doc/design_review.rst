Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation,
limits, errors and mode changes, and the budgets. Each row gives the failing case, its severity, the fix now in
the plan and specification, and the test or run that covers it. Testbench runs are named by their plusargs
(``test=NAME``). Rows R5 to R7 came later, from resets asserted just before a clock edge in a gate-level
simulation of the register bridge in which one cone of logic was 40 ps slower than the other.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - A first pass of -1.0 in lane 0 and 0.25 elsewhere leaves lane 0 at -2^30, which the old rule called
       normalized, while the leading-sign count shifts it to -2^31 with the exponent one lower.
     - serious
     - A block is normalized when some lane has a leading-sign count of zero. The readout's magnitude logic is W
       bits wide. The example is worked in the specification.
     - ``test=formats`` and ``test=vectors``: blocks whose largest lane is -0.5, -1.0 or -2.0, in every format
   * - O2
     - An update four cycles behind the previous one of its row read the macro on the edge that commits it.
     - minor
     - The read is suppressed when the row matches the write register's row, and the operand comes from the hold
       register.
     - assertion in ``acc_sram_1r1w_128x64``; ``test=recurrence`` and ``test=workload``
   * - O3
     - A stray pass three cycles after a last pass was added into a row being drained.
     - minor
     - The CLOSING state rejects every update from acceptance of the last pass to its commit.
     - ``test=errors``; the row-state Murphi model
   * - O4
     - Tiles of one or two passes cannot reach 64 P/(P+1), because the readout needs four cycles a row.
     - minor
     - The recorded bound is 64 min(P/(P+1), P/4).
     - ``test=workload`` prints the figure with its tile mix
   * - L1
     - A last pass accepted in cycle 1 and a cancel in cycle 4 left the row FINISHED with no tile after the cancel
       freed it, so it never drained and blocked the next tile.
     - serious
     - Cancel drops the tile's new updates at once and completes only when its accepted updates have committed
       and a scheduled drain has been taken. Then the rows are freed and a cancel marker goes to the readout.
     - ``test=cancel`` (cancel in every cycle of an in-flight update); the row-state Murphi model with delayed
       commits
   * - L2
     - With ``fab_ready`` low and 63 lines buffered, a second drain overwrote the first row's blocks.
     - serious
     - A drain needs a credit from the readout that reserves the row's buffer lines, so a row in the drain
       registers is always taken in four cycles.
     - ``test=backpressure``: buffer full and ``fab_ready`` low for thousands of cycles, FP8 and BF16, every line
       checked
   * - L3
     - A core reset with a tile armed left the arm bit set, because its clock gate opened only on a register
       write. Pipeline valid flops could leave power-up at 1.
     - serious
     - Valid, state, counter and control flops stay on the free-running clock, and only payload is gated.
     - four-state Icarus check that no control output is unknown after reset; ``test=reset_core`` with tiles
       armed
   * - L4
     - A fabric reset while the core held the acknowledge made later reads return the previous data, and a core
       reset with the request high performed an arm twice.
     - serious
     - After its own reset each side waits for the other side's synchronized handshake signal to be low before
       it starts or accepts a transfer. The reset lengths include this round trip.
     - ``test=reset_ahb``: a reset of each domain in each cycle of an AHB read and write, then an access in the
       first cycle allowed
   * - L5
     - A row was accepted in the first cycle of reset, because ``mxu_row_ready`` had a synchronous reset.
     - minor
     - The asserted reset forces ``mxu_row_ready`` and ``fab_valid`` low at once.
     - ``test=reset_core`` and ``test=reset_both`` check that no transfer happens while reset is asserted
   * - L6
     - +1.0 then -1.0 left a zero block at an exponent near -31, so a later 2^-64 was shifted out.
     - minor
     - An all-zero block takes the minimum exponent.
     - ``test=vectors``: the cancellation case
   * - L7, L8
     - The same-edge assertion and the throughput bound, as O2 and O4.
     - minor
     - As O2 and O4.
     - As O2 and O4.
   * - B1
     - The readout region of 60 by 244 um was only 40% utilized.
     - serious
     - The readout is about 44 um wide at the estimated area, with its lanes at mid height.
     - the floorplan check on the placed readout (54.9%, run P2); that outline did not route, see R4
   * - B2
     - Point feeds on thin M9 at 50 um pitch give 1.7 to 2.7% at the top alone.
     - serious
     - The limit is shared as 0.5% in each partition and 2.0% at the top, and the top is fed over bump
       footprints on the M9 straps.
     - sign-off IR at every level (first full pass)
   * - B3
     - The throughput bound, as O4.
     - minor
     - As O4.
     - As O4.
   * - B4
     - Placed counts run 8 to 24% above synthesized ones, and a width of 36 needs ten macros that do not fit the
       macro row.
     - minor
     - The width is chosen by the placed count, and the macro row is re-pitched if the width moves.
     - the cell-count record in ``runs/``
   * - R1
     - The readout granted a credit with one free line, meant for an FP8 row, and the sequencer spent it on a
       BF16 row, whose second line would overwrite an unsent line.
     - serious
     - Every credit needs two free lines. The tag reserves the row's own count.
     - ``test=backpressure``: one free line when the next row is BF16 after FP8 rows
   * - R2
     - A tile read CANCELLED while its lines still waited in the output buffer, so old lines could reach the
       fabric after software reused the tile.
     - serious
     - The readout reports the cancel marker only after every earlier line of the tile has been taken, and the
       tile reads CANCELLED only then.
     - ``test=cancel``: cancel with the tile's lines queued and ``fab_ready`` low
   * - R3
     - A fabric reset could clear the bridge's request and some address bits one edge before the others, while
       the core still saw the request, so the core wrote to a mixed address.
     - serious
     - The bridge's address, data and direction flops have no reset, and they load only with a launch, which
       needs the acknowledge seen low since the fabric reset.
     - ``test=reset_ahb``: a fabric reset in each cycle of an AHB write
   * - R4
     - At 49.4 by 254.9 um (54.9%) the readout's vertical layers ran at 65 to 81% of their tracks, and global route
       overflowed by 76,446 edges with the buffer macros stacked at mid height, and by 9,526 with them in the
       corners.
     - serious
     - The buffer macros sit in the north-east and south-east corners with their pins facing the middle, and the
       core is 58 um wide, about 46% utilized. The specification's 54% stays open for the readout.
     - run R1 (914 edges left at 58 um) and the routed readout
   * - R5
     - A core reset falling just before a ``fabric_clk`` edge while an AHB write waited for its acknowledge sent
       the slave to ERROR while the bridge's request flop still saw ``finish`` low, so the request stayed high
       and every later AHB access hung. ``core_ready`` fell asynchronously into several flops through separate
       cones.
     - serious
     - ``core_ready`` is taken from the synchronized core reset through a two-flop ``acc_sync``, so every
       ``fabric_clk`` flop sees one value of it at an edge. An OKAY sampled at one of the first four edges after
       the assertion may stand.
     - ``tests/bridge_reset``, case ``core``, with the request flop's input 40 ps late
   * - R6
     - A fabric reset falling just before the edge that launched a write closed the payload gate in time while
       the request flop missed it, so the core performed the previous write again.
     - serious
     - ``launch`` has no reset term, so the payload gate and the request flop take one value of it at an edge.
     - ``tests/bridge_reset``, case ``fabric``, with the request flop's input 40 ps late
   * - R7
     - ``ahb_hreadyout`` and ``ahb_hresp`` came from flops with a synchronous reset, so a fabric reset asserted
       during a wait state left ``ahb_hreadyout`` low until the next ``fabric_clk`` edge.
     - minor
     - Both outputs are forced idle by the synchronized fabric reset itself, as ``mxu_row_ready`` and
       ``fab_valid`` are by the core reset.
     - ``test=reset_fabric``: a fabric reset between two edges during a write's wait states, and the check
       20 ps after every fabric reset's assertion
