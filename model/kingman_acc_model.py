"""Bit-exact reference model of Kingman-ACC numerics and row protocol."""

from collections import deque
from dataclasses import dataclass, field
from enum import IntEnum
from fractions import Fraction
from pathlib import Path
import re

LANES = 16
BANKS = 4
COLUMNS = LANES * BANKS
ROWS = 128
TILES = 8
EXPONENT_MIN = -512
EXPONENT_MAX = 511
WIDTHS = (28, 32, 36)


def package_width(path=Path(__file__).resolve().parent.parent / "rtl" / "acc_pkg.sv"):
    """ACC_WIDTH as the RTL package sets it."""
    match = re.search(r"localparam int ACC_WIDTH = (\d+);", path.read_text())
    if match is None:
        raise ValueError(f"no ACC_WIDTH in {path}")
    return int(match.group(1))


ACC_WIDTH = package_width()
LINE_BITS = 512
ADDRESS_BITS = 26

# special codes
FINITE = 0
POSITIVE_INFINITY = 1
NEGATIVE_INFINITY = 2
NAN = 3

# format codes
BF16 = 0
E4M3 = 1
E5M2 = 2


@dataclass(frozen=True)
class Format:
    name: str
    bits: int
    bias: int
    fraction_bits: int
    largest: int
    positive_infinity: int | None
    negative_infinity: int | None
    nan: int

    @property
    def lines_per_row(self):
        return COLUMNS * self.bits // LINE_BITS


FORMATS = {
    BF16: Format("BF16", 16, 127, 7, 0x7F7F, 0x7F80, 0xFF80, 0x7FC0),
    E4M3: Format("E4M3", 8, 7, 3, 0x7E, None, None, 0x7F),
    E5M2: Format("E5M2", 8, 15, 2, 0x7B, 0x7C, 0xFC, 0x7F),
}


def check_width(width):
    if width not in WIDTHS:
        raise ValueError(f"ACC_WIDTH {width} is not one of {WIDTHS}")
    return width


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def leading_sign_count(value, bits):
    magnitude = ~value if value < 0 else value
    return bits - 1 - magnitude.bit_length()


def round_half_even(magnitude, shift):
    """magnitude / 2^shift rounded to the nearest integer, ties to even."""
    if shift <= 0:
        return magnitude << -shift
    quotient = magnitude >> shift
    remainder = magnitude - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# FP32 input lanes

@dataclass(frozen=True)
class Fp32Lane:
    code: int
    normal: bool
    negative: bool
    exponent: int = 0
    significand: int = 0


def unpack_fp32(word):
    negative = bool(word >> 31 & 1)
    biased = word >> 23 & 0xFF
    fraction = word & 0x7FFFFF
    if biased == 0xFF:
        if fraction:
            return Fp32Lane(NAN, False, negative)
        return Fp32Lane(NEGATIVE_INFINITY if negative else POSITIVE_INFINITY, False, negative)
    if biased == 0:
        return Fp32Lane(FINITE, False, negative)
    return Fp32Lane(FINITE, True, negative, biased - 127, (1 << 23) + fraction)


def combine_codes(stored, incoming):
    if NAN in (stored, incoming):
        return NAN
    if {stored, incoming} == {POSITIVE_INFINITY, NEGATIVE_INFINITY}:
        return NAN
    if stored != FINITE:
        return stored
    return incoming


# block floating point

@dataclass
class Block:
    exponent: int = EXPONENT_MIN
    mantissas: list = field(default_factory=lambda: [0] * LANES)
    codes: list = field(default_factory=lambda: [FINITE] * LANES)

    def exponent_word(self):
        word = self.exponent & 0x3FF
        for lane, code in enumerate(self.codes):
            word |= code << (10 + 2 * lane)
        return word

    def value(self, lane, width):
        return Fraction(self.mantissas[lane]) * Fraction(2) ** (self.exponent - (width - 2))

    def drain_word(self, width):
        """The bank's blk_data: lane mantissas, then the exponent word."""
        word = 0
        for lane, mantissa in enumerate(self.mantissas):
            word |= (mantissa & ((1 << width) - 1)) << (width * lane)
        return word | self.exponent_word() << (width * LANES)


def update_block(stored, words, width=ACC_WIDTH, first=False):
    """One update of a 16-lane block with 16 FP32 words; stored is ignored on a first pass."""
    check_width(width)
    if len(words) != LANES:
        raise ValueError("a block update takes 16 words")
    lanes = [unpack_fp32(word) for word in words]

    # incoming block exponent
    normal_exponents = [lane.exponent for lane in lanes if lane.normal]
    incoming_exponent = max(normal_exponents) if normal_exponents else EXPONENT_MIN

    # incoming lanes aligned to it
    incoming = []
    for lane in lanes:
        if lane.normal:
            value = lane.significand << (width - 25)
            if lane.negative:
                value = -value
            incoming.append(value >> (incoming_exponent - lane.exponent))
        else:
            incoming.append(0)

    # stored operand
    if first or stored is None:
        stored = Block()

    # common exponent
    exponent = max(incoming_exponent, stored.exponent)
    incoming = [value >> (exponent - incoming_exponent) for value in incoming]
    kept = [value >> (exponent - stored.exponent) for value in stored.mantissas]

    # exact sums over W + 1 bits
    sums = [a + b for a, b in zip(incoming, kept)]

    # renormalization
    smallest = min(leading_sign_count(value, width + 1) for value in sums)
    if all(value == 0 for value in sums):
        mantissas = [0] * LANES
        new_exponent = EXPONENT_MIN
    elif smallest == 0 and exponent < EXPONENT_MAX:
        mantissas = [value >> 1 for value in sums]
        new_exponent = exponent + 1
    elif smallest == 0:
        mantissas = [saturate(value, width) for value in sums]
        new_exponent = EXPONENT_MAX
    else:
        shift = min(smallest - 1, exponent + 512)
        mantissas = [signed(value << shift, width) for value in sums]
        new_exponent = exponent - shift

    # special codes
    codes = [combine_codes(old, lane.code) for old, lane in zip(stored.codes, lanes)]
    return Block(new_exponent, mantissas, codes)


def update_row(stored, words, width=ACC_WIDTH, first=False):
    """Update the four blocks of a row with its 64 FP32 columns."""
    if len(words) != COLUMNS:
        raise ValueError("a row update takes 64 words")
    if first or stored is None:
        stored = [None] * BANKS
    return [update_block(stored[bank], words[LANES * bank:LANES * (bank + 1)], width, first)
            for bank in range(BANKS)]


def accumulate_row(passes, width=ACC_WIDTH):
    """Blocks of a row after its passes, each a list of 64 FP32 words."""
    blocks = None
    for index, words in enumerate(passes):
        blocks = update_row(blocks, words, width, first=index == 0)
    return blocks


# output conversion

def encode_finite(magnitude, power, negative, fmt):
    """Round magnitude * 2^power to the format, ties to even, with subnormals and saturation."""
    sign = 1 << (fmt.bits - 1) if negative else 0
    if magnitude == 0:
        return 0
    minimum_exponent = 1 - fmt.bias
    leading = magnitude.bit_length() - 1 + power
    quantum = max(leading, minimum_exponent) - fmt.fraction_bits
    rounded = round_half_even(magnitude, quantum - power)
    if rounded == 0:
        return sign

    # Subnormals, normals and a carry out of the fraction all fit this one sum.
    code = ((quantum + fmt.fraction_bits + fmt.bias) << fmt.fraction_bits) + rounded - (1 << fmt.fraction_bits)
    return sign | min(code, fmt.largest)


def convert_lane(mantissa, exponent, code, format_code, scale, width=ACC_WIDTH):
    fmt = FORMATS[format_code]
    if code == NAN:
        return fmt.nan
    if code != FINITE:
        if fmt.positive_infinity is None:
            return fmt.nan
        return fmt.positive_infinity if code == POSITIVE_INFINITY else fmt.negative_infinity
    return encode_finite(abs(mantissa), exponent - (width - 2) + scale, mantissa < 0, fmt)


def row_codes(blocks, format_code, scale, width=ACC_WIDTH):
    return [convert_lane(block.mantissas[lane], block.exponent, block.codes[lane], format_code, scale, width)
            for block in blocks for lane in range(LANES)]


def pack_lines(codes, format_code):
    fmt = FORMATS[format_code]
    per_line = LINE_BITS // fmt.bits
    lines = []
    for start in range(0, COLUMNS, per_line):
        line = 0
        for offset, code in enumerate(codes[start:start + per_line]):
            line |= code << (fmt.bits * offset)
        lines.append(line)
    return lines


def line_words(line):
    return [line >> (32 * index) & 0xFFFFFFFF for index in range(LINE_BITS // 32)]


def line_addresses(line_base, row, row_base, format_code):
    count = FORMATS[format_code].lines_per_row
    first = line_base + (row - row_base) * count
    return [(first + index) % (1 << ADDRESS_BITS) for index in range(count)]


def round_fp32(magnitude, power):
    """Positive magnitude * 2^power to FP32, ties to even, saturated, flushed below 2^-126."""
    if magnitude == 0:
        return 0
    leading = magnitude.bit_length() - 1 + power
    rounded = round_half_even(magnitude, leading - 23 - power)
    if rounded >> 24:
        rounded >>= 1
        leading += 1
    if leading > 127:
        return 0x7F7FFFFF
    if leading < -126:
        return 0
    return (leading + 127) << 23 | (rounded - (1 << 23))


def absmax_word(blocks, width=ACC_WIDTH):
    """Tile absolute maximum over every lane of every block, as an FP32 word."""
    codes = [code for block in blocks for code in block.codes]
    if NAN in codes:
        return 0x7FC00000
    if POSITIVE_INFINITY in codes or NEGATIVE_INFINITY in codes:
        return 0x7F800000
    largest = max((abs(block.value(lane, width)) for block in blocks for lane in range(LANES)),
                  default=Fraction(0))
    if largest == 0:
        return 0
    power = -(largest.denominator.bit_length() - 1)
    return round_fp32(largest.numerator, power)


def fp32_value(word):
    """Exact value of a finite FP32 word (denormals included), for tests."""
    lane = unpack_fp32(word)
    if lane.code != FINITE:
        raise ValueError("not finite")
    biased = word >> 23 & 0xFF
    fraction = word & 0x7FFFFF
    value = Fraction(fraction, 1 << 149) if biased == 0 else Fraction(lane.significand) * Fraction(2) ** (lane.exponent - 23)
    return -value if lane.negative else value


# row protocol

WRITE_CYCLE = 7
DRAIN_SPACING = 4
BUFFER_LINES = 64


class RowState(IntEnum):
    FREE = 0
    ACCUM = 1
    CLOSING = 2
    FINISHED = 3


class TileState(IntEnum):
    IDLE = 0
    ARMED = 1
    CANCELLING = 2
    DONE = 3
    CANCELLED = 4


class ErrorKind(IntEnum):
    UNMAPPED = 1
    RECUR = 2
    FIRST_NOT_FREE = 3
    PASS_NOT_ACCUM = 4


@dataclass
class Line:
    address: int
    tile: int
    last: bool
    data: int


@dataclass
class RowRecord:
    state: RowState = RowState.FREE
    tile: int | None = None
    accepted: int | None = None
    closed: int | None = None
    blocks: list | None = None


@dataclass
class TileRecord:
    state: TileState = TileState.IDLE
    row_base: int = 0
    row_count: int = 0
    format: int = 0
    scale: int = 0
    round: int = 0
    line_base: int = 0
    lines: int = 0
    absmax: int = 0
    drained: int = 0
    pending: int = 0
    taken: int = 0
    blocks: list = field(default_factory=list)


ID_VALUE = 0x4B410001
ERROR_VALID = 1 << 31


class Accumulator:
    """Rows, tiles, errors and drains as seen at the ports, cycle by cycle on the update side.

    Cycle numbers are core_clk cycles, the cycle in which a row is on the port counting as that row's
    cycle 0. Calls must come in time order. Drain timing beyond its order and legality is left to the
    caller, which asks next_drain() for the row that may drain and calls drain() when it does.
    """

    def __init__(self, width=ACC_WIDTH, buffer_lines=BUFFER_LINES):
        self.width = check_width(width)
        self.buffer_lines = buffer_lines
        self.rows = [RowRecord() for _ in range(ROWS)]
        self.tiles = [TileRecord() for _ in range(TILES)]
        self.arm_order = []
        self.output = deque()
        self.cycle = None
        self.last_drain = None
        self.control = 0
        self.error = 0
        self.error_info = 0
        self.spare = [0, 0]

    # register map

    def read(self, address):
        """Returns (okay, data)."""
        if address & 3 or address >= 0x100 + 0x20 * TILES or 0x01C <= address < 0x100:
            return False, 0
        if address < 0x100:
            values = {0x000: ID_VALUE | self.width << 8, 0x004: self.control, 0x008: self.status(),
                      0x00C: self.error, 0x010: self.error_info, 0x014: self.spare[0], 0x018: self.spare[1]}
            return True, values[address]
        tile = self.tiles[(address - 0x100) >> 5]
        values = [tile.row_base | tile.row_count << 8,
                  tile.format | (tile.scale & 0xFF) << 8 | tile.round << 16,
                  tile.line_base, 0, int(tile.state), tile.lines, tile.absmax, 0]
        return True, values[(address & 0x1F) >> 2]

    def write(self, address, data, cycle=None):
        """Returns okay. cycle only matters for the release of cancelled rows."""
        if address & 3 or address >= 0x100 + 0x20 * TILES or 0x01C <= address < 0x100:
            return False
        if cycle is not None:
            self.advance(cycle)
        if address == 0x004:
            self.control = data & 1
        elif address == 0x00C:
            self._error_cycle(data & 0xF, None)
        elif address in (0x014, 0x018):
            self.spare[(address - 0x014) >> 2] = data & 0xFFFFFFFF
        if address < 0x100:
            return True
        number = (address - 0x100) >> 5
        tile = self.tiles[number]
        offset = address & 0x1F
        if offset > 0x0C:
            return True
        if offset == 0x0C:
            return self._control(number, data)
        if tile.state in (TileState.ARMED, TileState.CANCELLING):
            return False
        if offset == 0x00:
            tile.row_base = data & 0x7F
            tile.row_count = data >> 8 & 0xFF
        elif offset == 0x04:
            tile.format = data & 3
            tile.scale = signed(data >> 8, 8)
            tile.round = data >> 16 & 1
        else:
            tile.line_base = data & ((1 << ADDRESS_BITS) - 1)
        return True

    def setup_tile(self, number, row_base, row_count, format_code, scale=0, line_base=0):
        """Descriptor writes followed by ARM; returns okay of the ARM."""
        base = 0x100 + 0x20 * number
        self.write(base, row_base | row_count << 8)
        self.write(base + 4, format_code | (scale & 0xFF) << 8)
        self.write(base + 8, line_base)
        return self.write(base + 0xC, 1)

    def status(self):
        active = sum(1 << n for n, tile in enumerate(self.tiles)
                     if tile.state in (TileState.ARMED, TileState.CANCELLING))
        done = sum(1 << n for n, tile in enumerate(self.tiles) if tile.state == TileState.DONE)
        busy = any(row.state != RowState.FREE for row in self.rows)
        return active | done << 8 | int(busy) << 16

    def _control(self, number, data):
        tile = self.tiles[number]
        arm = data & 1
        cancel = data >> 1 & 1
        if arm and cancel:
            return False
        if cancel:
            if tile.state == TileState.ARMED:
                tile.state = TileState.CANCELLING
                if number in self.arm_order:
                    self.arm_order.remove(number)
            return True
        if not arm:
            return True
        if tile.state in (TileState.ARMED, TileState.CANCELLING):
            return False
        if tile.row_count < 3 or tile.row_base + tile.row_count > ROWS or tile.format == 3:
            return False
        members = range(tile.row_base, tile.row_base + tile.row_count)
        if any(self.rows[row].tile is not None for row in members):
            return False
        tile.state = TileState.ARMED
        tile.lines = 0
        tile.absmax = 0
        tile.drained = 0
        tile.taken = 0
        tile.blocks = []
        for row in members:
            self.rows[row].tile = number
        self.arm_order.append(number)
        return True

    # errors

    def _error_cycle(self, clear, error):
        remaining = self.error & ~clear
        if error is not None:
            row, kind = error
            if remaining == 0:
                self.error_info = ERROR_VALID | int(kind) << 8 | row
            remaining |= 1 << (int(kind) - 1)
        elif remaining == 0:
            self.error_info &= ~ERROR_VALID
        self.error = remaining

    # updates

    def advance(self, cycle):
        for row in self.rows:
            if row.state == RowState.CLOSING and row.closed + WRITE_CYCLE < cycle:
                row.state = RowState.FINISHED
        for number, tile in enumerate(self.tiles):
            if tile.state != TileState.CANCELLING:
                continue
            members = [row for row in self.rows if row.tile == number]
            if any(row.accepted is not None and row.accepted + WRITE_CYCLE >= cycle for row in members):
                continue
            for row in members:
                row.state = RowState.FREE
                row.tile = None
                row.blocks = None
            if tile.pending == 0:
                tile.state = TileState.CANCELLED
                tile.lines = 0
                tile.absmax = 0

    def check(self, cycle, row, first):
        """Error kind an update would get, or 0."""
        record = self.rows[row]
        if record.tile is None or self.tiles[record.tile].state != TileState.ARMED:
            return ErrorKind.UNMAPPED
        if record.accepted is not None and 1 <= cycle - record.accepted <= 2:
            return ErrorKind.RECUR
        if first and record.state != RowState.FREE:
            return ErrorKind.FIRST_NOT_FREE
        if not first and record.state != RowState.ACCUM:
            return ErrorKind.PASS_NOT_ACCUM
        return 0

    def offer(self, cycle, row, first, last, words=None, error_write=None):
        """A row taken at the port in this cycle. Returns the error kind, or 0 when kept.

        error_write is the mask of an ERROR register write performed in the same cycle.
        """
        if self.cycle is not None and cycle <= self.cycle:
            raise ValueError("one row a cycle, in time order")
        self.cycle = cycle
        self.advance(cycle)
        kind = self.check(cycle, row, first)
        if kind:
            self._error_cycle(error_write or 0, (row, kind))
            return kind
        if error_write is not None:
            self._error_cycle(error_write, None)

        record = self.rows[row]
        record.accepted = cycle
        if last:
            record.state = RowState.CLOSING
            record.closed = cycle
        else:
            record.state = RowState.ACCUM
        if words is None:
            words = [0] * COLUMNS
        record.blocks = update_row(record.blocks, words, self.width, first)
        return 0

    def row_state(self, row, cycle):
        self.advance(cycle)
        return self.rows[row].state

    # drains

    def next_drain(self, cycle):
        """The row that may drain in this cycle, or None."""
        self.advance(cycle)
        if self.last_drain is not None and cycle - self.last_drain < DRAIN_SPACING:
            return None
        if self.buffer_lines - len(self.output) < 2:
            return None
        for number in self.arm_order:
            tile = self.tiles[number]
            row = tile.row_base + tile.drained
            return row if self.rows[row].state == RowState.FINISHED else None
        return None

    def drain(self, cycle):
        row = self.next_drain(cycle)
        if row is None:
            raise ValueError(f"no drain allowed in cycle {cycle}")
        record = self.rows[row]
        number = record.tile
        tile = self.tiles[number]
        codes = row_codes(record.blocks, tile.format, tile.scale, self.width)
        addresses = line_addresses(tile.line_base, row, tile.row_base, tile.format)
        last_row = tile.drained == tile.row_count - 1
        lines = [Line(address, number, last_row and index == len(addresses) - 1, data)
                 for index, (address, data) in enumerate(zip(addresses, pack_lines(codes, tile.format)))]

        self.output.extend(lines)
        tile.pending += len(lines)
        tile.blocks.extend(record.blocks)
        tile.drained += 1
        if last_row:
            self.arm_order.remove(number)
        record.state = RowState.FREE
        record.tile = None
        record.blocks = None
        self.last_drain = cycle
        return lines

    def take_line(self):
        """The fabric takes the oldest line offered."""
        line = self.output.popleft()
        tile = self.tiles[line.tile]
        tile.pending -= 1
        tile.taken += 1
        if line.last and tile.state == TileState.ARMED:
            tile.state = TileState.DONE
            tile.lines = tile.taken
            tile.absmax = absmax_word(tile.blocks, self.width)
        attached = any(row.tile == line.tile for row in self.rows)
        if tile.state == TileState.CANCELLING and tile.pending == 0 and not attached:
            tile.state = TileState.CANCELLED
            tile.lines = 0
            tile.absmax = 0
        return line
