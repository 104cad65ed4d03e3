#!/usr/bin/env python3
# =============================================================================
# check_model.py
# Self-test of the numerics and the stream model
# =============================================================================

import math
import pathlib
import random
import struct
import sys
from fractions import Fraction

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gen_rtl_tables
import nsu_numerics as numerics
import nsu_tables
from nsu_model import DEFAULT_EPSILON, NsuModel

FAILURES = []


def check(condition, message):
    if not condition:
        FAILURES.append(message)
        if len(FAILURES) <= 20:
            print("FAIL", message)


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


# =============================================================================
# Reference arithmetic
# =============================================================================

def reference_input(bits):
    """FP32 pattern as a float64, subnormals read as zero"""
    value = bits_to_float(bits)
    if (bits >> 23) & 0xFF == 0:
        return math.copysign(0.0, value)
    return value


def reference_fp32(value):
    """Round a float64 to FP32 with unbounded exponent, flush and overflow"""
    if math.isnan(value):
        return numerics.FP32_NAN
    if math.isinf(value) or value == 0.0:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    mantissa, exponent = math.frexp(value)
    steps = round(mantissa * 2.0**24)
    rounded = math.ldexp(steps, exponent - 24)
    if abs(rounded) < 2.0**-126:
        return 0x80000000 if value < 0 else 0
    if abs(rounded) >= 2.0**128:
        return 0xFF800000 if value < 0 else 0x7F800000
    return struct.unpack("<I", struct.pack("<f", rounded))[0]


def reference_fp32_operation(operation, a, b):
    x = reference_input(a)
    y = reference_input(b)
    if operation == "add":
        return reference_fp32(x + y)
    if operation == "sub":
        return reference_fp32(x - y)
    if operation == "mul":
        return reference_fp32(x * y)
    if math.isnan(x) or math.isnan(y):
        return numerics.FP32_NAN
    if y == 0.0:
        if x == 0.0:
            return numerics.FP32_NAN
        return reference_fp32(math.copysign(math.inf, x))
    return reference_fp32(x / y)


def exact_value(bits, mantissa_bits):
    """("nan" | "inf" | Fraction, sign), subnormals as zero"""
    sign = (bits >> (mantissa_bits + 8)) & 1
    field = (bits >> mantissa_bits) & 0xFF
    fraction = bits & ((1 << mantissa_bits) - 1)
    if field == 0xFF:
        return ("nan" if fraction else "inf"), sign
    if field == 0:
        return Fraction(0), sign
    magnitude = Fraction((1 << mantissa_bits) | fraction) * Fraction(2) ** (field - 127 - mantissa_bits)
    return (-magnitude if sign else magnitude), sign


def exact_round(value, sign, mantissa_bits):
    """Round an exact non-zero Fraction with the rules of the format"""
    precision = mantissa_bits + 1
    negative = value < 0
    magnitude = abs(value)

    # exponent of the leading bit
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1

    steps = round(magnitude / Fraction(2) ** (exponent - precision + 1))
    if steps == 1 << precision:
        steps >>= 1
        exponent += 1
    sign_bit = int(negative) << (mantissa_bits + 8)
    if exponent < -126:
        return sign_bit
    if exponent > 127:
        return sign_bit | (0xFF << mantissa_bits)
    return sign_bit | ((exponent + 127) << mantissa_bits) | (steps - (1 << mantissa_bits))


def reference_bf16_operation(operation, a, b):
    x, sign_x = exact_value(a, 7)
    y, sign_y = exact_value(b, 7)
    if operation == "sub":
        y = -y if isinstance(y, Fraction) else y
        sign_y ^= 1
        operation = "add"
    if "nan" in (x, y):
        return numerics.BF16_NAN
    infinite_x = x == "inf"
    infinite_y = y == "inf"

    # special operands
    if operation == "add":
        if infinite_x and infinite_y:
            return numerics.BF16_NAN if sign_x != sign_y else 0x7F80 | (sign_x << 15)
        if infinite_x or infinite_y:
            return 0x7F80 | ((sign_x if infinite_x else sign_y) << 15)
        total = x + y
        if total == 0:
            both_negative = x == 0 and y == 0 and sign_x and sign_y
            return 0x8000 if both_negative else 0
        return exact_round(total, 0, 7)
    sign = sign_x ^ sign_y
    if (infinite_x and y == 0) or (infinite_y and x == 0):
        return numerics.BF16_NAN
    if infinite_x or infinite_y:
        return 0x7F80 | (sign << 15)
    if x == 0 or y == 0:
        return sign << 15
    return exact_round(x * y, sign, 7)


FP8_GRID = []
for code in range(0x7F):
    field = code >> 3
    mantissa = code & 7
    if field == 0:
        FP8_GRID.append((Fraction(mantissa, 8) * Fraction(2) ** -6, code))
    else:
        FP8_GRID.append(((1 + Fraction(mantissa, 8)) * Fraction(2) ** (field - 7), code))


def reference_fp8(bits):
    """Nearest E4M3 code by search over the grid, ties to the even code"""
    value, sign = exact_value(bits, 7)
    if value == "nan":
        return 0x7F
    if value == "inf" or abs(value) >= 448:
        return (sign << 7) | 0x7E
    magnitude = abs(value)
    best = min(FP8_GRID, key=lambda entry: (abs(entry[0] - magnitude), entry[1] & 1))
    return (sign << 7) | best[1]


# =============================================================================
# Operation checks
# =============================================================================

def check_fp32_operations(rng, count):
    operations = (
        ("add", numerics.fp32_add, "add"),
        ("sub", numerics.fp32_sub, "add"),
        ("mul", numerics.fp32_mul, "mul"),
        ("div", numerics.fp32_div, "div"),
    )
    for name, function, kind in operations:
        for _ in range(count):
            a, b = numerics.random_pair(rng, kind, 23)
            got = function(a, b)
            want = reference_fp32_operation(name, a, b)
            check(got == want, f"fp32_{name} {a:08x} {b:08x} gave {got:08x}, reference {want:08x}")

    # maximum against float comparison
    for _ in range(count):
        a, b = numerics.random_pair(rng, "max", 23)
        x = reference_input(a)
        y = reference_input(b)
        if math.isnan(x) or math.isnan(y):
            want = numerics.FP32_NAN
        else:
            want = struct.unpack("<I", struct.pack("<f", y if y > x else x))[0]
        got = numerics.fp32_max(a, b)
        check(got == want, f"fp32_max {a:08x} {b:08x} gave {got:08x}, reference {want:08x}")


def check_bf16_operations(rng, count):
    operations = (("add", numerics.bf16_add, "add"), ("sub", numerics.bf16_sub, "add"), ("mul", numerics.bf16_mul, "mul"))
    for name, function, kind in operations:
        for _ in range(count):
            a, b = numerics.random_pair(rng, kind, 7)
            got = function(a, b)
            want = reference_bf16_operation(name, a, b)
            check(got == want, f"bf16_{name} {a:04x} {b:04x} gave {got:04x}, reference {want:04x}")


def check_conversions(rng, count):
    # every BF16 pattern
    for bits in range(1 << 16):
        got = numerics.bf16_to_fp8(bits)
        want = reference_fp8(bits)
        check(got == want, f"bf16_to_fp8 {bits:04x} gave {got:02x}, reference {want:02x}")

        value, sign = exact_value(bits, 7)
        widened = numerics.bf16_to_fp32(bits)
        if value == "nan":
            check(widened == numerics.FP32_NAN, f"bf16_to_fp32 {bits:04x} gave {widened:08x}")
        else:
            check(exact_value(widened, 23) == (value, sign), f"bf16_to_fp32 {bits:04x} gave {widened:08x}")

    # FP32 to BF16
    for _ in range(count):
        bits = numerics.random_fp32_to_bf16_operand(rng)
        value, sign = exact_value(bits, 23)
        if value == "nan":
            want = numerics.BF16_NAN
        elif value == "inf":
            want = 0x7F80 | (sign << 15)
        elif value == 0:
            want = sign << 15
        else:
            want = exact_round(value, sign, 7)
        got = numerics.fp32_to_bf16(bits)
        check(got == want, f"fp32_to_bf16 {bits:08x} gave {got:04x}, reference {want:04x}")

    # integers
    for number in range(4097):
        check(bits_to_float(numerics.int_to_fp32(number)) == number, f"int_to_fp32 {number}")


# =============================================================================
# Tables, exp32 and rsqrt32
# =============================================================================

def integer_root_floor(value, degree):
    low, high = 0, 1 << (value.bit_length() // degree + 1)
    while low < high:
        middle = (low + high + 1) // 2
        if middle**degree <= value:
            low = middle
        else:
            high = middle - 1
    return low


def check_tables():
    exp2 = nsu_tables.exp2_table()
    even = nsu_tables.rsqrt_table_even()
    odd = nsu_tables.rsqrt_table_odd()
    check(nsu_tables.LOG2E_Q20 == 1512775, "log2(e) constant")
    check(len(exp2) == 65 and len(even) == 65 and len(odd) == 65, "table lengths")

    # end points
    check(exp2[0] == 1 << 23 and exp2[64] == 1 << 24, "exp2 end points")
    check(even[0] == 1 << 24 and odd[64] == 1 << 23, "rsqrt end points")

    # exp2: T = round(2^(23 + j/64)), decided by integer powers
    for j, entry in enumerate(exp2):
        target = 1 << (23 * 64 + j)
        floor = integer_root_floor(target, 64)
        rounded = floor + 1 if (2 * floor + 1) ** 64 < target << 64 else floor
        check(entry == rounded, f"exp2 table entry {j}")

    # RA = round(2^27 / sqrt(64 + j)), RB = round(2^27 / sqrt(128 + 2j))
    for j in range(65):
        for table, radicand, name in ((even, 64 + j, "even"), (odd, 128 + 2 * j, "odd")):
            floor = integer_root_floor((1 << 54) // radicand, 2)
            while (floor + 1) ** 2 * radicand <= 1 << 54:
                floor += 1
            while floor**2 * radicand > 1 << 54:
                floor -= 1
            rounded = floor + 1 if (2 * floor + 1) ** 2 * radicand < 1 << 56 else floor
            check(table[j] == rounded, f"rsqrt {name} table entry {j}")

    # generated RTL is current
    for name, text in (gen_rtl_tables.exp2_module(), gen_rtl_tables.rsqrt_module()):
        path = gen_rtl_tables.RTL / name
        check(path.exists() and path.read_text() == text, f"{name} differs from model/gen_rtl_tables.py output")


def measure_exp32(rng, count):
    """Worst relative error against math.exp over normal results"""
    worst = {}
    limits = ((32.0, "|d| <= 32"), (88.8, "whole range"))
    for _ in range(count):
        d = rng.uniform(-87.4, 88.8)
        bits = numerics.float_to_fp32(d)
        result = numerics.exp32(bits)
        if (result >> 23) & 0xFF in (0, 0xFF):
            continue
        exact = math.exp(bits_to_float(bits))
        error = abs(bits_to_float(result) - exact) / exact
        for limit, name in limits:
            if abs(d) <= limit and error > worst.get(name, (0.0, 0))[0]:
                worst[name] = (error, bits)
    return worst


def measure_rsqrt32():
    """Worst relative error, every interval and offset at both parities"""
    worst = (0.0, 0)
    for field in (127, 128):
        for upper in range(1 << 18):
            for low in (0, 31):
                bits = (field << 23) | (upper << 5) | low
                exact = 1.0 / math.sqrt(bits_to_float(bits))
                error = abs(bits_to_float(numerics.rsqrt32(bits)) - exact) / exact
                if error > worst[0]:
                    worst = (error, bits)
    return worst


def check_functions(rng, exp_count):
    worst = measure_exp32(rng, exp_count)
    for name, (error, bits) in sorted(worst.items()):
        print(f"exp32 worst relative error {name}: {error:.4e} (2^{math.log2(error):.2f}) at {bits:08x}")
    check(worst["|d| <= 32"][0] < 2.0**-15, "exp32 error bound 2^-15 for |d| <= 32")
    check(worst["whole range"][0] < 2.0**-14.5, "exp32 error bound 2^-14.5 over the whole range")

    error, bits = measure_rsqrt32()
    print(f"rsqrt32 worst relative error: {error:.4e} (2^{math.log2(error):.2f}) at {bits:08x}")
    check(error < 2.0**-15, "rsqrt32 error bound 2^-15")

    # scaling by the exponent is exact
    for _ in range(2000):
        bits = numerics.random_float(rng, 23, 3, 252) & 0x7FFFFFFF
        shifted = bits + (2 << 23)
        check(numerics.rsqrt32(shifted) == numerics.rsqrt32(bits) - (1 << 23), f"rsqrt32 scaling at {bits:08x}")


# =============================================================================
# Hand-worked values
# =============================================================================

HAND_CASES = (
    # FP32 sums
    ("fp32_add", (0x3F800000, 0x33800000), 0x3F800000),
    ("fp32_add", (0x3F800001, 0x33800000), 0x3F800002),
    ("fp32_add", (0x3F800000, 0x34400000), 0x3F800002),
    ("fp32_add", (0x80000000, 0x80000000), 0x80000000),
    ("fp32_add", (0x00000000, 0x80000000), 0x00000000),
    ("fp32_add", (0xC0400000, 0x40400000), 0x00000000),
    ("fp32_add", (0x00400000, 0x80000000), 0x00000000),
    ("fp32_add", (0x80400000, 0x80000000), 0x80000000),
    ("fp32_add", (0x00800001, 0x80800000), 0x00000000),
    ("fp32_add", (0x7F7FFFFF, 0x73800000), 0x7F800000),
    ("fp32_add", (0x7F7FFFFF, 0x73000000), 0x7F800000),
    ("fp32_add", (0x7F7FFFFF, 0x72800000), 0x7F7FFFFF),
    ("fp32_add", (0x7F800000, 0xFF800000), 0x7FC00000),
    ("fp32_add", (0x7F800001, 0x3F800000), 0x7FC00000),
    ("fp32_sub", (0x3F800000, 0x3F800000), 0x00000000),
    ("fp32_sub", (0x80000000, 0x00000000), 0x80000000),

    # FP32 products and flush
    ("fp32_mul", (0x00800000, 0x3F000000), 0x00000000),
    ("fp32_mul", (0x80800000, 0x3F000000), 0x80000000),
    ("fp32_mul", (0x3F7FFFFE, 0x00800001), 0x00800000),
    ("fp32_mul", (0x00000000, 0x7F800000), 0x7FC00000),
    ("fp32_mul", (0x80000000, 0x3F800000), 0x80000000),
    ("fp32_mul", (0x7F000000, 0x40000000), 0x7F800000),

    # FP32 division
    ("fp32_div", (0x3F800000, 0x40400000), 0x3EAAAAAB),
    ("fp32_div", (0x3F800000, 0x00000000), 0x7F800000),
    ("fp32_div", (0x3F800000, 0x80000000), 0x7F800000),
    ("fp32_div", (0xBF800000, 0x00000000), 0xFF800000),
    ("fp32_div", (0x00000000, 0x00000000), 0x7FC00000),
    ("fp32_div", (0x7F800000, 0xFF800000), 0x7FC00000),
    ("fp32_div", (0x40E00000, 0x45800000), 0x3AE00000),

    # maximum
    ("fp32_max", (0x80000000, 0x00000000), 0x80000000),
    ("fp32_max", (0x00000000, 0x80000000), 0x00000000),
    ("fp32_max", (0xFF800000, 0xC0000000), 0xC0000000),
    ("fp32_max", (0x3F800000, 0x7FC00001), 0x7FC00000),

    # exponential
    ("exp32", (0x00000000,), 0x3F800000),
    ("exp32", (0x80000000,), 0x3F800000),
    ("exp32", (0x00400000,), 0x3F800000),
    ("exp32", (0x3F800000,), 0x402DF8E6),
    ("exp32", (0xC3000000,), 0x00000000),
    ("exp32", (0x43000000,), 0x7F800000),
    ("exp32", (0xFF800000,), 0x00000000),
    ("exp32", (0x7F800000,), 0x7F800000),
    ("exp32", (0xFFC00000,), 0x7FC00000),

    # reciprocal square root
    ("rsqrt32", (0x3F800000,), 0x3F800000),
    ("rsqrt32", (0x40800000,), 0x3F000000),
    ("rsqrt32", (0x40000000,), 0x3F3504F3),
    ("rsqrt32", (0x00000000,), 0x7F800000),
    ("rsqrt32", (0x80000000,), 0x7F800000),
    ("rsqrt32", (0x00400000,), 0x7F800000),
    ("rsqrt32", (0x7F800000,), 0x00000000),
    ("rsqrt32", (0xBF800000,), 0x7FC00000),
    ("rsqrt32", (0xFF800000,), 0x7FC00000),

    # conversions
    ("fp32_to_bf16", (0x3F808000,), 0x3F80),
    ("fp32_to_bf16", (0x3F818000,), 0x3F82),
    ("fp32_to_bf16", (0x3F808001,), 0x3F81),
    ("fp32_to_bf16", (0x7F7F8000,), 0x7F80),
    ("fp32_to_bf16", (0x7F7F7FFF,), 0x7F7F),
    ("fp32_to_bf16", (0x80400000,), 0x8000),
    ("fp32_to_bf16", (0xFF800001,), 0x7FC0),
    ("bf16_to_fp32", (0x0040,), 0x00000000),
    ("bf16_to_fp32", (0xFF81,), 0x7FC00000),
    ("bf16_to_fp8", (0x43E0,), 0x7E),
    ("bf16_to_fp8", (0x43E8,), 0x7E),
    ("bf16_to_fp8", (0xC3F0,), 0xFE),
    ("bf16_to_fp8", (0x7F80,), 0x7E),
    ("bf16_to_fp8", (0xFF80,), 0xFE),
    ("bf16_to_fp8", (0xFFC0,), 0x7F),
    ("bf16_to_fp8", (0x3F80,), 0x38),
    ("bf16_to_fp8", (0x3F88,), 0x38),
    ("bf16_to_fp8", (0x3F98,), 0x3A),
    ("bf16_to_fp8", (0x3B00,), 0x01),
    ("bf16_to_fp8", (0x3A80,), 0x00),
    ("bf16_to_fp8", (0xBAC0,), 0x81),
    ("bf16_to_fp8", (0x3C70,), 0x08),
    ("bf16_to_fp8", (0x0040,), 0x00),
    ("bf16_to_fp8", (0x8040,), 0x80),

    # BF16 arithmetic
    ("bf16_add", (0x3F80, 0xBF80), 0x0000),
    ("bf16_add", (0x3F80, 0x3B80), 0x3F80),
    ("bf16_add", (0x3F81, 0x3B80), 0x3F82),
    ("bf16_sub", (0x8000, 0x0000), 0x8000),
    ("bf16_mul", (0x3FC0, 0x3FC0), 0x4010),
    ("bf16_mul", (0x0080, 0x3F00), 0x0000),
    ("bf16_exp", (0x0000,), 0x3F80),
    ("bf16_exp", (0xFF80,), 0x0000),
)


def check_hand_values():
    for name, operands, want in HAND_CASES:
        got = getattr(numerics, name)(*operands)
        text = " ".join(f"{value:x}" for value in operands)
        check(got == want, f"{name} {text} gave {got:x}, expected {want:x}")

    # exp32(1.0) by the formula
    product = (1 << 20) * 1512775 >> 20
    fraction = product - (1 << 20)
    index, remainder = fraction >> 14, fraction & 0x3FFF
    table = nsu_tables.exp2_table()
    mantissa = table[index] + (((table[index + 1] - table[index]) * remainder) >> 14)
    check(numerics.exp32(0x3F800000) == (128 << 23) | (mantissa - (1 << 23)), "exp32(1.0) by the formula")

    # Welford pair (1, 1.0) with (1, 3.0)
    pair = numerics.welford_combine((1, 0x3F800000, 0), (1, 0x40400000, 0))
    check(pair == (2, 0x40000000, 0x40000000), f"welford pair gave {pair}")
    check(numerics.welford_combine(None, pair) == pair and numerics.welford_combine(pair, None) == pair, "welford empty")

    # segment of 1 to 16
    values = [numerics.fp32_to_bf16(numerics.float_to_fp32(float(column + 1))) for column in range(16)]
    record = numerics.layernorm_segment(values, 16)
    check(record == (16, numerics.float_to_fp32(8.5), numerics.float_to_fp32(340.0)), f"segment 1..16 gave {record}")
    record = numerics.layernorm_segment(values, 3)
    check(record[0] == 3 and record[1] == numerics.float_to_fp32(2.0), f"segment 1..3 gave {record}")
    check(numerics.layernorm_segment(values, 0) is None, "segment with no valid element")

    # softmax segments
    equal = [0x4040] * 16
    check(numerics.softmax_segment(equal, 16) == (0x40400000, 0x41800000), "softmax equal values")
    check(numerics.softmax_segment(equal, 5) == (0x40400000, 0x40A00000), "softmax five valid")
    masked = [0xFF80] * 16
    check(numerics.softmax_segment(masked, 16) == (numerics.FP32_NEG_INF, 0), "softmax masked segment")
    check(numerics.softmax_segment([0x3F80] + masked[1:], 16) == (0x3F800000, 0x3F800000), "softmax one live value")
    check(numerics.softmax_merge((numerics.FP32_NEG_INF, 0), (numerics.FP32_NEG_INF, 0)) == (numerics.FP32_NEG_INF, 0), "softmax merge masked")
    check(numerics.softmax_merge((numerics.FP32_NEG_INF, 0), (0x40400000, 0x41800000)) == (0x40400000, 0x41800000),
          "softmax merge after masked")
    merged = numerics.softmax_merge((0x40400000, 0x41800000), (0x40400000, 0x41800000))
    check(merged == (0x40400000, 0x42000000), f"softmax merge equal maxima gave {merged}")

    # finalize
    check(numerics.softmax_finalize(numerics.FP32_NEG_INF, 0) == (0, 0), "softmax finalize masked")
    check(numerics.softmax_finalize(0x40400000, 0x41800000) == (0x40400000, 0x3D800000), "softmax finalize")
    mean, rstd = numerics.layernorm_finalize(0x41080000, 0x43AA0000, 16, 0)
    check((mean, rstd) == (0x41080000, numerics.rsqrt32(numerics.float_to_fp32(21.25))), "layer norm finalize")
    check(numerics.layernorm_finalize(0, 0, 16, 0) == (0, numerics.FP32_INF), "layer norm finalize zero variance")

    # lanes
    check(numerics.lane_layernorm(0x3F80, 0, 0x3F800000, 0x3F80, 0) == 0x38, "layer-norm lane identity")
    check(numerics.lane_layernorm(0x4040, 0x3F800000, 0x3F000000, 0x4000, 0xBF80) == 0x38, "layer-norm lane worked")
    check(numerics.lane_softmax(0x4040, 0x40400000, 0x3D800000) == 0x18, "softmax lane at maximum")
    check(numerics.lane_softmax(0xFF80, 0, 0) == 0x00, "softmax lane masked row")


# =============================================================================
# Vector dumper
# =============================================================================

def check_vectors():
    widths = {
        "fp32_add": [8, 8, 8], "fp32_mul": [8, 8, 8], "fp32_div": [8, 8, 8], "fp32_max": [8, 8, 8],
        "exp32": [8, 8], "rsqrt32": [8, 8], "bf16_add": [4, 4, 4], "bf16_mul": [4, 4, 4],
        "bf16_exp": [4, 4], "bf16_to_fp8": [4, 2], "fp32_to_bf16": [8, 4],
        "welford": [4, 4, 8, 8, 8, 8, 8, 8], "softmax_merge": [8] * 6,
        "lane_layernorm": [4, 8, 8, 4, 4, 2], "lane_softmax": [4, 8, 8, 2],
    }
    check(sorted(widths) == sorted(numerics.OPERATIONS), "vector operation list")
    for operation, expected in widths.items():
        first = numerics.vector_line(operation, random.Random(7))
        again = numerics.vector_line(operation, random.Random(7))
        check(first == again, f"vectors {operation} not repeatable")
        rng = random.Random(11)
        for _ in range(300):
            fields = numerics.vector_line(operation, rng)
            check([len(field) for field in fields] == expected, f"vectors {operation} field widths {fields}")


# =============================================================================
# Stream model
# =============================================================================

def bf16_of(value):
    return numerics.fp32_to_bf16(numerics.float_to_fp32(value))


def bf16_value(bits):
    return bits_to_float(numerics.bf16_to_fp32(bits))


def send_segment(model, row, index, values, positions=(0, 1, 2, 3)):
    for position in positions:
        data = 0
        for j in range(4):
            data |= values[4 * position + j] << (16 * j)
        model.result_beat(0, row, 16 * index + 4 * position, data)


def send_row(model, row, values, rng):
    """Send whole segments, padding the columns beyond the row with junk"""
    segments = (len(values) + 15) // 16
    padded = list(values) + [rng.getrandbits(16) for _ in range(16 * segments - len(values))]
    for index in range(segments):
        send_segment(model, row, index, padded[16 * index:16 * index + 16])


def send_configuration(model, mode=None, row_length=None, epsilon=None):
    if mode is not None:
        model.result_beat(1, 0, 0, mode)
    if row_length is not None:
        model.result_beat(2, 0, 0, row_length)
    if epsilon is not None:
        model.result_beat(3, 0, 0, epsilon)


def pack_beat(values):
    data = 0
    for j, value in enumerate(values):
        data |= value << (16 * j)
    return data


def close_to(got, want, tolerance):
    return abs(got - want) <= tolerance * max(abs(want), 1e-30)


def check_layernorm_rows(rng):
    model = NsuModel()
    for length in (1, 15, 16, 17, 40, 100, 4096):
        values = [bf16_of(rng.gauss(3.0, 2.0)) for _ in range(length)]
        row = rng.randrange(128)
        send_configuration(model, mode=0, row_length=length)
        send_row(model, row, values, rng)
        check(model.row_valid(row), f"layer norm row length {length} not finalized")

        # statistics against float arithmetic
        numbers = [bf16_value(value) for value in values]
        mean = sum(numbers) / length
        variance = sum((number - mean) ** 2 for number in numbers) / length
        mode, statistic, scale = model.final_record(row)
        check(mode == 0, f"layer norm row length {length} mode")
        check(close_to(bits_to_float(statistic), mean, 1e-5), f"layer norm mean, length {length}")
        check(close_to(bits_to_float(scale), 1 / math.sqrt(variance + 1e-5), 1e-3), f"layer norm rstd, length {length}")
        check(model.final_word(row) >> 63 == 0, "layer norm final word mode bit")

        # operands against float arithmetic, unit gamma and zero beta
        for column in range(0, 16, 4):
            model.result_beat(4, 0, column, pack_beat([0x3F80] * 4))
            model.result_beat(5, 0, column, 0)
        beat = [values[j] if j < length else 0 for j in range(16)]
        operands = model.read_beat(row, 0, pack_beat(beat))
        for j in range(min(length, 16)):
            want = (bf16_value(beat[j]) - mean) / math.sqrt(variance + 1e-5)
            got = fp8_value((operands >> (8 * j)) & 0xFF)
            check(abs(got - want) <= 0.07 * abs(want) + 2.0**-8, f"layer norm operand {j} length {length}")

    # same row by the numerics functions
    values = [bf16_of(rng.uniform(-4.0, 4.0)) for _ in range(48)]
    model = NsuModel()
    send_configuration(model, row_length=40, epsilon=0x3A83126F)
    send_row(model, 5, values, rng)
    record = numerics.layernorm_segment(values[0:16], 16)[1:]
    record = numerics.layernorm_merge(record, numerics.layernorm_segment(values[16:32], 16), 16)
    record = numerics.layernorm_merge(record, numerics.layernorm_segment(values[32:48], 8), 32)
    want = (0,) + numerics.layernorm_finalize(record[0], record[1], 40, 0x3A83126F)
    check(model.final_record(5) == want, "layer norm row against the numerics functions")


def fp8_value(code):
    sign = -1.0 if code & 0x80 else 1.0
    field = (code >> 3) & 15
    mantissa = code & 7
    if field == 0:
        return sign * mantissa / 8 * 2.0**-6
    return sign * (1 + mantissa / 8) * 2.0 ** (field - 7)


def check_softmax_rows(rng):
    model = NsuModel()
    for length in (1, 16, 23, 64, 300):
        values = [bf16_of(rng.gauss(0.0, 3.0)) for _ in range(length)]
        row = rng.randrange(128)
        send_configuration(model, mode=1, row_length=length)
        send_row(model, row, values, rng)
        numbers = [bf16_value(value) for value in values]
        maximum = max(numbers)
        total = sum(math.exp(number - maximum) for number in numbers)
        mode, statistic, scale = model.final_record(row)
        check(mode == 1 and model.final_word(row) >> 63 == 1, f"softmax row length {length} mode")
        check(bits_to_float(statistic) == maximum, f"softmax max, length {length}")
        check(close_to(bits_to_float(scale), 1 / total, 1e-3), f"softmax rinv, length {length}")

        beat = [values[j] if j < length else 0xFF80 for j in range(16)]
        operands = model.read_beat(row, 0, pack_beat(beat))
        for j in range(min(length, 16)):
            want = math.exp(numbers[j] - maximum) / total
            got = fp8_value((operands >> (8 * j)) & 0xFF)
            check(abs(got - want) <= 0.07 * want + 2.0**-9, f"softmax operand {j} length {length}")

    # fully masked row
    send_configuration(model, mode=1, row_length=32)
    send_row(model, 9, [0xFF80] * 32, rng)
    check(model.final_record(9) == (1, 0, 0), "masked softmax row finalized as (+0, +0)")
    check(model.read_beat(9, 0, pack_beat([0xFF80] * 16)) == 0, "masked softmax row operands")

    # masked segment followed by live values
    send_configuration(model, row_length=32)
    send_row(model, 10, [0xFF80] * 16 + [0x3F80] * 16, rng)
    check(model.final_record(10) == (1, 0x3F800000, 0x3D800000), "masked then live softmax segments")


def check_segment_rules(rng):
    values = [bf16_of(rng.uniform(-2.0, 2.0)) for _ in range(32)]
    reference = NsuModel()
    send_configuration(reference, row_length=32)
    send_row(reference, 3, values, rng)
    want = reference.final_record(3)

    def fresh():
        model = NsuModel()
        send_configuration(model, row_length=32)
        return model

    # restart abandons the incomplete segment
    model = fresh()
    send_segment(model, 3, 0, values[0:16], (0, 1))
    send_segment(model, 3, 0, values[0:16])
    send_segment(model, 3, 1, values[16:32])
    check(model.final_record(3) == want and model.row_valid(3), "restart of a segment")

    # skipped beat discards the segment
    model = fresh()
    send_segment(model, 3, 0, values[0:16], (0, 1, 3))
    check(not model.row_open(3), "segment with a skipped beat was merged")
    send_segment(model, 3, 1, values[16:32])
    check(not model.row_valid(3), "segment of an unopened row was merged")

    # beat of another row or segment index breaks the segment
    model = fresh()
    send_segment(model, 3, 0, values[0:16], (0, 1))
    send_segment(model, 4, 0, values[0:16], (2,))
    send_segment(model, 3, 0, values[0:16], (2, 3))
    check(not model.row_open(3), "segment broken by another row")
    model = fresh()
    send_segment(model, 3, 0, values[0:16], (0,))
    send_segment(model, 3, 1, values[0:16], (1, 2, 3))
    check(not model.row_open(3), "segment broken by another index")

    # packets between beats apply from the next segment
    model = fresh()
    send_segment(model, 3, 0, values[0:16], (0, 1))
    send_configuration(model, mode=1, row_length=20, epsilon=0x3F800000)
    model.result_beat(6, 0, 0, 0)
    model.result_beat(4, 0, 0, 0x1234)
    send_segment(model, 3, 0, values[0:16], (2, 3))
    check(model.row_open(3) and model.running_record(3) == numerics.layernorm_segment(values[0:16], 16)[1:], "packet inside a segment")
    send_configuration(model, mode=0, row_length=32, epsilon=DEFAULT_EPSILON)
    send_segment(model, 3, 1, values[16:32])
    check(model.final_record(3) == want, "row after packets inside a segment")

    # row length packets out of range are ignored
    model = NsuModel()
    for length in (0, 4097, 8191):
        model.result_beat(2, 0, 0, length)
        check(model.row_length == 4096, f"row length {length} accepted")
    model.result_beat(2, 0, 0, (1 << 13) | 16)
    check(model.row_length == 16, "row length upper bits not ignored")

    # a closed row discards later segments, s >= L is discarded
    model = fresh()
    send_row(model, 3, values, rng)
    send_segment(model, 3, 1, [0x4000] * 16)
    check(model.final_record(3) == want, "segment after close changed the row")
    send_configuration(model, row_length=16)
    send_segment(model, 3, 0, values[0:16])
    send_configuration(model, row_length=32)
    check(not model.row_open(3), "row of one segment left open")
    send_configuration(model, row_length=16)
    send_segment(model, 7, 1, values[16:32])
    check(not model.row_valid(7), "segment beyond the row length was used")

    # data beats after reset wait for a segment start
    model = fresh()
    send_segment(model, 3, 0, values[0:16], (0, 1))
    model.reset()
    send_configuration(model, row_length=32)
    send_segment(model, 3, 0, values[0:16], (2, 3))
    check(not model.row_open(3), "beats after reset continued a segment")
    send_row(model, 3, values, rng)
    check(model.final_record(3) == want, "row after reset")

    # reset clears flags and configuration, keeps memories
    model = fresh()
    send_row(model, 3, values, rng)
    for column in range(0, 16, 4):
        model.result_beat(5, 0, column, pack_beat([0x3F80] * 4))
    check(model.read_beat(3, 0, pack_beat([0x3F80] * 16)) != 0, "row before reset")
    send_configuration(model, mode=1, epsilon=0)
    send_segment(model, 2, 0, values[0:16])
    model.result_beat(4, 0, 0, 0x1111222233334444)
    model.reset()
    check(model.mode == 0 and model.row_length == 4096 and model.epsilon == 0x3727C5AC, "reset configuration")
    check(not model.row_open(2) and not any(model.row_valid(row) for row in range(128)), "reset flags")
    check(model.read_beat(3, 0, pack_beat([0x3F80] * 16)) == 0, "read of a row invalid after reset")
    check(model.parameter(4, 0) == 0x4444 and model.parameter(5, 0) == 0x3F80, "reset cleared gamma or beta memory")
    send_segment(model, 2, 1, values[16:32])
    check(not model.row_valid(2), "row open across reset")


def check_parameters():
    model = NsuModel()
    low = 0x0004000300020001
    high = 0x0008000700060005

    # both halves of one word in either order
    model.result_beat(4, 0, 16 * 3 + 4, high)
    model.result_beat(4, 0, 16 * 3 + 0, low)
    check(model.sram["u_gamma0"][3] == (high << 64) | low, "gamma halves merged")
    check([model.parameter(4, 48 + k) for k in range(8)] == list(range(1, 9)), "gamma element order")

    # another address in between zeroes the other half
    model.result_beat(4, 0, 16 * 3 + 0, low)
    model.result_beat(4, 0, 16 * 4 + 0, low)
    model.result_beat(4, 0, 16 * 3 + 4, high)
    check(model.sram["u_gamma0"][3] == high << 64, "lone upper half")
    check(model.sram["u_gamma0"][4] == low, "lone lower half")

    # other kinds, SRAMs and packets do not disturb the kept word
    model.result_beat(5, 0, 16 * 9 + 8, low)
    model.result_beat(4, 0, 16 * 9 + 8, low)
    model.result_beat(0, 1, 0, 0)
    model.result_beat(1, 0, 0, 1)
    model.result_beat(4, 0, 16 * 9 + 0, low)
    model.result_beat(5, 0, 16 * 9 + 12, high)
    model.result_beat(4, 0, 16 * 9 + 12, high)
    check(model.sram["u_gamma1"][9] == (high << 64) | low, "gamma1 merged across other beats")
    check(model.sram["u_beta1"][9] == (high << 64) | low, "beta1 merged across gamma beats")
    check(model.sram["u_gamma0"][9] == low, "gamma0 word")

    # reset clears the kept words only
    model.result_beat(5, 0, 16 * 20, low)
    model.reset()
    model.result_beat(5, 0, 16 * 20 + 4, high)
    check(model.sram["u_beta0"][20] == high << 64, "kept word survived reset")
    check(model.sram["u_gamma1"][9] == (high << 64) | low, "reset changed gamma memory")

    # gamma and beta reach the lanes
    model = NsuModel()
    send_configuration(model, row_length=16)
    send_segment(model, 0, 2, [bf16_of(float(j)) for j in range(16)])
    model.result_beat(4, 0, 32 + 8, pack_beat([0x4000] * 4))
    model.result_beat(5, 0, 32 + 8, pack_beat([0x3F80] * 4))
    check(not model.row_valid(0), "segment beyond length used")
    send_configuration(model, row_length=48)
    send_segment(model, 0, 0, [0] * 16)
    send_segment(model, 0, 1, [0] * 16)
    send_segment(model, 0, 2, [bf16_of(float(j)) for j in range(16)])
    mode, mean, rstd = model.final_record(0)
    operands = model.read_beat(0, 32, pack_beat([numerics.fp32_to_bf16(mean)] * 16))
    check((operands >> 64) & 0xFFFFFFFF == 0x38383838, "gamma and beta in lanes 8 to 11")
    check(operands & 0xFFFFFFFF == 0, "zero gamma and beta in lanes 0 to 3")


def check_stream(rng):
    check_layernorm_rows(rng)
    check_softmax_rows(rng)
    check_segment_rules(rng)
    check_parameters()


# =============================================================================
# Main
# =============================================================================

ORIGINAL_ROUND = numerics.round_value


def main(arguments):
    seed = 1
    if "--perturb" in arguments:
        # An offset far below any exact operand moves every tie upward only.
        def perturbed(sign, numerator, denominator, exponent, mantissa_bits):
            return ORIGINAL_ROUND(sign, (numerator << 64) + 1, denominator << 64, exponent, mantissa_bits)
        numerics.round_value = perturbed
        print("running with ties rounded away from zero (--perturb), failure expected")

    rng = random.Random(seed)
    check_hand_values()
    check_tables()
    check_fp32_operations(rng, 30000)
    check_bf16_operations(rng, 20000)
    check_conversions(rng, 30000)
    check_functions(rng, 200000)
    check_vectors()
    check_stream(rng)

    if FAILURES:
        print(f"check_model: FAILED, {len(FAILURES)} failures")
        return 1
    print("check_model: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
