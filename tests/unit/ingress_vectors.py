#!/usr/bin/env python3
# =============================================================================
# ingress_vectors.py
# Result stream and gamma/beta contents for ingress_tb
# =============================================================================
"""Usage: ingress_vectors.py DIRECTORY BEATS SEED

Writes two files of lower-case hex for the model check of ingress_tb:

    ingress_stream.hex  BEATS lines of 20 digits: bit 79 asks for a reset
                        before the beat, then kind, column and data
    ingress_image.hex   1024 lines of 33 digits, the words of gamma0, gamma1,
                        beta0 and beta1 at each address, led by 1 where the
                        stream wrote the word and 0 elsewhere
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import nsu_model

KINDS = (0, 0, 1, 2, 3, 4, 4, 4, 5, 5, 5, 6, 7)


def beat(rng):
    kind = rng.choice(KINDS)
    if kind in (4, 5):
        # mostly few addresses, so that halves meet kept words often
        address = rng.randrange(6) if rng.randrange(5) else rng.randrange(256)
        column = 16 * address + 4 * rng.randrange(4) + rng.randrange(4)
    else:
        column = rng.randrange(4096)
    data = rng.getrandbits(64)
    if kind == 2 and rng.randrange(2):
        data = (data & ~0x1FFF) | rng.choice((0, 1, 16, 17, 4096, 4097, 8191))
    return kind, column, data


def main(arguments):
    if len(arguments) != 3:
        sys.exit(__doc__)
    directory = pathlib.Path(arguments[0])
    count = int(arguments[1])
    rng = random.Random(int(arguments[2]))
    directory.mkdir(parents=True, exist_ok=True)

    model = nsu_model.NsuModel()
    written = {name: set() for name in nsu_model.SRAM_NAMES}
    lines = []

    for index in range(count):
        reset = index > 0 and rng.randrange(400) == 0
        kind, column, data = beat(rng)
        if reset:
            model.reset()
        model.result_beat(kind, rng.randrange(128), column, data)
        if kind in (4, 5):
            name = nsu_model.SRAM_NAMES[2 * (kind == 5) + ((column >> 3) & 1)]
            written[name].add(column >> 4)
        lines.append("%020x" % ((reset << 79) | (kind << 76) | (column << 64) | data))

    (directory / "ingress_stream.hex").write_text("\n".join(lines) + "\n")

    image = []
    for name in nsu_model.SRAM_NAMES:
        for address in range(nsu_model.SRAM_WORDS):
            flag = int(address in written[name])
            image.append("%x%032x" % (flag, model.sram[name][address]))
    (directory / "ingress_image.hex").write_text("\n".join(image) + "\n")


if __name__ == "__main__":
    main(sys.argv[1:])
