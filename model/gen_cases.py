#!/usr/bin/env python3
"""Write the numerics vector file read by the testbench (tests/cases/numerics.memh)."""

import argparse
import random
import struct
import sys
from dataclasses import dataclass
from pathlib import Path

from kingman_acc_model import (ACC_WIDTH, BF16, COLUMNS, E4M3, E5M2, FORMATS, LANES, absmax_word, accumulate_row,
                               check_width, line_words, pack_lines, row_codes)

SEED = 0x4B41
DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "numerics.memh"
FORMAT_NAMES = {BF16: "bf16", E4M3: "e4m3", E5M2: "e5m2"}

POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000
LARGEST_NORMAL = 0x7F7FFFFF
SMALLEST_NORMAL = 0x00800000
NEGATIVE = 0x80000000


def fp32(value):
    word = struct.unpack(">I", struct.pack(">f", value))[0]
    if struct.unpack(">f", struct.pack(">I", word))[0] != value:
        raise ValueError(f"{value!r} is not exact in FP32")
    return word


def fp32_fields(negative, exponent, fraction=0):
    return int(negative) << 31 | (exponent + 127) << 23 | fraction


def scaled(word, power):
    """A normal FP32 word times 2^power."""
    biased = (word >> 23 & 0xFF) + power
    if not 1 <= biased <= 254 or not 1 <= word >> 23 & 0xFF <= 254:
        raise ValueError("scaling leaves the normal range")
    return word & 0x807FFFFF | biased << 23


def lanes(*values):
    """16 FP32 words from floats or raw words (given as hex strings), padded with zeros."""
    words = [int(value, 16) if isinstance(value, str) else fp32(value) for value in values]
    if len(words) > LANES:
        raise ValueError("more than 16 lanes")
    return words + [0] * (LANES - len(words))


def row(*banks):
    """A 64-column row from four 16-lane banks, or one bank repeated."""
    if len(banks) == 1:
        banks = banks * 4
    words = [word for bank in banks for word in bank]
    if len(words) != COLUMNS:
        raise ValueError("a row has 64 columns")
    return words


def negate(words):
    return [word ^ NEGATIVE if word else 0 for word in words]


ZERO_ROW = [0] * COLUMNS


@dataclass
class Case:
    name: str
    format: int
    scale: int
    passes: list

    def __post_init__(self):
        if not -128 <= self.scale <= 127:
            raise ValueError(f"{self.name}: scale {self.scale} does not fit the 8-bit SCALE field")

    @property
    def rows(self):
        return len(self.passes[0])

    def expected(self, width):
        blocks = [accumulate_row([words[index] for words in self.passes], width) for index in range(self.rows)]
        lines = [pack_lines(row_codes(row_blocks, self.format, self.scale, width), self.format)
                 for row_blocks in blocks]
        return lines, absmax_word([block for row_blocks in blocks for block in row_blocks], width)


# negative powers of two as the largest lane

def negative_power_cases():
    example = lanes(-1.0, *[0.25] * 15)
    half = lanes(-0.5, 0.375, -0.25, 0.125, -0.0625, "3E99999A", "BECCCCCD", 2.0 ** -30, -(2.0 ** -30), -(2.0 ** -40),
                 "3EFAE148")
    double = lanes(-2.0, 1.0, -1.5, 0.75, 1.25, -1.75, "3FF33333", -(1 + 2.0 ** -23) * 2.0 ** -5, "3B86D905")
    repeated = lanes(-1.0, -1.0, 0.75, -1.0, -0.5, 0.5, -0.25, 0.0)
    with_positive = lanes(-1.0, 1.0, -0.5, 0.5)
    row0 = [row(example, half, double, repeated), ZERO_ROW]
    row1 = [row(with_positive, lanes(-(2.0 ** 20), 2.0 ** -3, -(2.0 ** -3)), lanes(-(2.0 ** -20), 3 * 2.0 ** -22),
                lanes(-(2.0 ** 127), 1.5 * 2.0 ** 126, -(2.0 ** -126))), ZERO_ROW]
    row2 = [row(lanes(-1.5, -3.0, -0.75, 0.25, -6.0), lanes(-0.75, 0.5), lanes(-2.5, 1.0), lanes(-1.25, -1.5)),
            row(lanes(0.5, 1.0, 0.25, -0.5, 2.0), lanes(0.25, -0.25), lanes(0.5, -1.0), lanes(0.25, 0.5))]
    row3 = [row(lanes(-1.0, 1.0, -0.5), lanes(-0.5, -0.5), lanes(-4.0, 1.0), lanes(-1.0, -0.25)),
            row(lanes(-1.0, -1.0, -0.5), lanes(-0.5, 0.25), lanes(-4.0, -1.0), lanes(-1.0, 0.25))]
    scales = {BF16: 0, E4M3: 2, E5M2: 0}
    passes = [list(rows) for rows in zip(row0, row1, row2, row3)]
    return [Case(f"negative_power_{FORMAT_NAMES[fmt]}", fmt, scales[fmt], passes) for fmt in (BF16, E4M3, E5M2)]


# exact cancellation to the zero block, then a tiny value

def cancel_cases(rng):
    cases = []
    for fmt, scale in ((BF16, 0), (E4M3, 60), (E5M2, 58)):
        values = [fp32_fields(rng.random() < 0.5, rng.randint(-2, 0), rng.getrandbits(23)) for _ in range(COLUMNS)]
        tiny = [fp32_fields(rng.random() < 0.5, -60 - rng.randint(0, 3), rng.getrandbits(23)) for _ in range(COLUMNS)]
        ones = row(lanes(*[1.0] * 16))
        partial = row(lanes(*[-1.0] * 5, -1.0 + 2.0 ** -20, *[-1.0] * 10))
        tiny_signed = row(lanes(*[-(2.0 ** -60), 2.0 ** -60, 3 * 2.0 ** -62, -(2.0 ** -61)] * 4))
        negative_zero = row(lanes(*["80000000"] * 8), lanes(), lanes("00000001", "80000001"), lanes())
        cases.append(Case(f"cancel_{FORMAT_NAMES[fmt]}", fmt, scale, [
            [values, ones, ones],
            [negate(values), partial, negate(ones)],
            [tiny, tiny_signed, negative_zero]]))
    return cases


# ties to even and values just off a tie

TIES = {
    BF16: (1 + 2.0 ** -8, 1 + 3 * 2.0 ** -8, 1.5 + 2.0 ** -8, 1 + 5 * 2.0 ** -8, 2 - 2.0 ** -8, 1.25 + 2.0 ** -8),
    E4M3: (1 + 2.0 ** -4, 1 + 3 * 2.0 ** -4, 1.375 + 2.0 ** -4, 1.875 + 2.0 ** -4, 432.0, 2.0 ** -10,
           3 * 2.0 ** -10, 5 * 2.0 ** -10, 7 * 2.0 ** -10),
    E5M2: (1 + 2.0 ** -3, 1 + 3 * 2.0 ** -3, 1.75 + 2.0 ** -3, 1.5 + 2.0 ** -3, 53248.0, 2.0 ** -17,
           3 * 2.0 ** -17, 5 * 2.0 ** -17, 7 * 2.0 ** -17),
}


def tie_cases():
    cases = []
    for fmt in (BF16, E4M3, E5M2):
        ties = [fp32(value) for value in TIES[fmt]]
        positive = ties + [0] * (LANES - len(ties))
        negative = negate(positive)
        mixed = [word ^ (NEGATIVE if index & 1 else 0) if word else 0 for index, word in enumerate(positive)]
        moved = [scaled(word, 3) if word and fmt == BF16 else word for word in mixed]
        cases.append(Case(f"ties_{FORMAT_NAMES[fmt]}", fmt, 0, [[
            row(positive, negative, mixed, moved),
            row(negative, mixed, moved, positive),
            row(mixed[::-1], positive[::-1], negative[::-1], moved[::-1])]]))
    return cases


def near_tie_cases():
    # With the largest lane at 2^(29 - f) and W = 32, the block's ulp near 1.0 is half the format's step. A positive
    # lane just above a tie is truncated onto the tie and rounds to even, where its exact value would round up.
    cases = []
    for fmt in (BF16, E4M3, E5M2):
        fraction_bits = FORMATS[fmt].fraction_bits
        step = 2.0 ** -(fraction_bits + 1)
        ties = [1 + step, 1 + 3 * step, 1.5 + step, 2 - step]
        off = []
        for tie in ties:
            off += [tie + 2.0 ** -23, tie - 2.0 ** -22, -(tie + 2.0 ** -23), -(tie - 2.0 ** -22)]
        coarse_power = 30 - fraction_bits - 1
        truncated = [2.0 ** coarse_power]
        for tie in ties[:3]:
            truncated += [tie + 2.0 ** -20, -(tie - 2.0 ** -20), -(tie + 2.0 ** -20), tie - 2.0 ** -20]
        truncated += [2.0 ** -10, -(2.0 ** -10), 1 + 2.0 ** -20]
        cases.append(Case(f"near_ties_{FORMAT_NAMES[fmt]}", fmt, 0, [[
            row(lanes(*off)),
            row(lanes(*truncated), lanes(*truncated[::-1]), lanes(*off[::-1]), lanes(*truncated)),
            row(lanes(*[value * 2.0 ** -3 for value in off]), lanes(*truncated[1:]), lanes(*off), lanes(*truncated))]]))
    return cases


# saturation to the largest finite value

def saturate_cases():
    large = {
        BF16: ("7F7F0000", "7F7F7FFF", "7F7F8000", "7F7FFFFF", "FF7F0000", "FF7F8000", "FF7FFFFF", "7F000000",
               "7F7E8000", "FF7E8000", "7F7EFFFF", "3F800000"),
        E4M3: (448.0, 449.0, 464.0, 480.0, 500.0, 1e4, 432.0, 440.0, 420.0, 416.0, -448.0, -464.0, -1e4, -432.0,
               2.0 ** 100, -(2.0 ** 100)),
        E5M2: (57344.0, 57345.0, 61439.0, 61440.0, 65536.0, 1.3125 * 2.0 ** 66, 53248.0, 55296.0, -57344.0, -61440.0, -1.3125 * 2.0 ** 66,
               -55296.0, 2.0 ** 127, -(2.0 ** 127), 49152.0, 1.0),
    }
    cases = []
    for fmt in (BF16, E4M3, E5M2):
        words = lanes(*large[fmt])
        cases.append(Case(f"saturate_{FORMAT_NAMES[fmt]}", fmt, 0, [[
            row(words), row(words[::-1], negate(words), words, negate(words[::-1])),
            row(lanes(*large[fmt][:4]), lanes(*large[fmt][4:8]), lanes(*large[fmt][8:12]), lanes(*large[fmt][12:]))]]))

    # large positive scale
    for fmt, scale, power in ((BF16, 127, 0), (E4M3, 100, -100), (E5M2, 127, -110)):
        words = [scaled(fp32(value), power) for value in (1.0, 1.5, 1.9921875, 2.0, 0.25, -3.0, 2.0 ** 8, 2.0 ** -12, -1.0,
                                                           2.0 ** 20, -(2.0 ** -7), 1.75, 0.5, -0.5, 1.875, -1.96875)]
        cases.append(Case(f"saturate_scaled_{FORMAT_NAMES[fmt]}", fmt, scale, [[
            row(words), row(negate(words)), row(words[8:] + words[:8], words, negate(words), words[::-1])]]))
    return cases


# subnormal outputs and underflow under a large negative scale

def subnormal_cases():
    # Lanes are given in units of the format's smallest subnormal after the scale of -128.
    units = (0.25, 0.5, 0.75, 1.0, 2.5, 4.0, 8.0, 32.0, 128.0, -0.5, -0.75, -0.125, 1.25)
    cases = []
    for fmt in (BF16, E4M3, E5M2):
        smallest = 1 - FORMATS[fmt].bias - FORMATS[fmt].fraction_bits + 128
        words = lanes(*[unit * 2.0 ** smallest for unit in units], 0.0, "80000000", "00000001")
        tiny = [scaled(word, -24) if word & 0x7F800000 else word for word in words]
        cases.append(Case(f"subnormal_{FORMAT_NAMES[fmt]}", fmt, -128, [[
            row(words), row(negate(words), words, tiny, negate(tiny)),
            row(tiny, negate(tiny), lanes(), lanes("80000000", "80000000"))]]))
    return cases


# NaN and infinities

def special_cases():
    cases = []
    pass0 = lanes("7FC00000", "7F800001", "FFC00000", "7F800000", "FF800000", "7F800000", "FF800000", "7F800000",
                  1.0, -1.0, 2.0, 0.0, "7FFFFFFF", "7F800000", "FF800000", 3.0)
    pass1 = lanes(1.0, 0.0, 0.0, "FF800000", "7F800000", "7F800000", "FF800000", 5.0,
                  "7FC00001", "7F800000", "FF800000", 0.0, 0.0, 2.0 ** 100, 0.0, -0.5)
    finite = lanes(*[(-1.0) ** index * (1 + index / 16) for index in range(16)])
    one_nan = finite[:5] + [QUIET_NAN] + finite[6:]
    for fmt in (BF16, E4M3, E5M2):
        cases.append(Case(f"specials_nan_{FORMAT_NAMES[fmt]}", fmt, 0, [
            [row(pass0), row(finite), row(pass0[::-1], pass0, finite, pass0)],
            [row(pass1), row(finite, one_nan, finite, finite), row(finite, pass1, pass1, finite)]]))

    infinities0 = lanes("7F800000", "FF800000", "7F800000", "FF800000", 1.0, -2.0, 0.5, "7F800000", 0.0, -1.0,
                        "FF800000", 1.5, 2.0 ** 20, -(2.0 ** -20), "7F800000", 0.25)
    infinities1 = lanes("7F800000", "FF800000", 3.0, -3.0, "7F800000", "FF800000", 2.0 ** 64, 0.0, 0.0, -1.0,
                        -(2.0 ** 64), 1.5, -(2.0 ** 20), 2.0 ** -20, 0.0, 0.25)
    for fmt in (BF16, E4M3, E5M2):
        cases.append(Case(f"specials_inf_{FORMAT_NAMES[fmt]}", fmt, 0, [
            [row(infinities0), row(finite), row(finite, infinities0, finite, infinities1)],
            [row(infinities1), row(infinities0), row(finite, finite, infinities1, infinities0)]]))
    return cases


# denormal inputs count as zero

def denormal_cases():
    denormals = lanes("00000001", "007FFFFF", "80000001", "807FFFFF", "00400000", "80400000", "80000000", "00000000",
                      "00000003", "80000002", "00200000", "80100000", "007FFFFE", "80555555", "00000100", "80000010")
    with_normal = denormals[:8] + [SMALLEST_NORMAL, SMALLEST_NORMAL | NEGATIVE, 0x00800001, 0x80FFFFFF] + denormals[12:]
    mixed = denormals[:4] + lanes(1.0, -0.5, 2.0 ** -126, -(2.0 ** -125))[:4] + denormals[8:]
    cases = []
    for fmt, scale in ((BF16, 0), (E4M3, 126)):
        cases.append(Case(f"denormal_inputs_{FORMAT_NAMES[fmt]}", fmt, scale, [
            [row(denormals), row(with_normal), row(mixed, denormals, with_normal, denormals)],
            [row(denormals[::-1]), row(denormals), row(with_normal, with_normal, denormals, mixed)]]))
    return cases


# large exponent spread: alignment truncates, negative lanes keep a -1

def spread_cases():
    wide = lanes(2.0 ** 100, -1.0, 1.0, -(2.0 ** -100), -(1 + 2.0 ** -23) * 2.0 ** 80, (1 + 2.0 ** -23) * 2.0 ** 80,
                 -3 * 2.0 ** 75, 1.5 * 2.0 ** 70, -(2.0 ** 70), 2.0 ** 69, -(2.0 ** 69), -(1.75 * 2.0 ** 99),
                 "80800000", "00800000", -(2.0 ** 98) * (1 + 2.0 ** -22), 2.0 ** 71)
    ladder = lanes(1.0, *[-(2.0 ** -power) * (1 + 2.0 ** -23) for power in (1, 7, 22, 23, 24, 29, 30, 31, 32, 40, 60)],
                   2.0 ** -31, -(2.0 ** -30), 2.0 ** -30, -(2.0 ** -29))
    fine = lanes(*[(-1.0) ** index * (1 + index * 2.0 ** -22) * 2.0 ** (-20 - index) for index in range(15)], 2.0 ** -20)
    big = lanes(2.0 ** 40)
    ramp = lanes(*[(-1.0) ** index * 2.0 ** (40 - 5 * index) * 1.0000001192092896 for index in range(16)])
    cases = []
    for fmt, scale in ((BF16, 0), (E4M3, -35), (E5M2, -30)):
        cases.append(Case(f"spread_{FORMAT_NAMES[fmt]}", fmt, scale, [
            [row(wide), row(ladder, wide, ladder, ramp), row(fine, big, fine, big)],
            [ZERO_ROW, row(lanes(), lanes(), big, fine), row(big, ramp, ramp, fine)]]))
    return cases


# largest and smallest FP32 normals

def extreme_cases():
    largest = [LARGEST_NORMAL | (NEGATIVE if index & 1 else 0) for index in range(LANES)]
    smallest = [SMALLEST_NORMAL | (NEGATIVE if index % 3 == 0 else 0) for index in range(LANES)]
    mixed = [LARGEST_NORMAL, SMALLEST_NORMAL, SMALLEST_NORMAL | NEGATIVE, LARGEST_NORMAL | NEGATIVE, 0x7F000000,
             0x00FFFFFF, 0x80FFFFFF, 0x7F7FFFFE, 0xFF000000, 0x01000000, 0x81000000, 0x3F800000, 0xBF800000,
             0x00800001, 0x80800001, 0x7E800000]
    single = [LARGEST_NORMAL] + [SMALLEST_NORMAL] * 15
    cases = []
    for fmt, scale in ((BF16, 0), (E4M3, 120), (E5M2, -112)):
        cases.append(Case(f"extremes_{FORMAT_NAMES[fmt]}", fmt, scale, [[
            row(largest, smallest, mixed, single), row(smallest), row(mixed[::-1], negate(largest), negate(smallest), mixed)]]))
    return cases


# smallest reachable block exponents, -150 and -149

def floor_cases():
    cases = []
    minus = lanes("80800001", "00800001", "80800003", "00800003", "80800000", "00800100", "80FFFFFF", "00800001")
    plus = lanes("00800000", "80800000", "00800000", "80800000", "00800000", "80800000", "00FFFFFE", "80800000")
    for fmt, scale in ((BF16, 16), (E5M2, 127)):
        cases.append(Case(f"exponent_floor_{FORMAT_NAMES[fmt]}", fmt, scale, [
            [row(lanes(*["80800001"] * 16)), row(lanes(*["00800001"] * 16)), row(minus, plus, minus[::-1], plus[::-1])],
            [row(lanes(*["00800000"] * 16)), row(lanes(*["80800000"] * 16)), row(plus, minus, plus[::-1], minus[::-1])]]))
    return cases


# four passes with carry renormalization

def accumulate_cases(rng):
    cases = []
    mixed_signs = lanes(*[1.5 * (-1.0) ** index for index in range(16)])
    for fmt, scale in ((BF16, 0), (E4M3, 0), (E5M2, -120)):
        first = row(lanes(*[1.5] * 16), lanes(*[-1.5] * 16), mixed_signs, [LARGEST_NORMAL] * 16)
        random_rows = []
        for _ in range(4):
            random_rows.append([fp32_fields(rng.random() < 0.3, rng.randint(-1, 1), rng.getrandbits(23))
                                for _ in range(COLUMNS)])
        third = [row(lanes(*[2.0 ** -20] * 16), lanes(-(2.0 ** -20)), lanes(), lanes(-3.0, 1.0)),
                 row(lanes(*[2.0 ** 10] * 16), lanes(2.0 ** 10), lanes(-(2.0 ** 30)), lanes(-3.0, 1.0)),
                 row(lanes(*[-(2.0 ** -21)] * 16), lanes(-(2.0 ** -20)), lanes(2.0 ** 30), lanes(-3.0, 1.0)),
                 row(lanes(*[-(2.0 ** 10)] * 16), lanes(-(2.0 ** 10)), lanes(1.0), lanes(-3.0, 1.0))]
        cases.append(Case(f"accumulate_{FORMAT_NAMES[fmt]}", fmt, scale,
                          [[first, random_rows[index], third[index]] for index in range(4)]))
    return cases


# random mixed cases

def random_word(rng, center, spread, specials):
    choice = rng.random()
    if choice < 0.03:
        return rng.choice((0, NEGATIVE))
    if choice < 0.05:
        return rng.getrandbits(23) | rng.choice((0, NEGATIVE))
    if specials and choice < 0.06:
        return rng.choice((POSITIVE_INFINITY, NEGATIVE_INFINITY, POSITIVE_INFINITY, QUIET_NAN, 0x7F812345))
    exponent = max(-126, min(127, center - rng.randint(0, spread)))
    return fp32_fields(rng.random() < 0.5, exponent, rng.getrandbits(23))


def random_cases(rng, count):
    cases = []
    for index in range(count):
        fmt = (BF16, E4M3, E5M2)[index % 3]
        rows = rng.choice((3, 3, 4, 8))
        passes = rng.randint(1, max(1, 7 // rows))
        specials = index % 4 == 3
        center = rng.randint(-100, 100) if fmt == BF16 else rng.randint(-30, 30)
        if fmt == BF16:
            scale = rng.randint(-40, 40)
        else:
            scale = max(-128, min(127, -center + rng.randint(-3, 6)))
        centers = [[center + rng.randint(-6, 6) for _ in range(4)] for _ in range(rows)]
        spreads = [[rng.choice((0, 3, 8, 20, 40)) for _ in range(4)] for _ in range(rows)]
        history = []
        for _ in range(passes):
            pass_rows = []
            for row_index in range(rows):
                words = []
                for column in range(COLUMNS):
                    bank = column // LANES
                    word = random_word(rng, centers[row_index][bank], spreads[row_index][bank], specials)
                    if history and rng.random() < 0.08:
                        word = history[-1][row_index][column] ^ NEGATIVE
                    words.append(word)
                pass_rows.append(words)
            history.append(pass_rows)
        cases.append(Case(f"random_{index}_{FORMAT_NAMES[fmt]}", fmt, scale, history))
    return cases


def build_cases():
    rng = random.Random(SEED)
    return (negative_power_cases() + cancel_cases(rng) + tie_cases() + near_tie_cases() + saturate_cases()
            + subnormal_cases() + special_cases() + denormal_cases() + spread_cases() + extreme_cases()
            + floor_cases() + accumulate_cases(rng) + random_cases(rng, 10))


def render(cases, width):
    out = [f"// Generated by model/gen_cases.py (seed 0x{SEED:X}); do not edit by hand.",
           f"// ACC_WIDTH {width}. Per case: format | scale << 8, rows, passes, inputs pass by pass and row by row,",
           "// then the expected lines of each row and the tile absolute maximum.",
           f"{len(cases):08x}"]
    for number, case in enumerate(cases):
        if not 3 <= case.rows <= 8 or not 1 <= len(case.passes) <= 4:
            raise ValueError(f"{case.name}: rows or passes out of range")
        lines, absmax = case.expected(width)
        out.append(f"// case {number} {case.name}: {FORMATS[case.format].name}, scale {case.scale}, "
                   f"{case.rows} rows, {len(case.passes)} passes")
        out.append(f"{case.format | (case.scale & 0xFF) << 8:08x}")
        out.append(f"{case.rows:08x}")
        out.append(f"{len(case.passes):08x}")
        for words in case.passes:
            for row_words in words:
                out.extend(f"{word:08x}" for word in row_words)
        out.append("// expected lines")
        for row_lines in lines:
            for line in row_lines:
                out.extend(f"{word:08x}" for word in line_words(line))
        out.append("// absmax")
        out.append(f"{absmax:08x}")
    return "\n".join(out) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=ACC_WIDTH, help="ACC_WIDTH")
    parser.add_argument("--output", type=Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--check", action="store_true", help="fail if the file differs instead of writing it")
    arguments = parser.parse_args(argv)
    check_width(arguments.width)
    text = render(build_cases(), arguments.width)
    if arguments.check:
        if not arguments.output.exists() or arguments.output.read_text() != text:
            print(f"{arguments.output} is not up to date", file=sys.stderr)
            return 1
        return 0
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"wrote {arguments.output} ({len(text)} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
