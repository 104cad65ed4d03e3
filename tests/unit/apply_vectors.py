#!/usr/bin/env python3
# =============================================================================
# apply_vectors.py
# Records, gamma/beta and beats for the apply unit bench
# =============================================================================
"""Usage: apply_vectors.py DIRECTORY BEATS SEED

Writes three files of lower-case hex for apply_tb:

    records.hex  128 lines, the 64-bit finalized record of each row
    gamma.hex    256 lines, the words of gamma0 gamma1 beta0 beta1 at each
                 address (32 digits each, column k of a word at bits 16k+15:16k)
    beats.hex    BEATS lines: row col data expected, where expected holds the
                 16 operands for a row with a valid record
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import nsu_numerics as numerics

ROWS = 128
ADDRESSES = 256
ELEMENTS = 16

SPECIAL_SCALES = (0x7FC00000, 0x7F800000, 0x00000000)


def bf16(rng, mean, deviation):
    if rng.randrange(40) == 0:
        return numerics.random_operand(rng, numerics.BF16_MANTISSA)
    return numerics.random_bf16_value(rng, mean, deviation)


def fp32(value):
    return numerics.float_to_fp32(value)


def record(rng, row):
    """(mode, first word, scale word) of a row, softmax on odd rows"""
    softmax = row % 2
    if softmax:
        maximum = numerics.bf16_to_fp32(numerics.random_bf16_value(rng, 0.0, 8.0))
        if rng.randrange(8) == 0:
            maximum = numerics.random_operand(rng, numerics.FP32_MANTISSA)
        rinv = fp32(2.0 ** rng.uniform(-4.0, 0.0))
    else:
        deviation = rng.choice((0.01, 1.0, 4.0, 64.0))
        maximum = fp32(rng.gauss(0.0, deviation / 4))
        rinv = fp32(2.0 ** rng.uniform(-2.0, 4.0) / deviation)
    if rng.randrange(10) == 0:
        rinv = rng.choice(SPECIAL_SCALES)
    return softmax, maximum, rinv


def main(arguments):
    if len(arguments) != 3:
        sys.stderr.write(__doc__)
        return 2
    directory = pathlib.Path(arguments[0])
    beats = int(arguments[1])
    rng = random.Random(int(arguments[2], 0))
    directory.mkdir(parents=True, exist_ok=True)

    # Finalized records
    records = [record(rng, row) for row in range(ROWS)]
    lines = [f"{(mode << 63) | (scale << 32) | first:016x}" for mode, first, scale in records]
    (directory / "records.hex").write_text("\n".join(lines) + "\n")

    # Gamma and beta of every column
    gamma = [[bf16(rng, 1.0, 0.5) for _ in range(ELEMENTS)] for _ in range(ADDRESSES)]
    beta = [[bf16(rng, 0.0, 1.0) for _ in range(ELEMENTS)] for _ in range(ADDRESSES)]
    lines = []
    for address in range(ADDRESSES):
        words = []
        for values in (gamma[address][:8], gamma[address][8:], beta[address][:8], beta[address][8:]):
            words.append(sum(value << (16 * k) for k, value in enumerate(values)))
        lines.append(" ".join(f"{word:032x}" for word in words))
    (directory / "gamma.hex").write_text("\n".join(lines) + "\n")

    # Beats and their operands
    lines = []
    for _ in range(beats):
        row = rng.randrange(ROWS)
        address = rng.randrange(ADDRESSES)
        column = 16 * address + rng.randrange(16)
        mode, first, scale = records[row]
        data = 0
        expected = 0
        for k in range(ELEMENTS):
            if mode:
                centre = numerics.fp32_sub(first, fp32(abs(rng.gauss(0.0, 3.0))))
                x = numerics.fp32_to_bf16(centre)
                if rng.randrange(40) == 0:
                    x = numerics.random_operand(rng, numerics.BF16_MANTISSA)
                operand = numerics.lane_softmax(x, first, scale)
            else:
                x = bf16(rng, numerics.fp32_to_float(first), 2.0)
                operand = numerics.lane_layernorm(x, first, scale, gamma[address][k], beta[address][k])
            data |= x << (16 * k)
            expected |= operand << (8 * k)
        lines.append(f"{row:02x} {column:03x} {data:064x} {expected:032x}")
    (directory / "beats.hex").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
