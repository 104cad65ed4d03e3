#!/usr/bin/env python3
# =============================================================================
# div_vectors.py
# Corner and exhaustive vectors for the dividers
# =============================================================================
"""Usage: div_vectors.py ratio|scale|fp32_div|rsqrt32 SEED

ratio prints every merge weight nB / n with nB from 0 to 16 and n from nB
(at least 1) to 4112. scale prints the Welford scale fp32_mul(nA, w) of
every merge, nA = 16 * index and nB from 1 to 16. fp32_div and rsqrt32
print corner cases that random operands rarely reach. Lines use the layout
of nsu_numerics.py vectors.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import nsu_numerics as nm

SIGN = 0x80000000


def ratio_lines():
    lines = []
    for count_b in range(17):
        for count in range(max(count_b, 1), 4113):
            weight = nm.fp32_div(nm.int_to_fp32(count_b), nm.int_to_fp32(count))
            lines.append(f"{count_b:08x} {count:08x} {weight:08x}")
    return lines


def scale_lines():
    lines = []
    for index in range(1, 256):
        for count_b in range(1, 17):
            count_a = 16 * index
            weight = nm.fp32_div(nm.int_to_fp32(count_b), nm.int_to_fp32(count_a + count_b))
            scale = nm.fp32_mul(nm.int_to_fp32(count_a), weight)
            lines.append(f"{index:08x} {weight:08x} {scale:08x}")
    return lines


def near_boundary(rng, target_field):
    """Operands whose quotient lies just around 2^(target_field - 127)"""
    b = nm.random_float(rng, 23, 64, 190)
    b_field = (b >> 23) & 0xFF
    b_fraction = b & 0x7FFFFF

    # quotient significand close to 2 - 2^-23 or to 1, so rounding may carry
    if rng.getrandbits(1):
        fraction = b_fraction - rng.randint(0, 3)
        field = b_field + target_field - 127 + 1
    else:
        fraction = b_fraction + rng.randint(-3, 3)
        field = b_field + target_field - 127
    fraction %= 1 << 23
    field = min(max(field, 1), 254)
    a = (rng.getrandbits(1) << 31) | (field << 23) | fraction
    return a, b


def divide_lines(rng):
    pairs = []

    # every class against every class, both signs
    classes = [0x00000000, 0x00000001, 0x007FFFFF, 0x00800000, 0x3F800000,
               0x3FC00000, 0x7F7FFFFF, 0x7F800000, 0x7F800001, 0x7FC00000, 0x7FFFFFFF]
    for a in classes:
        for b in classes:
            for signs in range(4):
                pairs.append((a | (SIGN if signs & 1 else 0), b | (SIGN if signs & 2 else 0)))

    # results around 2^-126 and 2^128
    for _ in range(3000):
        pairs.append(near_boundary(rng, rng.choice((0, 1, 2, 253, 254, 255))))

    # finalize operands, 1 / S and M2 / L
    for _ in range(3000):
        total = nm.float_to_fp32(rng.uniform(1.0, 4096.0))
        pairs.append((nm.FP32_ONE, total))
    for _ in range(3000):
        length = rng.randint(1, 4096)
        m2 = nm.float_to_fp32(rng.uniform(0.0, 4.0) ** 2 * length)
        pairs.append((m2, nm.int_to_fp32(length)))

    # equal significands and divisors of all ones
    for _ in range(1000):
        a = nm.random_float(rng, 23, 1, 254)
        b = (nm.random_float(rng, 23, 1, 254) & 0xFF800000) | (a & 0x7FFFFF)
        pairs.append((a, b))
        pairs.append((a, b | 0x7FFFFF))
    return [f"{a:08x} {b:08x} {nm.fp32_div(a, b):08x}" for a, b in pairs]


def rsqrt_lines(rng):
    values = [0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x7F800000,
              0xFF800000, 0x7FC00000, 0xFFC00000, 0x7F800001, 0x00800000,
              0x7F7FFFFF, 0x3F800000, 0x40000000, 0x3F7FFFFF, 0x80800000]

    # every table interval at both ends, every exponent parity
    for field in range(1, 255):
        for index in range(64):
            values.append((field << 23) | (index << 17))
            values.append((field << 23) | (index << 17) | 0x1FFFF)
        values.append((field << 23) | rng.getrandbits(23))
    return [f"{v:08x} {nm.rsqrt32(v):08x}" for v in values]


def main(arguments):
    if len(arguments) != 2 or arguments[0] not in ("ratio", "scale", "fp32_div", "rsqrt32"):
        sys.stderr.write(__doc__)
        return 2
    rng = random.Random(int(arguments[1], 0))
    if arguments[0] == "ratio":
        lines = ratio_lines()
    elif arguments[0] == "scale":
        lines = scale_lines()
    elif arguments[0] == "fp32_div":
        lines = divide_lines(rng)
    else:
        lines = rsqrt_lines(rng)
    sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
