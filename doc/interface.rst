Interface of Kingman-ACC
========================

Kingman-ACC is the accumulator memory beside one FP8 matrix unit. Each cycle it can take one row of 64 FP32
partial sums for one of 128 accumulator rows and add it into that row's stored value, which is kept as four
blocks of 16 lanes in block floating point. When the last pass of a row has been added, the row is converted to
BF16, E4M3 or E5M2 and written to the fabric as 512-bit lines. Software sets up tiles of rows and reads status
over AHB-Lite.

This document gives what is seen at the ports and registers, fully enough to verify the block from. Where two
requests can meet on one row, macro, buffer or register, it gives the outcome, or says that the order is free.
Widths are given for ``ACC_WIDTH`` (written W below), which ``acc_pkg`` sets to 28.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``core_clk``
     - 1.25 ns
     - everything except the AHB-Lite slave
   * - ``fabric_clk``
     - 2.0 ns, asynchronous to ``core_clk``
     - AHB-Lite slave and its half of the register bridge

``core_rst_n`` and ``fabric_rst_n`` are active low. Each is asserted asynchronously and released through a
two-stage reset synchronizer in its own domain. We call E1, E2, E3 the first, second and third rising edges of
the domain's clock after the pin rises. The logic is held in reset up to and including E2, and runs normally
from E3 on.

A reset must be held for at least 16 ``core_clk`` cycles and at least 8 ``fabric_clk`` cycles, with both clocks
running. This covers both synchronizers, the longest pipeline (8 cycles) and one round trip of the register
bridge's handshake. The same minimum applies when both resets are asserted together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every row returns to FREE, every tile to IDLE, and every register of the map to its reset value. The
       bank and readout pipelines and the output buffer are emptied, and lines not yet accepted are lost.
       Macro contents are not cleared, but no row is read before a first pass writes it.
       ``mxu_row_ready`` and ``fab_valid`` go low as soon as the reset is asserted, not at the next edge.
       An AHB access in flight ends with an ERROR response.
   * - ``fabric_rst_n`` alone
     - The AHB-Lite slave returns to idle. Nothing in the ``core_clk`` domain changes. An access in flight is
       performed at most once, with its own address and data, or not at all. Its response is lost.
   * - both
     - Both of the above.

While ``fabric_rst_n`` holds the slave in reset (from its assertion up to E2 of ``fabric_clk``),
``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and no transfer is accepted. Both outputs follow the assertion
at once, not at the next edge. The first address phase accepted is the one sampled at E3.
After ``core_rst_n`` alone, ``mxu_row_ready`` is high from E3 of ``core_clk``, so a row offered in the cycle
that starts at E3 is taken. The AHB side learns that the core has left reset through a synchronizer, so an AHB
access whose address phase is sampled in the first 6 ``fabric_clk`` cycles after ``core_rst_n`` rises either
gets ERROR and has no effect, or is performed. These are the address phases sampled at the first to sixth
``fabric_clk`` rising edges after the pin rises. From the seventh edge on the access is performed. When
``core_rst_n`` is asserted during an access, the answer is ERROR, except that an OKAY sampled at one of the
first four ``fabric_clk`` rising edges after the assertion may stand. The slave learns of the assertion through
the same synchronizer as of the release, at the third or fourth ``fabric_clk`` rising edge after it.

In ``scan_mode`` the reset synchronizers are bypassed and the reset pins drive the flops' resets directly.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mxu_row_valid``
     - in
     - 1
     - core
     - A row is offered.
   * - ``mxu_row_ready``
     - out
     - 1
     - core
     - From a flop. A row is taken at each rising edge where valid and ready are both high.
   * - ``mxu_row_addr``
     - in
     - 7
     - core
     - Accumulator row.
   * - ``mxu_row_first``
     - in
     - 1
     - core
     - First pass of the row.
   * - ``mxu_row_last``
     - in
     - 1
     - core
     - Last pass of the row.
   * - ``mxu_row_data``
     - in
     - 2048
     - core
     - FP32 column c in bits 32c+31 to 32c.
   * - ``fab_valid``
     - out
     - 1
     - core
     - A line is offered.
   * - ``fab_ready``
     - in
     - 1
     - core
     - The line is taken at each rising edge where valid and ready are both high.
   * - ``fab_data``
     - out
     - 512
     - core
     - Packed line.
   * - ``fab_addr``
     - out
     - 26
     - core
     - Address of the 64-byte line.
   * - ``fab_tile``
     - out
     - 3
     - core
     - Tile number of the line.
   * - ``fab_last``
     - out
     - 1
     - core
     - Last line of the tile.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - fabric
     - AHB-Lite slave outputs.
   * - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1 each
     -
     - Clocks and resets.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - Scan shift enable and test mode. Both are held low in functional operation.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - 24
     -
     - Scan chains 0 to 15 are four per bank (``u_bank0`` first), 16 to 19 the readout's, 20 to 22 the top's
       ``core_clk`` flops and 23 the top's ``fabric_clk`` flops. ``scan_out`` is low in functional operation.

Once ``fab_valid`` is high it stays high, with the line unchanged, until the line is taken. While ``fab_valid``
is low, ``fab_data``, ``fab_addr``, ``fab_tile`` and ``fab_last`` hold the values of the last line offered (zero
after a core reset). ``ahb_hrdata`` holds the data of the last read that completed with OKAY (zero after a fabric
reset).

Number format
-------------

A block holds 16 lanes. Each lane is a W-bit two's complement mantissa m, and the block has one signed 10-bit
exponent E, from -512 to 511. A lane's value is m times 2 to the power E - (W - 2). The leading-sign count of a
value is the number of bits after its sign bit that equal the sign bit. A block is normalized when some lane
has a leading-sign count of zero. An all-zero block has E = -512.

Each lane also has a two-bit special code: 00 finite, 01 plus infinity, 10 minus infinity, 11 NaN. A special
lane's mantissa is still kept and still accumulates finite inputs, but the output ignores it.

Each bank's ninth macro holds the row's exponent word: E in bits 9 to 0, the special code of lane i in bits
10+2i+1 to 10+2i, and zero above bit 41.

An incoming FP32 lane with exponent field 255 is a special: NaN if its fraction is nonzero, else an infinity of
its sign. It enters with mantissa zero. A lane with exponent field 0 (zero or denormal) enters as zero. Any other
lane has exponent x = field - 127 and significand q = 2^23 + fraction.

Each update computes the following, in this order:

#. Incoming block exponent Ei is the largest x of the block's normal lanes, or -512 if it has none.
#. Each normal lane becomes p = q times 2^(W-25), negated if its sign is set, and is then shifted right
   arithmetically by Ei - x. Other lanes are zero. The result a is W bits wide.
#. The stored operand is the row's stored block (exponent Es, mantissas b, special codes). On a first pass it
   is Es = -512, b = 0 and all codes finite, and nothing is read.
#. E = max(Ei, Es). The incoming lanes are shifted right arithmetically by E - Ei and the stored lanes by E - Es.
   A shift by W - 1 or more leaves only sign bits.
#. Each lane sum t = a + b is formed exactly, W + 1 bits wide.
#. Renormalization, with L the smallest leading-sign count of the 16 sums (each counted over W + 1 bits):

   * All sums zero: the result is the all-zero block, E' = -512.
   * L = 0 and E < 511: every lane is t shifted right arithmetically by one bit, E' = E + 1.
   * L = 0 and E = 511: every lane is t saturated to the W-bit range, E' = 511.
   * L >= 1: with k = min(L - 1, E + 512), every lane is t shifted left by k and kept to W bits, E' = E - k.

#. The special codes combine lane by lane: NaN if either is NaN or if they are infinities of opposite sign,
   else the infinity if either is one, else finite.

The bits dropped by a right shift are truncated in the base design.

Stochastic rounding (final design)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final design rounds the one bit that the right shift drops (L = 0 and E < 511) against a pseudo-random bit
when the update's ROUND bit is set. ROUND is the TILE_FORMAT bit of the row's tile, taken for each of its rows when
the tile is armed, and reaches the banks as ``upd_round``. With ROUND clear the update is exactly as above.

Every lane of every bank has its own 32-bit Galois LFSR with the feedback mask 0x80200003
(x^32 + x^22 + x^2 + x + 1). One step is s' = (s >> 1) XOR (0x80200003 if s[0] else 0). The random bit of a lane
is r = s[0] before the step.

With ROUND set and L = 0 and E < 511, lane i of the result is (t >> 1) + (t[0] AND r), held at 2^(W-1) - 1 if
it would exceed it, and E' = E + 1. Every other case is rounded as in the base design. Every LFSR steps once for
each update that is written with ROUND set, whatever its renormalization. Updates with ROUND clear, drains and
dropped rows do not step it.

Lane i (0 to 15 within a bank) loads (``sr_seed`` XOR K(i)) OR 1 when ``sr_seed_load`` pulses, and K(i) OR 1
after a core reset. K(i) is the low 32 bits of (i + 1) times 0x9E3779B9. The four banks receive the same seed
and the same updates, so lane i of every bank runs the same sequence. A load in the same cycle as a step wins.

Example, at W = 28. A lane sum t = 2^27 + 3 gives L = 0. The base result is 2^26 + 1. With ROUND set it is
2^26 + 2 when r = 1 and 2^26 + 1 when r = 0.

Example, at W = 32. A first pass with lane 0 = -1.0 and every other lane 0.25 gives Ei = 0, a0 = -2^30 and ai = 2^28. The
sums have a smallest leading-sign count of 2 (lane 0, which is 111 followed by zeros over 33 bits), so k = 1,
lane 0 becomes -2^31, the other lanes 2^29, and E' = -1. Lane 0 then reads back as -2^31 times 2^(-1-30) = -1.0.

Rows, passes and drains
-----------------------

The top keeps a state for each row.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - FREE
     - Holds nothing. Only a first pass is accepted.
   * - ACCUM
     - Accumulating. Passes that are not first are accepted.
   * - CLOSING
     - The last pass was accepted and has not yet been written. No update is accepted.
   * - FINISHED
     - The last pass was written. The row waits for its drain. No update is accepted.

A first pass moves FREE to ACCUM, or to CLOSING if it is also the last pass. A last pass moves ACCUM to
CLOSING. The row becomes FINISHED when its last pass is written to the banks, at the end of cycle 7, counting
as cycle 0 the cycle in which the row was on the port. The drain read returns it to FREE, and the row then
leaves its tile.

An accepted row is dropped, which means that the banks never see it and stored data is unchanged, in these
cases. The first that applies gives the error kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - ERROR bit
     - Case
   * - 1
     - UNMAPPED
     - The row belongs to no tile in ARMED state (rows of a cancelling tile and rows that have been drained
       belong to none).
   * - 2
     - RECUR
     - The row was accepted, and not dropped, one or two cycles earlier.
   * - 3
     - FIRST_NOT_FREE
     - A first pass to a row that is not FREE.
   * - 4
     - PASS_NOT_ACCUM
     - A pass that is not first, to a row that is not ACCUM.

A row may therefore recur every third cycle. Its value is exact at every distance of three or more.

Rows of a tile drain in row order, and tiles in the order they were armed. The drain of a tile's next row waits
until that row is FINISHED, even if later rows are. A drain reads the row from all four banks at once and
needs the bank read port in a cycle in which no update reads it: an idle cycle, or a first pass. If no such slot
comes, ``mxu_row_ready`` goes low for one cycle to make one. A ready drain waits for no later slot. If the row in
cycle 1 is a pass that is not first, ``mxu_row_ready`` is low in the next cycle, so each drain costs at most one
stall. Drains are at least four cycles apart, and one is
scheduled only while the 64-line output buffer has at least two lines that are neither filled nor reserved. The drain
then reserves the row's lines (one in FP8, two in BF16).

Accumulation never stalls for any other reason. Rows that are FINISHED wait in the banks while the buffer is
full, and updates to other rows go on.

Output conversion
-----------------

Each lane of a drained row is converted with the tile's format and signed scale S. A finite lane's value m times
2^(E - (W - 2) + S) is rounded to the format with round-to-nearest-even, subnormal results included. A magnitude
above the format's largest finite value gives that value with the lane's sign. A lane with m = 0 gives +0, and a
nonzero lane that rounds to zero gives a zero with the lane's sign.

.. list-table::
   :header-rows: 1

   * - Format
     - Code
     - Exponent bias
     - Fraction bits
     - Largest finite
     - Infinity
     - NaN
   * - BF16
     - 0
     - 127
     - 7
     - 0x7F7F
     - 0x7F80, 0xFF80
     - 0x7FC0
   * - E4M3
     - 1
     - 7
     - 3
     - 0x7E (448)
     - none: gives NaN
     - 0x7F
   * - E5M2
     - 2
     - 15
     - 2
     - 0x7B (57344)
     - 0x7C, 0xFC
     - 0x7F

A NaN lane gives the format's NaN. An infinite lane gives the infinity of its sign, or NaN in E4M3.

In FP8 a row is one line, with column c in bits 8c+7 to 8c. In BF16 a row is two lines: the first holds columns
0 to 31 and the second columns 32 to 63, column c in bits 16(c mod 32)+15 to 16(c mod 32). The first line of
row r has the address LINE_BASE + (r - ROW_BASE) times the lines per row, modulo 2^26, and the second line
follows it. Lines reach the fabric in drain order. ``fab_last`` marks the last line of the tile's last row.

The tile's absolute maximum is taken over every lane of every row of the tile, before the scale. It is
0x7FC00000 if any lane is NaN, else 0x7F800000 if any lane is infinite. Otherwise it is the largest |m| times
2^(E - (W - 2)), rounded to FP32 with round-to-nearest-even, then saturated to 0x7F7FFFFF and flushed to +0 if
the rounded value is below 2^-126. A tile of zeros gives 0.

Tiles
-----

Each of the eight tile descriptors has a state.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - IDLE
     - Never armed since reset.
   * - 1
     - ARMED
     - Rows belong to the tile, accumulate and drain.
   * - 2
     - CANCELLING
     - A cancel was written. Updates to the tile's rows are dropped.
   * - 3
     - DONE
     - The tile's last line was taken by the fabric. LINES and ABSMAX hold the tile's results.
   * - 4
     - CANCELLED
     - The cancel completed. No further line of the tile can appear on ``fab_``.

Writing ARM moves IDLE, DONE or CANCELLED to ARMED, clears LINES and ABSMAX and maps the tile's rows to it. The
arm is refused with an ERROR response, and nothing changes, when the row count is below 3, the base plus the
count exceeds 128, the format code is 3, or a row already belongs to a tile in ARMED or CANCELLING state.

Writing CANCEL to an ARMED tile moves it to CANCELLING. Updates to its rows are dropped as UNMAPPED from the next
cycle, and no further drain of the tile is scheduled. Once the tile's accepted updates have all been written to
the banks, its rows return to FREE and leave it,
and a cancel marker follows its drains to the readout. A drain that was already scheduled completes, and its
lines are written to the fabric. When every earlier line of the tile has been taken by the fabric, the tile
becomes CANCELLED, with LINES and ABSMAX zero.

Registers
---------

Registers are 32-bit words on the AHB-Lite port. Only word accesses are served: any other ``ahb_hsize``, or an
address that is not word-aligned, gets ERROR. An address outside the map gets ERROR. Fields not listed read as
zero and ignore writes. Writes to read-only words are ignored with OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B411C01
     - [31:16] 0x4B41, [15:8] ``ACC_WIDTH``, [7:0] revision 1
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] HOLD: ``mxu_row_ready`` is held low while set.
   * - 0x008
     - STATUS
     - RO
     - 0
     - [7:0] ACTIVE, one bit a tile in ARMED or CANCELLING, [15:8] DONE, one bit a tile in DONE, [16] BUSY,
       some row is not FREE
   * - 0x00C
     - ERROR
     - W1C
     - 0
     - [0] UNMAPPED, [1] RECUR, [2] FIRST_NOT_FREE, [3] PASS_NOT_ACCUM, sticky
   * - 0x010
     - ERROR_INFO
     - RO
     - 0
     - [6:0] ROW, [10:8] KIND (1 to 4), [31] VALID
   * - 0x014
     - SPARE0
     - RW
     - 0
     - [31:0] seed value, driven to the banks' ``sr_seed``
   * - 0x018
     - SPARE1
     - RW
     - 0
     - [31:0] stored. A write with bit 0 set pulses the banks' ``sr_seed_load`` for one cycle.
   * - 0x100 + 0x20 t
     - TILE_ROWS
     - RW
     - 0
     - [6:0] ROW_BASE, [15:8] ROW_COUNT
   * - 0x104 + 0x20 t
     - TILE_FORMAT
     - RW
     - 0
     - [1:0] FORMAT, [15:8] SCALE (signed), [16] ROUND
   * - 0x108 + 0x20 t
     - TILE_LINE_BASE
     - RW
     - 0
     - [25:0] LINE_BASE
   * - 0x10C + 0x20 t
     - TILE_CONTROL
     - WO
     - 0
     - [0] ARM, [1] CANCEL. Reads as zero.
   * - 0x110 + 0x20 t
     - TILE_STATE
     - RO
     - 0
     - [2:0] STATE
   * - 0x114 + 0x20 t
     - TILE_LINES
     - RO
     - 0
     - [8:0] lines taken by the fabric, set when the tile becomes DONE
   * - 0x118 + 0x20 t
     - TILE_ABSMAX
     - RO
     - 0
     - [31:0] FP32 absolute maximum, set when the tile becomes DONE
   * - 0x11C + 0x20 t
     - reserved
     - RO
     - 0
     -

STATUS, ERROR, ERROR_INFO, TILE_STATE, TILE_LINES and TILE_ABSMAX change at the end of ``core_clk`` cycle 2
after the event that sets them, counting as cycle 0 the cycle in which the row was on the ``mxu_`` port or the
line was taken on ``fab_``. A read returns the values of the ``core_clk`` cycle in which the bridge performs it.

ERROR_INFO captures the row and kind of the first error seen while VALID is clear. VALID clears when a write
to ERROR leaves every ERROR bit clear, and ROW and KIND keep their values. An error in the same cycle as that write still sets its bit and, if it
is the only one, is captured.

A write to TILE_ROWS, TILE_FORMAT or TILE_LINE_BASE of a tile in ARMED or CANCELLING state is ignored with
ERROR. A TILE_CONTROL write with both ARM and CANCEL set is ignored with ERROR. CANCEL to a tile that is not ARMED
is ignored with OKAY, and so is a TILE_CONTROL write with neither bit set. ROUND is stored and passed to the banks. It has no effect in the base design, and selects stochastic rounding in the final design.

AHB-Lite
--------

The slave samples an address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. IDLE and
BUSY transfers, and cycles without ``ahb_hsel``, get OKAY with no wait state. A transfer to the map crosses to
the ``core_clk`` domain through a four-phase handshake, and ``ahb_hreadyout`` is low until the answer returns.
The number of wait states is not fixed. An ERROR response follows AHB-Lite: one cycle with ``ahb_hresp`` high
and ``ahb_hreadyout`` low, then one with both high. Read data is valid in the cycle in which ``ahb_hreadyout``
is high with OKAY.

A register write takes effect at the end of the ``core_clk`` cycle in which the bridge performs it, and a row in
the sequencer in that cycle sees the old value. Seen from the ports, the order of an AHB write and a row arriving
near the same time is free.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A row recurs 1 or 2 cycles after its last accepted update
     - Dropped, RECUR.
   * - A row recurs 3 cycles after its last update
     - Added exactly. The stored operand is taken from the bank's write register.
   * - A row recurs 4 cycles after its last update
     - Added exactly. The macro read is suppressed, and the operand is taken from a register that holds the
       last write one cycle longer.
   * - A row recurs 5 or more cycles after its last update
     - Added exactly from the macro.
   * - A drain needs the bank read port while rows arrive every cycle
     - The drain takes the slot of a first pass or an idle cycle, or else ``mxu_row_ready`` is low for one cycle.
   * - An update to a CLOSING or FINISHED row
     - Dropped, FIRST_NOT_FREE or PASS_NOT_ACCUM.
   * - An update to a row that has been drained while its tile is still ARMED
     - Dropped, UNMAPPED.
   * - Output buffer full, or ``fab_ready`` low for a long time
     - No drain is scheduled. FINISHED rows wait, no line is lost or overwritten, and accumulation to other rows
       goes on.
   * - One free line left when the next row to drain is BF16 (or FP8)
     - The drain waits until two lines are free, in every format.
   * - An arm over rows that still belong to a tile in ARMED or CANCELLING state
     - Refused with ERROR. Rows already drained have left their tile and can be armed again.
   * - ARM written to a tile in ARMED or CANCELLING state
     - Refused with ERROR.
   * - A descriptor write to a tile in ARMED or CANCELLING state
     - Ignored with ERROR, except CANCEL.
   * - A cancel while the tile's updates are in flight
     - They are written, then the rows are freed. The rows never drain.
   * - A cancel while the tile's lines wait in the output buffer
     - The lines are written to the fabric. CANCELLED is shown only after the last of them is taken.
   * - A new error in the cycle in which software clears ERROR
     - Its bit is set.
   * - An AHB access while the core is in reset
     - ERROR, no effect.
   * - ``core_rst_n`` asserted during an AHB access
     - ERROR, or an OKAY sampled at one of the first four ``fabric_clk`` edges after the assertion. Any effect of
       the access is cleared by the reset.
   * - ``fabric_rst_n`` asserted during an AHB access
     - The access is performed once, with its own address and data, or not at all.
   * - A row offered while ``core_rst_n`` is asserted
     - Not taken: ``mxu_row_ready`` is low.

Partition interfaces
--------------------

These ports are internal to the block but are where the hardened partitions meet, so their timing is part of
the floorplan. Each bank k takes columns 16k to 16k+15.

.. list-table:: ``acc_bank``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``upd_valid``, ``upd_row``, ``upd_first``, ``upd_round``
     - in
     - 1, 7, 1, 1
     - Update command, captured at the bank's west edge at the end of cycle 1.
   * - ``upd_data``
     - in
     - 512
     - The bank's 16 FP32 columns, lane i in bits 32i+31 to 32i.
   * - ``drn_valid``, ``drn_row``
     - in
     - 1, 7
     - Drain read, in the same cycle as the slot's update, if any.
   * - ``sr_seed``, ``sr_seed_load``
     - in
     - 32, 1
     - Seed for the final design's rounding. Unread in the base.
   * - ``blk_valid``, ``blk_data``
     - out
     - 1, 16W+64
     - The drain register: lane i's mantissa in bits Wi+W-1 to Wi, the exponent word above. Valid from
       cycle 5 of the drain.
   * - ``blk_ready``
     - in
     - 1
     - The readout takes the block in a cycle with ``blk_valid`` and ``blk_ready`` high.
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     -
     -
     - ``core_rst_n`` is synchronized by the top.

.. list-table:: ``acc_readout``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``blk0_*`` to ``blk3_*``
     - in, out
     -
     - One block interface per bank.
   * - ``tag_valid``, ``tag_cancel``, ``tag_tile``, ``tag_format``, ``tag_scale``, ``tag_addr``, ``tag_last``
     - in
     - 1, 1, 3, 2, 8, 26, 1
     - One tag per drain, sent with the drain command, or a cancel marker. ``tag_addr`` is the line address of
       the row's first line. ``tag_last`` marks the tile's last row.
   * - ``crd_ready``
     - out
     - 1
     - At least two output-buffer lines are neither filled nor reserved. It reflects every tag received two or
       more cycles earlier.
   * - ``done_valid``, ``done_cancel``, ``done_tile``, ``done_lines``, ``done_absmax``
     - out
     - 1, 1, 3, 9, 31
     - A tile's last line was taken, or a cancel marker was reached with every earlier line of the tile taken.
   * - ``fab_*``
     -
     -
     - The top's ``fab_`` port.

The readout takes bank 0 to bank 3 on four successive cycles, starting in cycle 5 of the drain, and never stalls
within a row. A drain read into a bank whose drain register is still full cannot happen, because drains are four
cycles apart.
