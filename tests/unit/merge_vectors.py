#!/usr/bin/env python3
# =============================================================================
# merge_vectors.py
# Segment records and expected writes for the merge bench
# =============================================================================
"""Usage: merge_vectors.py SEED STIMULUS EXPECTED

STIMULUS holds one line per event, in order:

    S gap row index mode length epsilon count opens closes stat0 stat1 timed
    R gap cycles
    E name

S sends a segment record gap cycles after the previous event (at least 4
after the previous segment), R holds reset for some cycles, E names the
section that follows. timed is 1 for segments of hold-free traffic, whose
completion time the bench bounds. Numbers are hexadecimal.

EXPECTED lists the writes in order: W row data for the running record, F row
data timed for the finalized record, and X where a reset cancels whatever of
the earlier writes has not yet happened.
"""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import nsu_numerics as nm

ROWS = 128
EPSILON = 0x3727C5AC
NEGATIVE_INFINITY = nm.FP32_NEG_INF


class Stream:
    """Record-level reference of merge and finalize, and the event list"""

    def __init__(self, rng):
        self.rng = rng
        self.events = []
        self.expected = []
        self.open = [False] * ROWS
        self.running = [None] * ROWS
        self.pause = 0

    def section(self, name, pause=0):
        """Start a section, the first segment after pause idle cycles"""
        self.events.append(f"E {name}")
        self.pause = pause

    def reset(self, gap, cycles):
        self.events.append(f"R {gap:x} {cycles:x}")
        self.expected.append("X")
        self.open = [False] * ROWS

    def segment(self, gap, row, index, mode, length, epsilon, count, opens, closes, stat0, stat1, timed=0):
        gap += self.pause
        self.pause = 0
        self.events.append(" ".join([
            "S", f"{gap:x}", f"{row:x}", f"{index:x}", f"{mode:x}", f"{length:x}", f"{epsilon:08x}",
            f"{count:x}", f"{int(opens):x}", f"{int(closes):x}", f"{stat0:08x}", f"{stat1:08x}", f"{timed:x}"]))

        # dropped when the row is not open
        if not opens and not self.open[row]:
            return
        if opens:
            record = (stat0, stat1)
        elif mode:
            record = nm.softmax_merge(self.running[row], (stat0, stat1))
        else:
            record = nm.layernorm_merge(self.running[row], (count, stat0, stat1), 16 * index)
        self.running[row] = record
        self.expected.append(f"W {row:x} {record[1]:08x}{record[0]:08x}")
        if opens:
            self.open[row] = True
        if closes:
            self.open[row] = False
            if mode:
                center, scale = nm.softmax_finalize(*record)
            else:
                center, scale = nm.layernorm_finalize(record[0], record[1], length, epsilon)
            data = (mode << 63) | ((scale & 0x7FFFFFFF) << 32) | center
            self.expected.append(f"F {row:x} {data:016x} {timed:x}")

    # -------------------------------------------------------------------------
    # Segment contents
    # -------------------------------------------------------------------------

    def values(self, scale):
        return [nm.random_bf16_value(self.rng, 0.0, scale) for _ in range(16)]

    def statistics(self, mode, count, special):
        """Partial record of a segment with count valid elements"""
        rng = self.rng
        if special and rng.randrange(6) == 0:
            return nm.random_special(rng, 23), nm.random_operand(rng, 23)
        values = self.values(rng.choice((0.01, 1.0, 8.0, 300.0)))
        if mode:
            if special and rng.randrange(5) == 0:
                return NEGATIVE_INFINITY, 0
            return nm.softmax_segment(values, count)
        _, mean, m2 = nm.layernorm_segment(values, count)
        return mean, m2

    def row_segments(self, length):
        """(index, count, opens, closes) of every segment of a row"""
        result = []
        for index in range((length + 15) // 16):
            start = 16 * index
            count = min(16, length - start)
            result.append((index, count, start == 0, start + 16 >= length))
        return result

    # -------------------------------------------------------------------------
    # Traffic
    # -------------------------------------------------------------------------

    def tiles(self, rows, mode, length, epsilon, gap=4, special=False, timed=0, gaps=None):
        """A layer of rows sent as tiles, one segment of each row in turn"""
        plan = self.row_segments(length)
        for index, count, opens, closes in plan:
            for row in rows:
                stat0, stat1 = self.statistics(mode, count, special)
                step = gap if gaps is None else self.rng.choice(gaps)
                self.segment(step, row, index, mode, length, epsilon, count, opens, closes, stat0, stat1, timed)

    def single_row(self, row, mode, length, epsilon, special=False):
        """Every segment of one row back to back"""
        self.tiles([row], mode, length, epsilon, 4, special)


def build(seed):
    rng = random.Random(seed)
    stream = Stream(rng)

    # layer norm tiles, several lengths, timed
    stream.section("layer_tiles")
    for length in (64, 17, 16, 15, 1, 100):
        stream.tiles(list(range(16)), 0, length, EPSILON, timed=1)
    stream.tiles(list(range(16, 32)), 0, 4096, 0x3C23D70A, timed=1)

    # softmax tiles with masked and special segments, timed
    stream.section("softmax_tiles", 100)
    for length in (48, 16, 5, 33):
        stream.tiles(list(range(32, 48)), 1, length, EPSILON, special=True, timed=1)
    stream.tiles(list(range(40, 56)), 1, 4096, EPSILON, timed=1)

    # fully masked rows and special layer-norm records
    stream.section("masked_and_special")
    for row in range(56, 60):
        for index, count, opens, closes in stream.row_segments(40):
            stream.segment(6, row, index, 1, 40, EPSILON, count, opens, closes, NEGATIVE_INFINITY, 0)
    stream.pause = 100
    stream.tiles(list(range(60, 76)), 0, 80, EPSILON, special=True, timed=1)

    # mode, length and epsilon changing from one layer to the next
    stream.section("layer_changes", 100)
    for layer in range(6):
        mode = layer % 2
        length = rng.choice((16, 32, 48, 200))
        epsilon = rng.choice((EPSILON, 0x3A83126F, 0x00000000, 0x7F800000))
        stream.tiles(list(range(76, 92)), mode, length, epsilon, timed=1)

    # irregular spacing, so issue waits for its phase
    stream.section("irregular_gaps", 100)
    stream.tiles(list(range(92, 100)), 0, 96, EPSILON, gaps=(4, 5, 6, 7, 9, 13), timed=1)
    stream.tiles(list(range(92, 100)), 1, 96, EPSILON, gaps=(4, 5, 6, 7, 9, 13), timed=1)

    # one row back to back, which holds the merge and then pass 1
    stream.section("same_row")
    stream.single_row(100, 0, 4096, EPSILON)
    stream.single_row(101, 1, 1024, EPSILON)
    stream.tiles([102, 103], 0, 512, EPSILON)
    stream.tiles([104, 105, 106], 1, 512, EPSILON)

    # short rows reopened while the row is still in the pipeline
    stream.section("reopen")
    for _ in range(40):
        row = rng.choice((107, 108))
        mode = rng.getrandbits(1)
        length = rng.randint(1, 16)
        stat0, stat1 = stream.statistics(mode, length, False)
        stream.segment(4, row, 0, mode, length, EPSILON, length, True, True, stat0, stat1)
    stream.tiles([107], 0, 48, EPSILON)
    stream.tiles([107], 1, 48, EPSILON)

    # segments of rows that were never opened or are closed
    stream.section("drops")
    for row in (109, 110, 111):
        stream.segment(4, row, 3, 0, 4096, EPSILON, 16, False, False, 0x3F800000, 0x40000000)
    stream.tiles([112], 0, 32, EPSILON)
    stream.segment(4, 112, 1, 0, 32, EPSILON, 16, False, True, 0x3F800000, 0x40000000)
    stream.segment(4, 112, 2, 0, 32, EPSILON, 16, False, True, 0x3F800000, 0x40000000)

    # reset with records in flight, then a segment in the first cycle after
    stream.section("reset_in_traffic")
    stream.tiles(list(range(16)), 0, 4096, EPSILON)
    stream.tiles([20], 1, 2048, EPSILON)
    stream.reset(3, 16)
    stream.segment(1, 113, 0, 0, 16, EPSILON, 16, True, True, 0x3F800000, 0x40000000, 1)
    stream.tiles(list(range(16)), 0, 32, EPSILON, timed=1)

    # rows open before a reset are closed after it
    stream.section("reset_clears_open")
    stream.tiles([114, 115], 0, 4096, EPSILON)
    stream.reset(60, 20)
    for row in (114, 115):
        stream.segment(4, row, 7, 0, 4096, EPSILON, 16, False, False, 0x3F800000, 0x40000000)
    stream.tiles([114], 0, 32, EPSILON)

    # reset while both units are idle and their gates closed
    stream.section("reset_idle")
    stream.tiles([116], 1, 64, EPSILON)
    stream.segment(4, 117, 0, 0, 64, EPSILON, 16, True, False, 0x3F800000, 0x40000000)
    stream.reset(200, 16)
    stream.segment(8, 117, 1, 0, 64, EPSILON, 16, False, False, 0x3F800000, 0x40000000)
    stream.tiles([118, 119, 120, 121, 122], 1, 64, EPSILON, timed=1)

    return stream


def main(arguments):
    if len(arguments) != 3:
        sys.stderr.write(__doc__)
        return 2
    stream = build(int(arguments[0], 0))
    pathlib.Path(arguments[1]).write_text("\n".join(stream.events) + "\n")
    pathlib.Path(arguments[2]).write_text("\n".join(stream.expected) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
