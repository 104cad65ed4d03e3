#!/usr/bin/env python3
# =============================================================================
# nsu_numerics.py
# Bit-exact FP32, BF16 and FP8 arithmetic
# =============================================================================
"""Vector dump: python3 model/nsu_numerics.py vectors OP COUNT SEED

Each line holds the operands and then the result, in fixed-width lower-case
hex without prefix: 8 digits for FP32, 4 for BF16, 2 for FP8 and 4 for counts.

    fp32_add fp32_mul fp32_div fp32_max   a b result          (FP32)
    exp32 rsqrt32                         a result            (FP32)
    bf16_add bf16_mul                     a b result          (BF16)
    bf16_exp                              a result            (BF16)
    bf16_to_fp8                           a result            (BF16, FP8)
    fp32_to_bf16                          a result            (FP32, BF16)
    welford         nA nB meanA m2A meanB m2B mean m2  (count 0 is the empty record)
    softmax_merge   MA SA MB SB M S
    lane_layernorm  x mean rstd gamma beta operand     (x, gamma, beta BF16)
    lane_softmax    x max rinv operand                 (x BF16)
"""

import random
import struct
import sys

from nsu_tables import LOG2E_Q20, exp2_table, rsqrt_table_even, rsqrt_table_odd

# =============================================================================
# Formats
# =============================================================================

FP32_MANTISSA = 23
BF16_MANTISSA = 7

FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_ONE = 0x3F800000
FP32_SIGN = 0x80000000
BF16_NAN = 0x7FC0
BF16_SIGN = 0x8000
FP8_NAN = 0x7F
FP8_MAX = 0x7E

ZERO = "zero"
FINITE = "finite"
INFINITY = "infinity"
NAN = "nan"

EXP2_TABLE = exp2_table()
RSQRT_EVEN = rsqrt_table_even()
RSQRT_ODD = rsqrt_table_odd()


def decode(bits, mantissa_bits):
    """(class, sign, significand, exponent) with value significand * 2^exponent"""
    sign = (bits >> (mantissa_bits + 8)) & 1
    field = (bits >> mantissa_bits) & 0xFF
    fraction = bits & ((1 << mantissa_bits) - 1)
    if field == 0xFF:
        return (NAN if fraction else INFINITY), sign, 0, 0

    # subnormals read as zero
    if field == 0:
        return ZERO, sign, 0, 0
    significand = (1 << mantissa_bits) | fraction
    return FINITE, sign, significand, field - 127 - mantissa_bits


def special(kind, sign, mantissa_bits):
    if kind == NAN:
        return FP32_NAN if mantissa_bits == FP32_MANTISSA else BF16_NAN
    if kind == INFINITY:
        return (sign << (mantissa_bits + 8)) | (0xFF << mantissa_bits)
    return sign << (mantissa_bits + 8)


def round_value(sign, numerator, denominator, exponent, mantissa_bits):
    """Round sign * numerator / denominator * 2^exponent to nearest even

    The exponent is unbounded during rounding. A rounded magnitude below
    2^-126 becomes zero of the given sign, one of 2^128 or more infinity.
    """
    precision = mantissa_bits + 1

    # scale the quotient to precision bits
    shift = precision - (numerator.bit_length() - denominator.bit_length())
    while True:
        if shift >= 0:
            scaled, divisor = numerator << shift, denominator
        else:
            scaled, divisor = numerator, denominator << -shift
        quotient, remainder = divmod(scaled, divisor)
        if quotient >= 1 << precision:
            shift -= 1
        elif quotient < 1 << (precision - 1):
            shift += 1
        else:
            break

    # nearest, ties to even
    twice = 2 * remainder
    if twice > divisor or (twice == divisor and quotient & 1):
        quotient += 1
    if quotient == 1 << precision:
        quotient >>= 1
        shift -= 1

    # flush and overflow
    lead = mantissa_bits + exponent - shift
    if lead < -126:
        return special(ZERO, sign, mantissa_bits)
    if lead > 127:
        return special(INFINITY, sign, mantissa_bits)
    field = lead + 127
    return (sign << (mantissa_bits + 8)) | (field << mantissa_bits) | (quotient - (1 << mantissa_bits))


# =============================================================================
# Generic operations
# =============================================================================

def float_add(a, b, mantissa_bits):
    kind_a, sign_a, value_a, exponent_a = decode(a, mantissa_bits)
    kind_b, sign_b, value_b, exponent_b = decode(b, mantissa_bits)

    # special operands
    if kind_a == NAN or kind_b == NAN:
        return special(NAN, 0, mantissa_bits)
    if kind_a == INFINITY and kind_b == INFINITY:
        if sign_a != sign_b:
            return special(NAN, 0, mantissa_bits)
        return special(INFINITY, sign_a, mantissa_bits)
    if kind_a == INFINITY:
        return special(INFINITY, sign_a, mantissa_bits)
    if kind_b == INFINITY:
        return special(INFINITY, sign_b, mantissa_bits)
    if kind_a == ZERO and kind_b == ZERO:
        return special(ZERO, sign_a & sign_b, mantissa_bits)

    # exact sum on a common exponent
    exponent = min(exponent_a, exponent_b)
    total = 0
    if kind_a == FINITE:
        total += (-1) ** sign_a * (value_a << (exponent_a - exponent))
    if kind_b == FINITE:
        total += (-1) ** sign_b * (value_b << (exponent_b - exponent))
    if total == 0:
        return special(ZERO, 0, mantissa_bits)
    return round_value(int(total < 0), abs(total), 1, exponent, mantissa_bits)


def float_mul(a, b, mantissa_bits):
    kind_a, sign_a, value_a, exponent_a = decode(a, mantissa_bits)
    kind_b, sign_b, value_b, exponent_b = decode(b, mantissa_bits)
    sign = sign_a ^ sign_b

    # special operands
    if kind_a == NAN or kind_b == NAN:
        return special(NAN, 0, mantissa_bits)
    if {kind_a, kind_b} == {ZERO, INFINITY}:
        return special(NAN, 0, mantissa_bits)
    if INFINITY in (kind_a, kind_b):
        return special(INFINITY, sign, mantissa_bits)
    if ZERO in (kind_a, kind_b):
        return special(ZERO, sign, mantissa_bits)

    return round_value(sign, value_a * value_b, 1, exponent_a + exponent_b, mantissa_bits)


# =============================================================================
# FP32
# =============================================================================

def fp32_add(a, b):
    return float_add(a, b, FP32_MANTISSA)


def fp32_sub(a, b):
    return float_add(a, b ^ FP32_SIGN, FP32_MANTISSA)


def fp32_mul(a, b):
    return float_mul(a, b, FP32_MANTISSA)


def fp32_div(a, b):
    kind_a, sign_a, value_a, exponent_a = decode(a, FP32_MANTISSA)
    kind_b, sign_b, value_b, exponent_b = decode(b, FP32_MANTISSA)
    sign = sign_a ^ sign_b

    # special operands
    if kind_a == NAN or kind_b == NAN:
        return FP32_NAN
    if kind_a == kind_b and kind_a in (ZERO, INFINITY):
        return FP32_NAN

    # Division by zero gives infinity of the dividend's sign, so x / -0
    # differs from IEEE 754, which also flips the sign for a negative zero.
    if kind_b == ZERO:
        return special(INFINITY, sign_a, FP32_MANTISSA)

    if kind_a == INFINITY:
        return special(INFINITY, sign, FP32_MANTISSA)
    if kind_b == INFINITY or kind_a == ZERO:
        return special(ZERO, sign, FP32_MANTISSA)

    return round_value(sign, value_a, value_b, exponent_a - exponent_b, FP32_MANTISSA)


def fp32_max(a, b):
    kind_a, sign_a, value_a, exponent_a = decode(a, FP32_MANTISSA)
    kind_b, sign_b, value_b, exponent_b = decode(b, FP32_MANTISSA)
    if kind_a == NAN or kind_b == NAN:
        return FP32_NAN

    # A subnormal operand is read as zero, so it is returned as that zero.
    canonical_a = a if kind_a != ZERO else special(ZERO, sign_a, FP32_MANTISSA)
    canonical_b = b if kind_b != ZERO else special(ZERO, sign_b, FP32_MANTISSA)
    if greater(b, a):
        return canonical_b
    return canonical_a


def order_key(bits, mantissa_bits=FP32_MANTISSA):
    """Integer that orders non-NaN patterns by value, subnormals as zero"""
    magnitude = bits & ((1 << (mantissa_bits + 8)) - 1)
    if magnitude >> mantissa_bits == 0:
        return 0
    return -magnitude if bits >> (mantissa_bits + 8) else magnitude


def greater(b, a, mantissa_bits=FP32_MANTISSA):
    """b > a numerically, both non-NaN"""
    return order_key(b, mantissa_bits) > order_key(a, mantissa_bits)


def int_to_fp32(count):
    if count == 0:
        return 0
    return round_value(int(count < 0), abs(count), 1, 0, FP32_MANTISSA)


# =============================================================================
# BF16 and conversions
# =============================================================================

def bf16_to_fp32(a):
    kind, sign, value, exponent = decode(a, BF16_MANTISSA)

    # A NaN widens to the canonical NaN like any other NaN input.
    if kind == NAN:
        return FP32_NAN
    if kind == ZERO:
        return sign << 31
    return a << 16


def fp32_to_bf16(a):
    kind, sign, value, exponent = decode(a, FP32_MANTISSA)
    if kind != FINITE:
        return special(kind, sign, BF16_MANTISSA)
    return round_value(sign, value, 1, exponent, BF16_MANTISSA)


def bf16_add(a, b):
    return float_add(a, b, BF16_MANTISSA)


def bf16_sub(a, b):
    return float_add(a, b ^ BF16_SIGN, BF16_MANTISSA)


def bf16_mul(a, b):
    return float_mul(a, b, BF16_MANTISSA)


def bf16_to_fp8(a):
    kind, sign, value, exponent = decode(a, BF16_MANTISSA)
    if kind == NAN:
        return FP8_NAN
    if kind == INFINITY:
        return (sign << 7) | FP8_MAX
    if kind == ZERO:
        return sign << 7

    # quantum of the E4M3 grid, subnormals below 2^-6
    lead = value.bit_length() - 1 + exponent
    quantum = max(lead, -6) - 3
    shift = quantum - exponent
    if shift <= 0:
        steps = value << -shift
    else:
        steps, remainder = divmod(value, 1 << shift)
        twice = 2 * remainder
        if twice > 1 << shift or (twice == 1 << shift and steps & 1):
            steps += 1

    # zero, subnormal, normal or saturated
    if steps == 0:
        return sign << 7
    if steps < 8:
        return (sign << 7) | steps
    if steps == 16:
        steps = 8
        quantum += 1
    field = quantum + 10
    if field > 15 or (field == 15 and steps - 8 > 6):
        return (sign << 7) | FP8_MAX
    return (sign << 7) | (field << 3) | (steps - 8)


# =============================================================================
# Exponential and reciprocal square root
# =============================================================================

def exp32(d):
    kind, sign, significand, exponent = decode(d, FP32_MANTISSA)
    if kind == NAN:
        return FP32_NAN
    if kind == INFINITY:
        return 0 if sign else FP32_INF
    if kind == ZERO:
        significand = 0
        exponent = -FP32_MANTISSA

    # |d| >= 128
    unbiased = exponent + FP32_MANTISSA
    if significand and unbiased >= 7:
        return 0 if sign else FP32_INF

    # D = floor(|d| * 2^20)
    if unbiased >= 3:
        scaled = significand << (unbiased - 3)
    else:
        scaled = significand >> (3 - unbiased)

    # k and f of |d| * log2(e)
    product = (scaled * LOG2E_Q20) >> 20
    whole = product >> 20
    fraction = product & ((1 << 20) - 1)
    if sign and significand:
        if fraction == 0:
            whole = -whole
        else:
            whole = -whole - 1
            fraction = (1 << 20) - fraction

    # table and interpolation
    index = fraction >> 14
    remainder = fraction & ((1 << 14) - 1)
    base = EXP2_TABLE[index]
    step = EXP2_TABLE[index + 1] - base
    mantissa = base + ((step * remainder) >> 14)

    field = whole + 127
    if field <= 0:
        return 0
    if field >= 255:
        return FP32_INF
    return (field << 23) | (mantissa & ((1 << 23) - 1))


def rsqrt32(v):
    kind, sign, significand, exponent = decode(v, FP32_MANTISSA)
    if kind == NAN:
        return FP32_NAN
    if kind == ZERO:
        return FP32_INF
    if sign:
        return FP32_NAN
    if kind == INFINITY:
        return 0

    # table by exponent parity
    unbiased = exponent + FP32_MANTISSA
    index = (significand >> 17) & 63
    remainder = (significand >> 5) & 4095
    if unbiased % 2 == 0:
        table = RSQRT_EVEN
        half = unbiased // 2
    else:
        table = RSQRT_ODD
        half = (unbiased - 1) // 2
    mantissa = table[index] - (((table[index] - table[index + 1]) * remainder) >> 12)

    if mantissa == 1 << 24:
        return (127 - half) << 23
    return ((126 - half) << 23) | (mantissa & ((1 << 23) - 1))


def bf16_exp(a):
    return fp32_to_bf16(exp32(bf16_to_fp32(a)))


# =============================================================================
# Layer-norm records
# =============================================================================

def welford_combine(first, second):
    """Combine records (n, mean, M2), None being the empty record"""
    if second is None:
        return first
    if first is None:
        return second
    count_a, mean_a, m2_a = first
    count_b, mean_b, m2_b = second

    count = count_a + count_b
    weight = fp32_div(int_to_fp32(count_b), int_to_fp32(count))
    scale = fp32_mul(int_to_fp32(count_a), weight)
    delta = fp32_sub(mean_b, mean_a)
    mean = fp32_add(mean_a, fp32_mul(delta, weight))
    m2 = fp32_add(fp32_add(m2_a, m2_b), fp32_mul(fp32_mul(delta, delta), scale))
    return count, mean, m2


def layernorm_segment(values, valid_count):
    """Segment record of 16 BF16 values, the first valid_count valid"""
    leaves = []
    for column, value in enumerate(values):
        if column < valid_count:
            leaves.append((1, bf16_to_fp32(value), 0))
        else:
            leaves.append(None)

    # beat trees, then the segment tree
    beats = []
    for beat in range(4):
        x = leaves[4 * beat:4 * beat + 4]
        beats.append(welford_combine(welford_combine(x[0], x[1]), welford_combine(x[2], x[3])))
    return welford_combine(welford_combine(beats[0], beats[1]), welford_combine(beats[2], beats[3]))


def layernorm_merge(running, segment, start):
    """Fold a segment record into a running (mean, M2) of start columns"""
    mean, m2 = running
    count, mean, m2 = welford_combine((start, mean, m2), segment)
    return mean, m2


def layernorm_finalize(mean, m2, row_length, epsilon):
    variance = fp32_div(m2, int_to_fp32(row_length))
    return mean, rsqrt32(fp32_add(variance, epsilon))


# =============================================================================
# Softmax records
# =============================================================================

def softmax_segment(values, valid_count):
    """Segment record (max, sum) of 16 BF16 values, the first valid_count valid"""
    x = []
    for column, value in enumerate(values):
        x.append(bf16_to_fp32(value) if column < valid_count else FP32_NEG_INF)

    # maximum tree
    beat_max = []
    for beat in range(4):
        b = x[4 * beat:4 * beat + 4]
        beat_max.append(fp32_max(fp32_max(b[0], b[1]), fp32_max(b[2], b[3])))
    maximum = fp32_max(fp32_max(beat_max[0], beat_max[1]), fp32_max(beat_max[2], beat_max[3]))
    if maximum == FP32_NEG_INF:
        return maximum, 0

    # sum tree
    terms = []
    for column in range(16):
        if column < valid_count:
            terms.append(exp32(fp32_sub(x[column], maximum)))
        else:
            terms.append(0)
    beat_sum = []
    for beat in range(4):
        e = terms[4 * beat:4 * beat + 4]
        beat_sum.append(fp32_add(fp32_add(e[0], e[1]), fp32_add(e[2], e[3])))
    total = fp32_add(fp32_add(beat_sum[0], beat_sum[1]), fp32_add(beat_sum[2], beat_sum[3]))
    return maximum, total


def softmax_merge(running, segment):
    max_a, sum_a = running
    max_b, sum_b = segment
    if max_a == FP32_NEG_INF and max_b == FP32_NEG_INF:
        return FP32_NEG_INF, 0
    maximum = fp32_max(max_a, max_b)
    scaled_a = fp32_mul(sum_a, exp32(fp32_sub(max_a, maximum)))
    scaled_b = fp32_mul(sum_b, exp32(fp32_sub(max_b, maximum)))
    return maximum, fp32_add(scaled_a, scaled_b)


def softmax_finalize(maximum, total):
    # fully masked row
    if maximum == FP32_NEG_INF:
        return 0, 0
    return maximum, fp32_div(FP32_ONE, total)


# =============================================================================
# Apply lanes
# =============================================================================

def lane_layernorm(x, mean, rstd, gamma, beta):
    a = bf16_sub(x, fp32_to_bf16(mean))
    b = bf16_mul(a, fp32_to_bf16(rstd))
    c = bf16_mul(b, gamma)
    d = bf16_add(c, beta)
    return bf16_to_fp8(d)


def lane_softmax(x, maximum, rinv):
    a = bf16_sub(x, fp32_to_bf16(maximum))
    e = bf16_exp(a)
    c = bf16_mul(e, fp32_to_bf16(rinv))
    return bf16_to_fp8(c)


# =============================================================================
# Operand generators
# =============================================================================

def float_to_fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def pack(sign, field, fraction, mantissa_bits):
    return (sign << (mantissa_bits + 8)) | (field << mantissa_bits) | fraction


def random_float(rng, mantissa_bits, low=1, high=254):
    fraction = rng.getrandbits(mantissa_bits)
    return pack(rng.getrandbits(1), rng.randint(low, high), fraction, mantissa_bits)


def random_special(rng, mantissa_bits):
    sign = rng.getrandbits(1)
    fraction_mask = (1 << mantissa_bits) - 1
    choice = rng.randrange(10)
    if choice < 3:
        return pack(sign, 0, 0, mantissa_bits)
    if choice < 5:
        return pack(sign, 0, rng.randint(1, fraction_mask), mantissa_bits)
    if choice < 7:
        return pack(sign, 255, 0, mantissa_bits)
    if choice < 8:
        return special(NAN, 0, mantissa_bits)
    if choice < 9:
        return pack(sign, 255, rng.randint(1, fraction_mask), mantissa_bits)
    return pack(sign, rng.choice((1, 254)), rng.choice((0, fraction_mask)), mantissa_bits)


def random_operand(rng, mantissa_bits):
    choice = rng.randrange(100)
    if choice < 20:
        return random_special(rng, mantissa_bits)
    if choice < 28:
        return random_float(rng, mantissa_bits, 1, 4)
    if choice < 36:
        return random_float(rng, mantissa_bits, 250, 254)
    if choice < 48:
        return rng.getrandbits(mantissa_bits + 9)
    return random_float(rng, mantissa_bits, 100, 154)


def with_exponent(rng, bits, field_change, mantissa_bits):
    """A random operand whose exponent field is bits' field plus field_change"""
    field = ((bits >> mantissa_bits) & 0xFF) + field_change
    field = min(max(field, 1), 254)
    return random_float(rng, mantissa_bits, field, field)


def tie_addend(rng, a, mantissa_bits):
    """An addend that puts the exact sum of a on a rounding tie"""
    precision = mantissa_bits + 1
    field = (a >> mantissa_bits) & 0xFF
    odd = 2 * rng.getrandbits(rng.randint(0, precision - 2)) + 1
    length = odd.bit_length()
    fraction = (odd << (precision - length)) - (1 << mantissa_bits)
    field_b = field - precision + length - 1
    if not 1 <= field_b <= 254:
        return random_operand(rng, mantissa_bits)
    return pack(rng.getrandbits(1), field_b, fraction, mantissa_bits)


def tie_factors(rng, mantissa_bits):
    """Two operands whose exact product lies on a rounding tie"""
    precision = mantissa_bits + 1
    while True:
        length_a = rng.randint(2, precision - 1)
        length_b = precision + 1 - length_a + rng.randint(0, 1)
        odd_a = (1 << (length_a - 1)) | rng.getrandbits(length_a - 1) | 1
        odd_b = (1 << (length_b - 1)) | rng.getrandbits(length_b - 1) | 1
        if (odd_a * odd_b).bit_length() == precision + 1:
            break
    operands = []
    for odd in (odd_a, odd_b):
        fraction = (odd << (precision - odd.bit_length())) - (1 << mantissa_bits)
        operands.append(pack(rng.getrandbits(1), rng.randint(64, 190), fraction, mantissa_bits))
    return operands


def random_pair(rng, operation, mantissa_bits):
    choice = rng.randrange(100)
    sign_bit = 1 << (mantissa_bits + 8)
    a = random_operand(rng, mantissa_bits)

    # independent operands
    if choice < 30:
        return a, random_operand(rng, mantissa_bits)

    # equal magnitudes, either sign
    if choice < 40:
        return a, a ^ (sign_bit * rng.getrandbits(1))

    # close exponents, cancellation in sums
    if choice < 55:
        a = random_float(rng, mantissa_bits, 2, 253)
        return a, with_exponent(rng, a, rng.randint(-2, 2), mantissa_bits)

    # rounding ties
    if choice < 72:
        if operation == "add":
            a = random_float(rng, mantissa_bits, 2, 253)
            return a, tie_addend(rng, a, mantissa_bits)
        if operation == "mul":
            return tuple(tie_factors(rng, mantissa_bits))
        a = random_float(rng, mantissa_bits, 64, 190)
        return a, with_exponent(rng, a, rng.randint(-3, 3), mantissa_bits)

    # results near underflow and overflow
    if choice < 90:
        target = rng.choice((1, 2, 3, 253, 254, 255))
        a = random_float(rng, mantissa_bits, 1, 254)
        field_a = (a >> mantissa_bits) & 0xFF
        if operation == "add":
            field = min(max(target + rng.randint(-1, 1), 1), 254)
            a = random_float(rng, mantissa_bits, field, field)
            return a, with_exponent(rng, a, rng.randint(-1, 1), mantissa_bits)
        if operation == "mul":
            field_b = target + 127 - field_a + rng.randint(-1, 1)
        elif operation == "div":
            field_b = field_a + 127 - target + rng.randint(-1, 1)
        else:
            field_b = field_a
        field_b = min(max(field_b, 1), 254)
        return a, random_float(rng, mantissa_bits, field_b, field_b)

    # exponent gap near the precision
    a = random_float(rng, mantissa_bits, 40, 210)
    return a, with_exponent(rng, a, -(mantissa_bits + rng.randint(0, 4)), mantissa_bits)


def random_exp_argument(rng):
    choice = rng.randrange(100)
    if choice < 8:
        return random_special(rng, FP32_MANTISSA)
    if choice < 18:
        return random_float(rng, FP32_MANTISSA, 1, 110)
    if choice < 26:
        magnitude = rng.choice((87.0, 87.3, 87.5, 88.0, 88.5, 88.7, 89.0, 127.9, 128.0, 128.1))
        return float_to_fp32(rng.choice((-1, 1)) * (magnitude + rng.uniform(-0.5, 0.5)))
    if choice < 32:
        return float_to_fp32(rng.choice((-128.0, 128.0, -127.99999237060547, 127.99999237060547, 0.0)))
    if choice < 40:
        return rng.getrandbits(32)
    if choice < 55:
        return float_to_fp32(rng.uniform(-8.0, 0.0))
    return float_to_fp32(rng.uniform(-130.0, 130.0))


def random_rsqrt_argument(rng):
    choice = rng.randrange(100)
    if choice < 10:
        return random_special(rng, FP32_MANTISSA)
    if choice < 15:
        return float_to_fp32(-rng.uniform(0.0, 10.0))
    if choice < 30:
        # mantissas on interpolation boundaries
        fraction = rng.getrandbits(6) << 17 if rng.getrandbits(1) else rng.getrandbits(18) << 5
        return pack(0, rng.randint(1, 254), fraction, FP32_MANTISSA)
    if choice < 40:
        return random_float(rng, FP32_MANTISSA, 1, 1) & 0x7FFFFFFF
    return random_float(rng, FP32_MANTISSA, 1, 254) & 0x7FFFFFFF


def random_fp32_to_bf16_operand(rng):
    choice = rng.randrange(100)
    if choice < 10:
        return random_special(rng, FP32_MANTISSA)
    if choice < 35:
        low = rng.choice((0x8000, 0x7FFF, 0x8001, 0x0000, 0xFFFF))
        return (random_float(rng, FP32_MANTISSA) & 0xFFFF0000) | low
    if choice < 45:
        return pack(rng.getrandbits(1), 254, 0x7F0000 | rng.getrandbits(16), FP32_MANTISSA)
    if choice < 50:
        return pack(rng.getrandbits(1), 1, rng.getrandbits(23), FP32_MANTISSA)
    return rng.getrandbits(32)


def random_fp8_operand(rng):
    choice = rng.randrange(100)
    sign = rng.getrandbits(1)
    if choice < 10:
        return random_special(rng, BF16_MANTISSA)
    if choice < 30:
        # ties on the E4M3 grid, subnormal range included
        field = rng.randint(118, 136)
        quantum = max(field - 127, -6) - 3
        position = quantum - (field - 127 - BF16_MANTISSA) - 1
        if position < 0 or position > 6:
            return pack(sign, field, rng.getrandbits(7), BF16_MANTISSA)
        fraction = (rng.getrandbits(7) & ~((2 << position) - 1)) | (1 << position)
        return pack(sign, field, fraction & 0x7F, BF16_MANTISSA)
    if choice < 45:
        # 416 to 512
        return pack(sign, 135, rng.randint(0x50, 0x7F), BF16_MANTISSA)
    if choice < 60:
        return pack(sign, rng.randint(112, 124), rng.getrandbits(7), BF16_MANTISSA)
    if choice < 70:
        return rng.getrandbits(16)
    return pack(sign, rng.randint(118, 136), rng.getrandbits(7), BF16_MANTISSA)


def random_bf16_value(rng, mean, deviation):
    return fp32_to_bf16(float_to_fp32(rng.gauss(mean, deviation)))


def random_mean(rng):
    choice = rng.randrange(100)
    if choice < 8:
        return random_special(rng, FP32_MANTISSA)
    if choice < 15:
        return random_operand(rng, FP32_MANTISSA)
    return float_to_fp32(rng.gauss(0.0, rng.choice((0.01, 1.0, 100.0))))


def random_m2(rng, count):
    choice = rng.randrange(100)
    if choice < 5:
        return random_special(rng, FP32_MANTISSA)
    if choice < 10:
        return 0
    if choice < 15:
        return random_float(rng, FP32_MANTISSA, 1, 254) & 0x7FFFFFFF
    return float_to_fp32(max(count - 1, 0) * rng.uniform(0.0, 4.0) ** 2)


def random_counts(rng):
    choice = rng.randrange(100)
    if choice < 30:
        size = rng.choice((1, 2, 4, 8))
        return size, size
    if choice < 55:
        return 16 * rng.randint(1, 255), rng.randint(1, 16)
    if choice < 60:
        return rng.choice(((0, rng.randint(1, 16)), (rng.randint(1, 16), 0)))
    count_a = rng.randint(1, 4095)
    return count_a, rng.randint(1, 4096 - count_a)


def random_softmax_record(rng, running):
    choice = rng.randrange(100)
    if choice < 12:
        return FP32_NEG_INF, 0
    if choice < 20:
        return random_special(rng, FP32_MANTISSA), random_operand(rng, FP32_MANTISSA)
    maximum = bf16_to_fp32(random_bf16_value(rng, 0.0, 8.0))
    if rng.randrange(10) == 0:
        maximum = random_operand(rng, FP32_MANTISSA)
    high = 4096.0 if running else 16.0
    return maximum, float_to_fp32(rng.uniform(1.0, high))


# =============================================================================
# Vector lines
# =============================================================================

def hex32(value):
    return f"{value:08x}"


def hex16(value):
    return f"{value:04x}"


def hex8(value):
    return f"{value:02x}"


def vector_line(operation, rng):
    binary = {
        "fp32_add": (fp32_add, "add", FP32_MANTISSA, hex32),
        "fp32_mul": (fp32_mul, "mul", FP32_MANTISSA, hex32),
        "fp32_div": (fp32_div, "div", FP32_MANTISSA, hex32),
        "fp32_max": (fp32_max, "max", FP32_MANTISSA, hex32),
        "bf16_add": (bf16_add, "add", BF16_MANTISSA, hex16),
        "bf16_mul": (bf16_mul, "mul", BF16_MANTISSA, hex16),
    }
    if operation in binary:
        function, kind, mantissa_bits, form = binary[operation]
        a, b = random_pair(rng, kind, mantissa_bits)
        return [form(a), form(b), form(function(a, b))]

    # unary operations
    if operation == "exp32":
        a = random_exp_argument(rng)
        return [hex32(a), hex32(exp32(a))]
    if operation == "rsqrt32":
        a = random_rsqrt_argument(rng)
        return [hex32(a), hex32(rsqrt32(a))]
    if operation == "bf16_exp":
        a = fp32_to_bf16(random_exp_argument(rng))
        if rng.randrange(5) == 0:
            a = random_operand(rng, BF16_MANTISSA)
        return [hex16(a), hex16(bf16_exp(a))]
    if operation == "bf16_to_fp8":
        a = random_fp8_operand(rng)
        return [hex16(a), hex8(bf16_to_fp8(a))]
    if operation == "fp32_to_bf16":
        a = random_fp32_to_bf16_operand(rng)
        return [hex32(a), hex16(fp32_to_bf16(a))]

    # records
    if operation == "welford":
        count_a, count_b = random_counts(rng)
        mean_a, mean_b = random_mean(rng), random_mean(rng)
        m2_a, m2_b = random_m2(rng, count_a), random_m2(rng, count_b)
        first = (count_a, mean_a, m2_a) if count_a else None
        second = (count_b, mean_b, m2_b) if count_b else None
        count, mean, m2 = welford_combine(first, second)
        fields = [hex16(count_a), hex16(count_b), hex32(mean_a), hex32(m2_a), hex32(mean_b), hex32(m2_b)]
        return fields + [hex32(mean), hex32(m2)]
    if operation == "softmax_merge":
        running = random_softmax_record(rng, True)
        segment = random_softmax_record(rng, False)
        maximum, total = softmax_merge(running, segment)
        return [hex32(value) for value in running + segment + (maximum, total)]

    # apply lanes
    if operation == "lane_layernorm":
        deviation = rng.choice((0.01, 1.0, 4.0, 64.0))
        x = random_bf16_value(rng, 0.0, deviation)
        mean = float_to_fp32(rng.gauss(0.0, deviation / 4))
        rstd = float_to_fp32(2.0 ** rng.uniform(-2.0, 4.0) / deviation)
        gamma = random_bf16_value(rng, 1.0, 0.5)
        beta = random_bf16_value(rng, 0.0, 1.0)
        if rng.randrange(4) == 0:
            slot = rng.randrange(5)
            if slot in (0, 3, 4):
                value = random_operand(rng, BF16_MANTISSA)
            else:
                value = random_operand(rng, FP32_MANTISSA)
            x, mean, rstd, gamma, beta = [value if index == slot else field
                                          for index, field in enumerate((x, mean, rstd, gamma, beta))]
        result = lane_layernorm(x, mean, rstd, gamma, beta)
        return [hex16(x), hex32(mean), hex32(rstd), hex16(gamma), hex16(beta), hex8(result)]
    if operation == "lane_softmax":
        maximum = bf16_to_fp32(random_bf16_value(rng, 0.0, 8.0))
        x = fp32_to_bf16(fp32_sub(maximum, float_to_fp32(abs(rng.gauss(0.0, 3.0)))))
        rinv = float_to_fp32(2.0 ** rng.uniform(-8.0, 0.0))
        choice = rng.randrange(8)
        if choice == 0:
            maximum, rinv = 0, 0
        elif choice == 1:
            slot = rng.randrange(3)
            if slot == 0:
                x = random_operand(rng, BF16_MANTISSA)
            elif slot == 1:
                maximum = random_operand(rng, FP32_MANTISSA)
            else:
                rinv = random_operand(rng, FP32_MANTISSA)
        result = lane_softmax(x, maximum, rinv)
        return [hex16(x), hex32(maximum), hex32(rinv), hex8(result)]
    raise ValueError(f"unknown operation {operation}")


OPERATIONS = (
    "fp32_add", "fp32_mul", "fp32_div", "fp32_max", "exp32", "rsqrt32",
    "bf16_add", "bf16_mul", "bf16_exp", "bf16_to_fp8", "fp32_to_bf16",
    "welford", "softmax_merge", "lane_layernorm", "lane_softmax",
)


def main(arguments):
    if len(arguments) != 4 or arguments[0] != "vectors" or arguments[1] not in OPERATIONS:
        sys.stderr.write("usage: nsu_numerics.py vectors OP COUNT SEED\n")
        sys.stderr.write("OP: " + " ".join(OPERATIONS) + "\n")
        return 2
    operation = arguments[1]
    count = int(arguments[2], 0)
    rng = random.Random(int(arguments[3], 0))
    lines = []
    for _ in range(count):
        lines.append(" ".join(vector_line(operation, rng)))
    sys.stdout.write("\n".join(lines) + ("\n" if lines else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
