"""Self-test of the reference model; runs under pytest or as a plain script."""

import bisect
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from kingman_acc_model import (ACC_WIDTH, BF16, E4M3, E5M2, FINITE, FORMATS, NAN, NEGATIVE_INFINITY,  # noqa: E402
                               POSITIVE_INFINITY, Block, ErrorKind, RowState, TileState,
                               combine_codes, fp32_value, leading_sign_count, line_addresses, line_words,
                               pack_lines, unpack_fp32)
from kingman_acc_model import Accumulator as PackageAccumulator  # noqa: E402
import kingman_acc_model  # noqa: E402

# The worked examples are written for W = 32; the vector file follows the package's ACC_WIDTH.
WORKED_WIDTH = 32


def update_block(stored, words, width=WORKED_WIDTH, first=False):
    return kingman_acc_model.update_block(stored, words, width, first)


def absmax_word(blocks, width=WORKED_WIDTH):
    return kingman_acc_model.absmax_word(blocks, width)


def convert_lane(mantissa, exponent, code, format_code, scale, width=WORKED_WIDTH):
    return kingman_acc_model.convert_lane(mantissa, exponent, code, format_code, scale, width)


def Accumulator(width=WORKED_WIDTH, **keywords):
    return PackageAccumulator(width, **keywords)


def expect(actual, expected, what=""):
    if actual != expected:
        shown = [hex(value) if isinstance(value, int) else value for value in (actual, expected)]
        raise AssertionError(f"{what}: got {shown[0]}, expected {shown[1]}")


def fp32(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def block_of(*words, width=32):
    words = list(words) + [0] * (16 - len(words))
    return update_block(None, words, width, first=True)


def lane_code(value, format_code, scale=0):
    block = block_of(value if isinstance(value, int) else fp32(value))
    return convert_lane(block.mantissas[0], block.exponent, block.codes[0], format_code, scale)


# block update

def test_specification_example():
    block = block_of(fp32(-1.0), *[fp32(0.25)] * 15)
    expect(block.exponent, -1, "E'")
    expect(block.mantissas[0], -2 ** 31, "lane 0")
    expect(block.mantissas[1:], [2 ** 29] * 15, "other lanes")
    expect(block.value(0, 32), -1, "lane 0 value")


def test_example_at_other_widths():
    for width in (28, 36):
        block = block_of(fp32(-1.0), *[fp32(0.25)] * 15, width=width)
        expect(block.exponent, -1, f"E' at W={width}")
        expect(block.mantissas[0], -2 ** (width - 1), f"lane 0 at W={width}")
        expect(block.mantissas[1], 2 ** (width - 3), f"lane 1 at W={width}")


def test_width_is_checked():
    try:
        update_block(None, [0] * 16, 30, first=True)
    except ValueError:
        return
    raise AssertionError("W=30 was accepted")


def test_unpack():
    expect(unpack_fp32(0x7F800000).code, POSITIVE_INFINITY, "+inf")
    expect(unpack_fp32(0xFF800000).code, NEGATIVE_INFINITY, "-inf")
    expect(unpack_fp32(0xFF800001).code, NAN, "NaN")
    expect(unpack_fp32(0x00000001).normal, False, "denormal")
    lane = unpack_fp32(0xBFC00000)
    expect((lane.negative, lane.exponent, lane.significand), (True, 0, 0xC00000), "-1.5")


def test_denormals_enter_as_zero():
    block = block_of(0x00000001, 0x807FFFFF, 0x80000000)
    expect(block.exponent, -512, "denormal-only block")
    expect(block.mantissas, [0] * 16, "mantissas")
    block = block_of(0x007FFFFF, fp32(2.0 ** -126))
    expect(block.exponent, -126, "denormal does not set the exponent")


def test_carry_shifts_right():
    block = block_of(fp32(1.5))
    block = update_block(block, [fp32(1.5)] + [0] * 15)
    expect(block.exponent, 1, "E after carry")
    expect(block.mantissas[0], 3 * 2 ** 29, "3.0")


def test_negative_lanes_truncate_to_minus_one():
    block = block_of(fp32(2.0 ** 100), fp32(-1.0), fp32(1.0), fp32(-(2.0 ** -126)))
    expect(block.exponent, 100, "E")
    expect(block.mantissas[1:4], [-1, 0, -1], "aligned lanes")


def test_cancellation_gives_zero_block():
    block = block_of(fp32(1.0), fp32(-3.0))
    block = update_block(block, [fp32(-1.0), fp32(3.0)] + [0] * 14)
    expect(block.exponent, -512, "zero block")
    block = update_block(block, [0, 0, fp32(2.0 ** -100)] + [0] * 13)
    expect(block.exponent, -100, "tiny value keeps its exponent")
    expect(block.mantissas[2], 2 ** 30, "tiny value")


def test_exponent_floor():
    block = block_of(0x80800001)
    block = update_block(block, [0x00800000] + [0] * 15)
    expect((block.exponent, block.mantissas[0]), (-150, -2 ** 31), "-2^-149")
    block = block_of(0x00800001)
    block = update_block(block, [0x80800000] + [0] * 15)
    expect((block.exponent, block.mantissas[0]), (-149, 2 ** 30), "+2^-149")


def test_upper_exponent_clamp():
    stored = Block(511, [-2 ** 31] + [0] * 15)
    block = update_block(stored, [fp32(-1.0)] + [0] * 15)
    expect((block.exponent, block.mantissas[0]), (511, -2 ** 31), "saturated at E=511")
    stored = Block(510, [-2 ** 31] + [0] * 15)
    block = update_block(stored, [fp32(-1.0)] + [0] * 15)
    expect((block.exponent, block.mantissas[0]), (511, -2 ** 30 - 1), "shifted at E=510")


def test_special_codes():
    table = [(FINITE, FINITE, FINITE), (FINITE, POSITIVE_INFINITY, POSITIVE_INFINITY),
             (NEGATIVE_INFINITY, FINITE, NEGATIVE_INFINITY), (POSITIVE_INFINITY, POSITIVE_INFINITY, POSITIVE_INFINITY),
             (POSITIVE_INFINITY, NEGATIVE_INFINITY, NAN), (NEGATIVE_INFINITY, POSITIVE_INFINITY, NAN),
             (NAN, FINITE, NAN), (FINITE, NAN, NAN), (NAN, POSITIVE_INFINITY, NAN)]
    for stored, incoming, result in table:
        expect(combine_codes(stored, incoming), result, f"combine {stored} {incoming}")
    block = block_of(0x7F800000, 0xFF800000)
    block = update_block(block, [0xFF800000, fp32(2.0)] + [0] * 14)
    expect(block.codes[:2], [NAN, NEGATIVE_INFINITY], "codes after two passes")
    expect(block.mantissas[1], 2 ** 30, "special lane still accumulates")


def test_exponent_word():
    block = Block(-3, [0] * 16, [NAN] + [FINITE] * 14 + [NEGATIVE_INFINITY])
    expect(block.exponent_word(), 0x3FD | 3 << 10 | 2 << 40, "exponent word")


def test_update_invariants():
    generator = random.Random(7)
    for _ in range(300):
        width = generator.choice((28, 32, 36))
        base = generator.randint(-126, 116)
        words = [generator.getrandbits(23) | (base + generator.randint(0, width - 25) + 127) << 23 | generator.getrandbits(1) << 31
                 for _ in range(16)]
        block = update_block(None, words, width, first=True)
        exact = sum(fp32_value(word) for word in words)
        expect(sum(block.value(lane, width) for lane in range(16)), exact, "first pass is exact within W - 25 binades")
        for _ in range(3):
            shift = generator.randint(-40, 40)
            words = [generator.getrandbits(23) | (max(1, min(254, base + 127 + shift - generator.randint(0, 30)))) << 23
                     | generator.getrandbits(1) << 31 for _ in range(16)]
            block = update_block(block, words, width)
            if block.exponent != -512:
                expect(min(leading_sign_count(value, width) for value in block.mantissas), 0, "normalized")
                expect(-150 <= block.exponent <= 511, True, "exponent range")


# output conversion

def format_values(format_code):
    """Every positive finite value of a format with its code, found by decoding each code."""
    fmt = FORMATS[format_code]
    values = []
    for code in range(fmt.largest + 1):
        biased = code >> fmt.fraction_bits
        fraction = code & ((1 << fmt.fraction_bits) - 1)
        if biased:
            fraction += 1 << fmt.fraction_bits
        values.append((Fraction(fraction) * Fraction(2) ** (max(biased, 1) - fmt.bias - fmt.fraction_bits), code))
    return values


def nearest_code(value, table, magnitudes):
    index = bisect.bisect_left(magnitudes, abs(value))
    if index == len(table):
        return table[-1][1]
    if index == 0 or magnitudes[index] == abs(value):
        return table[index][1]
    low, high = table[index - 1], table[index]
    if abs(value) - low[0] != high[0] - abs(value):
        return low[1] if abs(value) - low[0] < high[0] - abs(value) else high[1]
    return low[1] if low[1] % 2 == 0 else high[1]


def test_conversion_matches_search():
    generator = random.Random(11)
    for format_code, centre in ((E4M3, 0), (E5M2, 0), (BF16, 0), (BF16, -120)):
        table = format_values(format_code)
        magnitudes = [entry[0] for entry in table]
        sign = 1 << (FORMATS[format_code].bits - 1)
        for _ in range(1500):
            mantissa = generator.randint(-2 ** 31, 2 ** 31 - 1) >> generator.randint(0, 31)
            exponent = centre + generator.randint(-30, 30)
            scale = generator.randint(-20, 20)
            value = Fraction(mantissa) * Fraction(2) ** (exponent - 30 + scale)
            code = nearest_code(value, table, magnitudes)
            if mantissa < 0:
                code |= sign
            if mantissa == 0:
                code = 0
            expect(convert_lane(mantissa, exponent, FINITE, format_code, scale), code, f"{value} in format {format_code}")


def test_largest_finite_values():
    expect(lane_code(448.0, E4M3), 0x7E, "448")
    expect(lane_code(464.0, E4M3), 0x7E, "464 saturates")
    expect(lane_code(-1e4, E4M3), 0xFE, "-1e4 saturates")
    expect(lane_code(57344.0, E5M2), 0x7B, "57344")
    expect(lane_code(65536.0, E5M2), 0x7B, "65536 saturates")
    expect(lane_code(0x7F7F0000, BF16), 0x7F7F, "BF16 largest")
    expect(lane_code(0x7F7FFFFF, BF16), 0x7F7F, "FP32 largest")
    expect(lane_code(0xFF7FFFFF, BF16), 0xFF7F, "FP32 most negative")
    expect(lane_code(1.0, E4M3, 100), 0x7E, "large scale")


def test_ties_to_even():
    expect(lane_code(1 + 2.0 ** -8, BF16), 0x3F80, "BF16 tie down")
    expect(lane_code(1 + 3 * 2.0 ** -8, BF16), 0x3F82, "BF16 tie up")
    expect(lane_code(1 + 2.0 ** -8 + 2.0 ** -23, BF16), 0x3F81, "BF16 above tie")
    expect(lane_code(1 + 2.0 ** -4, E4M3), 0x38, "E4M3 tie down")
    expect(lane_code(1 + 3 * 2.0 ** -4, E4M3), 0x3A, "E4M3 tie up")
    expect(lane_code(432.0, E4M3), 0x7E, "E4M3 tie at the top")
    expect(lane_code(1.125, E5M2), 0x3C, "E5M2 tie down")
    expect(lane_code(-1.375, E5M2), 0xBE, "E5M2 tie up")
    expect(lane_code(53248.0, E5M2), 0x7A, "E5M2 tie at the top")


def test_subnormal_outputs():
    expect(lane_code(2.0 ** -9, E4M3), 0x01, "E4M3 smallest")
    expect(lane_code(7 * 2.0 ** -10, E4M3), 0x04, "E4M3 tie up")
    expect(lane_code(2.0 ** -10, E4M3), 0x00, "E4M3 tie to zero")
    expect(lane_code(-(2.0 ** -10), E4M3), 0x80, "E4M3 negative zero")
    expect(lane_code(2.0 ** -16, E5M2), 0x01, "E5M2 smallest")
    expect(lane_code(3 * 2.0 ** -17, E5M2), 0x02, "E5M2 tie up")
    expect(lane_code(1.0, BF16, -133), 0x0001, "BF16 smallest")
    expect(lane_code(1.0, BF16, -127), 0x0040, "BF16 subnormal")
    expect(lane_code(-1.0, BF16, -128 - 10), 0x8000, "BF16 underflow")
    expect(lane_code(0, E5M2), 0x00, "zero")
    expect(lane_code(0x80000000, BF16), 0x0000, "negative zero input")


def test_special_outputs():
    expect([lane_code(0x7FC00000, code) for code in (BF16, E4M3, E5M2)], [0x7FC0, 0x7F, 0x7F], "NaN")
    expect([lane_code(0x7F800000, code) for code in (BF16, E4M3, E5M2)], [0x7F80, 0x7F, 0x7C], "+inf")
    expect([lane_code(0xFF800000, code) for code in (BF16, E4M3, E5M2)], [0xFF80, 0x7F, 0xFC], "-inf")


def test_absmax():
    expect(absmax_word([Block()]), 0, "zero tile")
    expect(absmax_word([block_of(fp32(-3.0)), block_of(0x7FC00000)]), 0x7FC00000, "NaN")
    expect(absmax_word([block_of(0xFF800000), block_of(fp32(1.0))]), 0x7F800000, "infinity")
    expect(absmax_word([block_of(fp32(-3.0), fp32(2.0))]), 0x40400000, "-3.0")
    expect(absmax_word([Block(0, [2 ** 30 + 2 ** 6] + [0] * 15)]), 0x3F800000, "tie down")
    expect(absmax_word([Block(0, [2 ** 30 + 3 * 2 ** 6] + [0] * 15)]), 0x3F800002, "tie up")
    expect(absmax_word([Block(-127, [2 ** 30] + [0] * 15)]), 0, "flushed")
    expect(absmax_word([Block(129, [2 ** 30] + [0] * 15)]), 0x7F7FFFFF, "saturated")


def test_lines_and_addresses():
    codes = list(range(64))
    line = pack_lines(codes, E4M3)[0]
    expect(line >> 8 * 37 & 0xFF, 37, "FP8 column 37")
    expect(line_words(line)[1], 0x07060504, "word 1")
    lines = pack_lines([0x1000 + column for column in range(64)], BF16)
    expect(len(lines), 2, "BF16 lines")
    expect(lines[1] >> 16 * 5 & 0xFFFF, 0x1025, "BF16 column 37")
    expect(line_addresses(100, 12, 10, BF16), [104, 105], "BF16 addresses")
    expect(line_addresses(2 ** 26 - 1, 11, 10, E5M2), [0], "wrap")
    expect(line_addresses(2 ** 26 - 1, 10, 10, BF16), [2 ** 26 - 1, 0], "second line wraps")


# row protocol

def test_error_kinds_and_recurrence():
    model = Accumulator()
    expect(model.setup_tile(0, 10, 3, BF16, line_base=64), True, "arm")
    expect(model.offer(0, 11, True, False), 0, "first pass")
    expect(model.offer(1, 11, False, False), ErrorKind.RECUR, "1 cycle later")
    expect(model.offer(2, 11, True, False), ErrorKind.RECUR, "2 cycles later")
    expect(model.offer(3, 11, False, True), 0, "3 cycles later")
    expect(model.offer(4, 50, True, True), ErrorKind.UNMAPPED, "unmapped before recur")
    expect(model.offer(5, 10, False, False), ErrorKind.PASS_NOT_ACCUM, "pass to FREE")
    expect(model.offer(7, 11, True, False), ErrorKind.FIRST_NOT_FREE, "first to CLOSING")
    expect(model.offer(8, 11, False, False), ErrorKind.PASS_NOT_ACCUM, "pass to CLOSING")
    expect(model.error, 0xF, "ERROR bits")
    expect(model.error_info, 1 << 31 | 2 << 8 | 11, "first error captured")
    expect(model.row_state(11, 10), RowState.CLOSING, "still CLOSING at cycle 10")
    expect(model.row_state(11, 11), RowState.FINISHED, "FINISHED at cycle 11")


def test_error_capture_with_clear():
    model = Accumulator()
    model.setup_tile(0, 0, 3, E4M3)
    model.offer(0, 90, True, True)
    model.offer(1, 91, True, True, error_write=0x1)
    expect(model.error_info, 1 << 31 | 1 << 8 | 91, "captured again after the clear")
    model.offer(3, 92, True, True, error_write=0x0)
    expect(model.error_info & 0x7F, 91, "not captured while VALID")
    expect(model.write(0x00C, 0x1), True, "W1C")
    expect((model.error, model.error_info >> 31), (0, 0), "cleared")


def test_drain_order_and_done():
    model = Accumulator()
    model.setup_tile(1, 20, 3, BF16, scale=0, line_base=2 ** 26 - 2)
    model.setup_tile(0, 40, 3, E4M3)
    model.offer(0, 40, True, True)
    model.offer(1, 22, True, True, [fp32(-1.0)] * 64)
    model.offer(2, 21, True, True)
    expect(model.next_drain(20), None, "row 20 holds the tile")
    model.offer(20, 20, True, True, [fp32(2.0)] * 64)
    expect(model.next_drain(28), 20, "row 20 finished")
    lines = model.drain(28)
    expect([line.address for line in lines], [2 ** 26 - 2, 2 ** 26 - 1], "row 20 addresses")
    expect(model.next_drain(31), None, "drains four cycles apart")
    expect(model.drain(32)[0].address, 0, "row 21 wraps")
    lines = model.drain(36)
    expect([line.last for line in lines], [False, True], "last line flag")
    expect(lines[0].data & 0xFFFF, 0xBF80, "row 22 column 0")
    expect(model.next_drain(40), 40, "next tile in arm order")
    for _ in range(6):
        model.take_line()
    expect(model.tiles[1].state, TileState.DONE, "DONE")
    expect((model.tiles[1].lines, model.tiles[1].absmax), (6, 0x40000000), "LINES and ABSMAX")
    expect(model.read(0x110 + 0x20), (True, 3), "TILE_STATE")
    expect(model.offer(41, 20, True, True), ErrorKind.UNMAPPED, "drained row left its tile")


def test_arm_and_cancel():
    model = Accumulator()
    expect(model.read(0x000), (True, 0x4B412001), "ID")
    expect(model.setup_tile(0, 126, 3, BF16), False, "past row 127")
    expect(model.setup_tile(1, 0, 2, BF16), False, "two rows")
    expect(model.setup_tile(2, 0, 3, 3), False, "format 3")
    expect(model.setup_tile(3, 0, 4, E5M2), True, "arm")
    expect(model.setup_tile(4, 3, 3, E5M2), False, "overlap")
    expect(model.write(0x100 + 0x20 * 3, 0x0300), False, "descriptor write while ARMED")
    expect(model.write(0x10C + 0x20 * 3, 3), False, "ARM and CANCEL together")
    model.offer(0, 1, True, False)
    expect(model.write(0x10C + 0x20 * 3, 2, cycle=1), True, "cancel")
    expect(model.tiles[3].state, TileState.CANCELLING, "CANCELLING")
    expect(model.offer(2, 2, True, False), ErrorKind.UNMAPPED, "dropped after cancel")
    expect(model.setup_tile(4, 3, 3, E5M2), False, "rows still held at cycle 2")
    model.advance(8)
    expect(model.tiles[3].state, TileState.CANCELLED, "CANCELLED")
    expect(model.rows[1].state, RowState.FREE, "row freed")
    expect(model.setup_tile(4, 3, 3, E5M2), True, "rows free again")
    expect(model.write(0x01C, 0), False, "outside the map")
    expect(model.write(0x006, 0), False, "unaligned")


# vectors and the self-test itself

def test_vector_file_is_current():
    path = gen_cases.DEFAULT_OUTPUT
    expect(path.exists(), True, f"{path} exists")
    expect(path.read_text() == gen_cases.render(gen_cases.build_cases(), ACC_WIDTH), True, "numerics.memh matches the generator")


def test_wrong_expected_value_fails():
    try:
        expect(lane_code(448.0, E4M3), 0x7F, "deliberately wrong")
    except AssertionError:
        return
    raise AssertionError("a wrong expected value passed")


if __name__ == "__main__":
    failures = 0
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    sys.exit(1 if failures else 0)
