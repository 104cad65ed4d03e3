#!/usr/bin/env python3
# =============================================================================
# bf16_vectors.py
# Exhaustive unary BF16 vectors from the model
# =============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import nsu_numerics as numerics

OPERATIONS = {
    "bf16_exp": (numerics.bf16_exp, 4),
    "bf16_to_fp8": (numerics.bf16_to_fp8, 2),
}


def main(arguments):
    if len(arguments) != 1 or arguments[0] not in OPERATIONS:
        sys.stderr.write("usage: bf16_vectors.py bf16_exp|bf16_to_fp8\n")
        return 2
    function, digits = OPERATIONS[arguments[0]]
    lines = [f"{value:04x} {function(value):0{digits}x}" for value in range(1 << 16)]
    sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
