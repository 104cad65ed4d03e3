# =============================================================================
# nsu_tables.py
# Interpolation tables of exp and reciprocal square root
# =============================================================================

import math

EXP2_STEPS = 64
RSQRT_STEPS = 64

# log2(e) in unsigned Q1.20
LOG2E_Q20 = round(math.log2(math.e) * 2**20)


def exp2_table():
    return [round(2 ** (j / EXP2_STEPS) * 2**23) for j in range(EXP2_STEPS + 1)]


def rsqrt_table_even():
    return [round(2**24 / math.sqrt(1 + j / RSQRT_STEPS)) for j in range(RSQRT_STEPS + 1)]


def rsqrt_table_odd():
    return [round(2**24 / math.sqrt(2 + 2 * j / RSQRT_STEPS)) for j in range(RSQRT_STEPS + 1)]
