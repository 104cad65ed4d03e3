#!/usr/bin/env python3
# =============================================================================
# reduce_vectors.py
# Beat streams and segment records for the reduction unit
# =============================================================================
"""Usage: reduce_vectors.py CASE SEED STIMULUS EXPECTED

CASE is layernorm, softmax, mixed, special, zeros, malformed, gaps or reset.
STIMULUS gets one line a cycle with the unit's inputs in hex: reset,
beat_valid, beat_row, beat_col, beat_data, beat_mode, beat_length and
beat_epsilon. EXPECTED gets one line a record: the cycle of its last beat
(decimal), then row, index, mode, length, epsilon, count, opens, closes,
stat0 and stat1 in hex. Records come from the segment rules and numerics of
the model.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import nsu_model
import nsu_numerics as nm

BF16_NEGATIVE_INFINITY = 0xFF80
BF16_INFINITY = 0x7F80


class SegmentRecorder(nsu_model.NsuModel):
    """Model whose completed segments are recorded instead of merged"""

    def __init__(self):
        super().__init__()
        self.records = []
        self.cycle = 0

    def complete_segment(self, segment):
        start = segment.start
        length = segment.row_length
        if start >= length:
            return
        valid_count = min(nsu_model.SEGMENT_COLUMNS, length - start)
        if segment.mode == nsu_model.MODE_LAYERNORM:
            _, stat0, stat1 = nm.layernorm_segment(segment.values, valid_count)
        else:
            stat0, stat1 = nm.softmax_segment(segment.values, valid_count)
        opens = int(start == 0)
        closes = int(start <= length - 1 < start + nsu_model.SEGMENT_COLUMNS)
        self.records.append((self.cycle, segment.row, segment.index, segment.mode, length,
                             segment.epsilon, valid_count, opens, closes, stat0, stat1))


# =============================================================================
# Element values
# =============================================================================

def special_value(rng):
    return rng.choice((0x0000, 0x8000, 0x0001, 0x807F, BF16_INFINITY, 0xFF80,
                       0x7FC0, 0xFFC1, 0x7F81, 0x7F7F, 0xFF7F, 0x0080, 0x8080))


def element(rng, style, center, spread, wide):
    if rng.randrange(100) < style["special"]:
        return special_value(rng)
    if wide and rng.randrange(3) == 0:
        # exponents far apart, so pair differences round
        field = rng.randint(*wide)
        return (rng.getrandbits(1) << 15) | (field << 7) | rng.getrandbits(7)
    return nm.random_bf16_value(rng, center, spread)


def segment_values(rng, style, mode):
    center = rng.choice((0.0, 1.0, -3.0, 100.0, 1.0e-3, 6.0e4))
    spread = rng.choice((1.0e-4, 0.01, 1.0, 30.0, 1000.0))
    wide = None
    if style["wide"]:
        wide = rng.choice((None, None, None, None, None, (96, 160), (96, 160), (1, 254)))
    if mode == nsu_model.MODE_SOFTMAX and rng.randrange(100) < style["masked"]:
        # fully masked scores, or a few -inf among them
        if rng.randrange(2):
            return [BF16_NEGATIVE_INFINITY] * 16
        return [BF16_NEGATIVE_INFINITY if rng.randrange(3) else element(rng, style, center, spread, wide)
                for _ in range(16)]
    return [element(rng, style, center, spread, wide) for _ in range(16)]


def beat_data(values, position):
    data = 0
    for j in range(4):
        data |= values[4 * position + j] << (16 * j)
    return data


# =============================================================================
# Stream
# =============================================================================

class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.model = SegmentRecorder()
        self.lines = []
        self.mode = nsu_model.MODE_LAYERNORM
        self.length = nsu_model.DEFAULT_ROW_LENGTH
        self.epsilon = nsu_model.DEFAULT_EPSILON

    def idle(self, cycles=1, reset=0):
        for _ in range(cycles):
            self.lines.append(f"{reset:x} 0 00 000 {0:016x} 0 {self.length:04x} {self.epsilon:08x}")
            if reset:
                self.model.reset()
                self.mode = nsu_model.MODE_LAYERNORM
                self.length = nsu_model.DEFAULT_ROW_LENGTH
                self.epsilon = nsu_model.DEFAULT_EPSILON

    def configure(self, mode=None, length=None, epsilon=None):
        # packets reach the unit only as the configuration in force
        if mode is not None:
            self.model.result_beat(nsu_model.KIND_MODE, 0, 0, mode)
            self.mode = mode
        if length is not None:
            self.model.result_beat(nsu_model.KIND_ROW_LENGTH, 0, 0, length)
            self.length = length
        if epsilon is not None:
            self.model.result_beat(nsu_model.KIND_EPSILON, 0, 0, epsilon)
            self.epsilon = epsilon

    def beat(self, row, col, data):
        self.model.cycle = len(self.lines)
        self.model.result_beat(nsu_model.KIND_DATA, row, col, data)
        self.lines.append(f"0 1 {row:02x} {col:03x} {data:016x} {self.mode:x} "
                          f"{self.length:04x} {self.epsilon:08x}")

    def segment(self, row, index, values, gap=0):
        for position in range(4):
            self.beat(row, 16 * index + 4 * position + self.rng.randrange(4) * (gap < 0),
                      beat_data(values, position))
            if gap > 0:
                self.idle(self.rng.randrange(gap + 1))


def random_length(rng):
    choice = rng.randrange(10)
    if choice < 4:
        return rng.randint(1, 64)
    if choice < 6:
        return 16 * rng.randint(1, 8) + rng.choice((-1, 0, 1))
    return rng.randint(1, 4096)


def run_rows(stream, rows, modes, style, gap=0):
    rng = stream.rng
    for _ in range(rows):
        mode = rng.choice(modes)
        length = random_length(rng)
        stream.configure(mode=mode, length=length, epsilon=nm.float_to_fp32(10.0 ** rng.uniform(-7, -3)))
        row = rng.randrange(128)

        # the first segments of the row, then one beyond its end at times
        segments = (length + 15) // 16
        picks = list(range(min(segments, 3)))
        if segments > 3:
            picks.append(segments - 1)
        if rng.randrange(5) == 0:
            picks.append(segments + rng.randint(0, 3))
        for index in picks:
            if index > 255:
                continue
            stream.segment(row, index, segment_values(rng, style, mode), gap)
            if gap and rng.randrange(4) == 0:
                stream.idle(rng.randint(1, 50))


def malformed(stream, count):
    rng = stream.rng
    style = {"special": 5, "wide": True, "masked": 10}
    for _ in range(count):
        mode = rng.randrange(2)
        stream.configure(mode=mode, length=random_length(rng))
        row = rng.randrange(128)
        index = rng.randrange(4)
        values = segment_values(rng, style, mode)
        choice = rng.randrange(8)
        if choice == 0:
            # a beat missing in the middle
            skip = rng.randint(1, 3)
            for position in range(4):
                if position != skip:
                    stream.beat(row, 16 * index + 4 * position, beat_data(values, position))
        elif choice == 1:
            # another row breaks in
            for position in range(4):
                stream.beat(row, 16 * index + 4 * position, beat_data(values, position))
                if position == 1:
                    stream.beat(row ^ 1, 16 * index + 8, beat_data(values, 2))
        elif choice == 2:
            # another segment index breaks in
            for position in range(4):
                if position == 2:
                    stream.beat(row, 16 * (index + 1) + 8, beat_data(values, 2))
                stream.beat(row, 16 * index + 4 * position, beat_data(values, position))
        elif choice == 3:
            # a new start abandons the segment
            stream.beat(row, 16 * index, beat_data(values, 0))
            stream.beat(row, 16 * index + 4, beat_data(values, 1))
            stream.segment(row, index, values)
        elif choice == 4:
            # continuation beats with no start
            for position in range(1, 4):
                stream.beat(row, 16 * index + 4 * position, beat_data(values, position))
        elif choice == 5:
            # a repeated beat
            for position in (0, 1, 1, 2, 3):
                stream.beat(row, 16 * index + 4 * position, beat_data(values, position))
        elif choice == 6:
            # column bits 1:0 set, which the unit ignores
            stream.segment(row, index, values, gap=-1)
        else:
            stream.segment(row, index, values)


def main(arguments):
    if len(arguments) != 4:
        sys.stderr.write(__doc__)
        return 2
    case, seed, stimulus, expected = arguments
    rng = random.Random(int(seed, 0))
    stream = Stream(rng)
    plain = {"special": 2, "wide": True, "masked": 15}
    stream.idle(3, reset=1)
    stream.idle(2)

    if case == "layernorm":
        run_rows(stream, 300, (nsu_model.MODE_LAYERNORM,), plain)
    elif case == "softmax":
        run_rows(stream, 300, (nsu_model.MODE_SOFTMAX,), plain)
    elif case == "mixed":
        run_rows(stream, 300, (nsu_model.MODE_LAYERNORM, nsu_model.MODE_SOFTMAX), plain)
    elif case == "special":
        run_rows(stream, 200, (nsu_model.MODE_LAYERNORM, nsu_model.MODE_SOFTMAX),
                 {"special": 30, "wide": True, "masked": 30})
    elif case == "zeros":
        # signed zeros and short rows, where pass-through must keep -0
        zeros = {"special": 0, "wide": False, "masked": 5}
        for _ in range(400):
            mode = rng.randrange(2)
            stream.configure(mode=mode, length=rng.choice((1, 2, 3, 5, 9, 17, rng.randint(1, 48))))
            values = [rng.choice((0x8000, 0x8000, 0x0000, 0x807F, 0x0001, 0xBF80, 0x3F80))
                      for _ in range(16)]
            stream.segment(rng.randrange(128), rng.randrange(3), values)
    elif case == "malformed":
        malformed(stream, 400)
    elif case == "gaps":
        run_rows(stream, 150, (nsu_model.MODE_LAYERNORM, nsu_model.MODE_SOFTMAX), plain, gap=3)
    elif case == "reset":
        # beats before any start, resets in mid traffic, beats right after
        for _ in range(20):
            if rng.randrange(2):
                stream.beat(rng.randrange(128), 4 * rng.randint(1, 3), rng.getrandbits(64))
            run_rows(stream, rng.randint(1, 12), (0, 1), plain, gap=rng.choice((0, 0, 2)))
            stream.idle(rng.randint(1, 20), reset=1)
    else:
        sys.stderr.write(f"unknown case {case}\n")
        return 2

    stream.idle(60)
    pathlib.Path(stimulus).write_text("\n".join(stream.lines) + "\n")
    lines = []
    for record in stream.model.records:
        cycle, row, index, mode, length, epsilon, count, opens, closes, stat0, stat1 = record
        lines.append(f"{cycle} {row:02x} {index:02x} {mode:x} {length:04x} {epsilon:08x} "
                     f"{count:02x} {opens:x} {closes:x} {stat0:08x} {stat1:08x}")
    pathlib.Path(expected).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
