#!/usr/bin/env python3
# =============================================================================
# fp32_vectors.py
# Corner vectors for the FP32 arithmetic modules
# =============================================================================
"""Usage: fp32_vectors.py OPERATION SEED [COUNT]

OPERATION is fp32_add, fp32_mul, fp32_max or exp32, which print cases that
random operands rarely reach, in the layout of nsu_numerics.py vectors:
exp32 arguments whose log2(e) product has a zero fraction or a zero
interpolation remainder, both signs, and operand pairs with subnormals,
signed zeros, exact cancellation and rounding carries.

The operations of the reduction unit's own arithmetic print COUNT random
vectors (default 25000) and then their corner cases, with the results of
the model's operations:

    fp32_square      a a fp32_mul(a, a)
    fp32_third       a b fp32_mul(a, b), b one of 1/3, 1/2, 2/3 and 1
    fp32_accumulate  a b fp32_add(a, b), no two non-zero finite operands
                     of opposite signs
    exp32_negative   a exp32(a), a at most zero or a NaN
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


# =============================================================================
# Reduction unit arithmetic
# =============================================================================

# Rounded 1/3 and 2/3, and the powers of two that replace them for a full pair
WEIGHTS = (0x3EAAAAAB, 0x3F000000, 0x3F2AAAAB, 0x3F800000)

SPECIALS = (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
            0x00FFFFFF, 0x01000000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000,
            0x7FC00000, 0xFFC00001, 0x7F800001, 0x3F800000, 0xBF800000, 0x3F7FFFFF)


def square_operand(rng):
    choice = rng.randrange(10)
    if choice < 4:
        return nm.random_pair(rng, "mul", 23)[rng.randrange(2)]
    if choice < 6:
        # odd 13-bit significands, whose squares round on a tie
        odd = (1 << 12) | rng.getrandbits(12) | 1
        return nm.pack(rng.getrandbits(1), rng.randint(1, 254), (odd << 11) - (1 << 23), 23)
    if choice < 8:
        # squares near the underflow and overflow limits
        return nm.random_float(rng, 23, *rng.choice(((62, 64), (190, 192))))
    return nm.random_operand(rng, 23)


def accumulate_pair(rng):
    a, b = nm.random_pair(rng, "add", 23)
    if rng.randrange(8) == 0:
        a = rng.choice(SPECIALS)
    if rng.randrange(8) == 0:
        b = rng.choice(SPECIALS)

    # opposite signs only where an operand is zero, infinite or a NaN
    finite = [(value >> 23) & 0xFF not in (0, 255) for value in (a, b)]
    if all(finite):
        b = (b & 0x7FFFFFFF) | (a & SIGN)
    return a, b


def negative_argument(rng):
    choice = rng.randrange(10)
    if choice == 0:
        return rng.choice(SPECIALS)
    if choice == 1:
        return 0
    value = nm.random_exp_argument(rng)
    return value if nm.decode(value, 23)[0] == nm.NAN else value | SIGN


def unit_lines(operation, rng, count):
    lines = []
    if operation == "fp32_square":
        operands = [square_operand(rng) for _ in range(count)] + list(SPECIALS)
        for a in operands:
            lines.append(f"{a:08x} {a:08x} {nm.fp32_mul(a, a):08x}")
    elif operation == "fp32_third":
        pairs = [(nm.random_operand(rng, 23), rng.choice(WEIGHTS)) for _ in range(count)]
        pairs += [(nm.random_float(rng, 23, 1, 3), rng.choice(WEIGHTS)) for _ in range(count // 10)]
        pairs += [(a, b) for a in SPECIALS for b in WEIGHTS]
        for a, b in pairs:
            lines.append(f"{a:08x} {b:08x} {nm.fp32_mul(a, b):08x}")
    elif operation == "fp32_accumulate":
        pairs = [accumulate_pair(rng) for _ in range(count)]
        pairs += [(a, b) for a in SPECIALS for b in SPECIALS
                  if (a ^ b) & SIGN == 0 or not all((v >> 23) & 0xFF not in (0, 255) for v in (a, b))]
        for a, b in pairs:
            lines.append(f"{a:08x} {b:08x} {nm.fp32_add(a, b):08x}")
    else:
        arguments = [negative_argument(rng) for _ in range(count)]
        arguments += [int(line.split()[0], 16) for line in exp_lines(rng)]
        for a in arguments:
            if a & SIGN or a == 0 or nm.decode(a, 23)[0] == nm.NAN:
                lines.append(f"{a:08x} {nm.exp32(a):08x}")
    return lines


CORNERS = ("fp32_add", "fp32_mul", "fp32_max", "exp32")
UNITS = ("fp32_square", "fp32_third", "fp32_accumulate", "exp32_negative")


def main(arguments):
    if len(arguments) not in (2, 3) or arguments[0] not in CORNERS + UNITS:
        sys.stderr.write(__doc__)
        return 2
    rng = random.Random(int(arguments[1], 0))
    if arguments[0] in UNITS:
        lines = unit_lines(arguments[0], rng, int(arguments[2], 0) if len(arguments) == 3 else 25000)
    elif arguments[0] == "exp32":
        lines = exp_lines(rng)
    else:
        lines = operand_lines(arguments[0], rng)
    sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
