#!/usr/bin/env python3
# =============================================================================
# fp32_vectors.py
# Corner vectors for the FP32 arithmetic modules
# =============================================================================
"""Usage: fp32_vectors.py fp32_add|fp32_mul|fp32_max|exp32 SEED

Prints cases that random operands rarely reach, in the layout of
nsu_numerics.py vectors: exp32 arguments whose log2(e) product has a zero
fraction or a zero interpolation remainder, both signs, and operand pairs
with subnormals, signed zeros, exact cancellation and rounding carries.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import nsu_numerics as nm

SIGN = 0x80000000
LOG2E = nm.LOG2E_Q20


def argument_for(product, rng):
    """An FP32 value whose fixed-point product Y lands on product, if any"""
    fixed = -(-(product << 20) // LOG2E)
    if fixed <= 0 or fixed >= 128 << 20:
        return None
    if (fixed * LOG2E) >> 20 != product:
        return None

    # |d| = fixed * 2^-20 must be exact in 24 bits
    if fixed.bit_length() > 24:
        return None
    value = nm.round_value(rng.getrandbits(1), fixed, 1, -20, 23)
    return value


def exp_lines(rng):
    lines = []
    arguments = []
    for _ in range(6000):
        whole = rng.randint(0, 180)
        if rng.randrange(2):
            fraction = 0
        else:
            fraction = rng.getrandbits(6) << 14
        argument = argument_for((whole << 20) | fraction, rng)
        if argument is not None:
            arguments.append(argument)
            arguments.append(argument ^ SIGN)
    for field in (0, 1, 100, 106, 107, 108, 126, 127, 128, 133, 134, 255):
        for fraction in (0, 1, 0x400000, 0x7FFFFF):
            arguments.append((field << 23) | fraction)
            arguments.append(SIGN | (field << 23) | fraction)
    for argument in arguments:
        lines.append(f"{argument:08x} {nm.exp32(argument):08x}")
    return lines


def operand_lines(operation, rng):
    function = {"fp32_add": nm.fp32_add, "fp32_mul": nm.fp32_mul, "fp32_max": nm.fp32_max}[operation]
    specials = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
                0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001,
                0x7F800001, 0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x33800000, 0x34000000]
    lines = []
    for a in specials:
        for b in specials:
            lines.append(f"{a:08x} {b:08x} {function(a, b):08x}")
    for _ in range(4000):
        a = nm.random_float(rng, 23, 1, 254)
        choice = rng.randrange(4)
        if choice == 0:
            b = a ^ SIGN
        elif choice == 1:
            # one unit in the last place apart, opposite signs
            b = (a + rng.choice((-1, 1))) ^ SIGN
        elif choice == 2:
            # all-ones significand plus a tie
            a = (a & 0xFF800000) | 0x7FFFFF
            b = (a & 0x80000000) | max(((a >> 23) & 0xFF) - 24, 0) << 23
        else:
            b = rng.getrandbits(32) & 0x807FFFFF
        lines.append(f"{a:08x} {b:08x} {function(a, b):08x}")
    return lines


def main(arguments):
    if len(arguments) != 2 or arguments[0] not in ("fp32_add", "fp32_mul", "fp32_max", "exp32"):
        sys.stderr.write(__doc__)
        return 2
    rng = random.Random(int(arguments[1], 0))
    if arguments[0] == "exp32":
        lines = exp_lines(rng)
    else:
        lines = operand_lines(arguments[0], rng)
    sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
