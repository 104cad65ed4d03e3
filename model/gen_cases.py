#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Bench vectors of the statistics unit from the model
# =============================================================================
"""Usage: python3 model/gen_cases.py [--output DIRECTORY] [CASE ...]

Writes NAME_res.hex, NAME_spd.hex and NAME_rst.hex for each case (all cases
by default) into tests/cases/. The bench loads them with $readmemh.

Every file holds one entry a line. The top four bits of an entry are its
opcode: 1 a beat (or a reset), 2 a wait, 3 the end of the stream, 4 another
operand beat that the read just before it may return. A wait holds back the
next beat of its stream until an event has happened.

    wait            [49:48] source (0 result beat, 1 read beat, 2 reset)
                    [47:32] index of the beat or reset, [31:0] cycles
    result beat     [123:120] gap, [119] exact, [118] measured,
    (128 bits)      [114:112] kind, [110:104] row, [99:88] column, [63:0] data
    read beat       [411:408] gap, [407] exact, [406] measured, [405] zero
    (416 bits)      also accepted, [402:396] row, [395:384] column,
                    [383:128] data, [127:0] expected operand beat
    other operand   [127:0] operand beat of the word before a gamma or
    (416 bits)      beta beat that the read is timed against
    reset (64 bits) [31:0] cycles that rst_n is held low
    end of resets   [31:0] idle cycles after the drain

A beat is accepted no earlier than gap cycles after the previous beat of its
stream and no earlier than cycles after the event of each wait. A reset wait
lets its beat be presented while that reset is asserted, so it is accepted
when ready rises. Reset 0 is the power-up reset, 20 cycles from the start.

The schedule is first run here exactly as the bench runs it, with every ready
as the specification states it and no stall of res_ready. Then every read is
placed against each event that can change what it returns: the closing
segment of its row (section 3.5 of the specification), a gamma or beta beat
of its address, and each reset. A read that can see either outcome is an
error. The exception is a read timed against a gamma or beta beat. Its word
is stored four edges after that beat at the latest (section 5.1), so the
read may return the old word or the new one up to three edges after the
beat and must return the new one from then on. A gamma or beta beat marked
as a rewrite stores the word that its SRAM already holds, so it is no
event. Waits are added so that a stall of the result stream can delay but
never reorder these pairs, and the model is replayed in schedule order to
give each expected operand.

A free read is of a row that has no record anywhere in its case, so it
returns zeros on either side of a reset and is not ordered against resets.
Free reads keep pass 2 at full rate up to a reset that waits on the result
stream, however long that stream stalls.
"""

import argparse
import bisect
from fractions import Fraction
import math
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import nsu_numerics as nm
from nsu_model import NsuModel, SRAM_NAMES

# =============================================================================
# Constants
# =============================================================================

POWER_UP = 20
COMPLETION_BOUND = 96
HOLD_MARGIN_BOUND = 300
TABLE_BOUND = 32
TABLE_SETTLE = 4
STALL_LIMIT = 4000

KIND_DATA = 0
KIND_MODE = 1
KIND_LENGTH = 2
KIND_EPSILON = 3
KIND_GAMMA = 4
KIND_BETA = 5

OP_ENTRY = 1
OP_WAIT = 2
OP_END = 3
OP_OTHER = 4

RESULT = 0
READ = 1
RESET = 2

EPSILON_DEFAULT = 0x3727C5AC

BF16_NEG_INF = 0xFF80
BF16_POS_INF = 0x7F80
BF16_NAN = 0x7FC0

DEFAULT_OUTPUT = HERE.parent / "tests" / "cases"


class ScheduleError(Exception):
    pass


# =============================================================================
# Values
# =============================================================================

def bf16(value):
    return nm.fp32_to_bf16(nm.float_to_fp32(value))


def fp32(value):
    return nm.float_to_fp32(value)


def pack(values, width=16):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


# Columns at or beyond the row length are masked, so they carry values that
# would spoil the record if they were not.
JUNK_CYCLE = [BF16_NAN, BF16_POS_INF, BF16_NEG_INF, bf16(3.0e4), bf16(-7.5), 0x0001, 0x8000, bf16(1.0e-3)] * 512


def padded(values, length):
    """Values of a row padded with junk up to whole segments"""
    segments = max(1, math.ceil(length / 16))
    return list(values) + JUNK_CYCLE[: 16 * segments - len(values)]


def gaussian_row(rng, length, mean=0.0, deviation=1.0):
    return [bf16(rng.gauss(mean, deviation)) for _ in range(length)]


def table_values(rng, count, mean, deviation):
    return [bf16(rng.gauss(mean, deviation)) for _ in range(count)]


# =============================================================================
# Case builder
# =============================================================================

class Beat:
    def __init__(self, kind, row, col, data, gap, exact, measure, waits, rewrite=False):
        self.kind = kind
        self.row = row
        self.col = col
        self.data = data
        self.gap = gap
        self.exact = exact
        self.measure = measure
        self.waits = list(waits)
        self.rewrite = rewrite


class Read:
    def __init__(self, row, col, values, gap, exact, measure, waits, free=False, against=None):
        self.row = row
        self.col = col
        self.values = list(values)
        self.gap = gap
        self.exact = exact
        self.measure = measure
        self.waits = list(waits)
        self.free = free
        self.against = against
        self.maybe_zero = False
        self.expected = None
        self.other = None


class Reset:
    def __init__(self, length, waits):
        self.length = length
        self.waits = list(waits)


class Case:
    def __init__(self, name, seed, bound=HOLD_MARGIN_BOUND, idle=0):
        self.name = name
        self.rng = random.Random(seed)
        self.bound = bound
        self.idle = idle
        self.results = []
        self.reads = []
        self.resets = []

    # Result stream
    def beat(self, kind, row, col, data, gap=1, exact=False, measure=False, waits=(), rewrite=False):
        waits = list(waits)
        if gap > 15:
            if not self.results:
                raise ScheduleError("a long gap needs a previous beat")
            waits.append((RESULT, len(self.results) - 1, gap))
            gap = 1
        self.results.append(Beat(kind, row & 0x7F, col & 0xFFF, data, gap, exact, measure, waits, rewrite))
        return len(self.results) - 1

    def data(self, row, col, values, **options):
        return self.beat(KIND_DATA, row, col, pack(values), **options)

    def packet_row(self):
        return self.rng.randrange(128)

    def mode(self, softmax, **options):
        return self.beat(KIND_MODE, self.packet_row(), 0, int(softmax), **options)

    def length(self, value, **options):
        return self.beat(KIND_LENGTH, self.packet_row(), 0, value, **options)

    def epsilon(self, bits, **options):
        return self.beat(KIND_EPSILON, self.packet_row(), 0, bits, **options)

    def gamma(self, col, values, **options):
        return self.beat(KIND_GAMMA, self.packet_row(), col, pack(values), **options)

    def beta(self, col, values, **options):
        return self.beat(KIND_BETA, self.packet_row(), col, pack(values), **options)

    def segment(self, row, start, values, **options):
        """Four data beats of one segment; options apply to the first"""
        last = None
        for quarter in range(4):
            last = self.data(row, start + 4 * quarter, values[4 * quarter:4 * quarter + 4], **options)
            options = {key: value for key, value in options.items() if key == "measure"}
        return last

    def layer(self, rows, length, table, **options):
        """Rows in 16x16 tiles, segment by segment; returns each row's last beat"""
        last = {}
        segments = max(1, math.ceil(length / 16))
        for index in range(segments):
            for row in rows:
                last[row] = self.segment(row, 16 * index, table[row][16 * index:16 * index + 16], **options)
                options = {key: value for key, value in options.items() if key == "measure"}
        return last

    def load_tables(self, first, columns, gamma, beta, **options):
        """Gamma then beta beats for columns first to first + columns - 1"""
        last = None
        for col in range(first, first + columns, 4):
            last = self.gamma(col, gamma[col - first:col - first + 4], **options)
            options = {}
        for col in range(first, first + columns, 4):
            last = self.beta(col, beta[col - first:col - first + 4])
        return last

    # Read stream
    def read(self, row, col, values, gap=2, exact=False, measure=False, waits=(), free=False, against=None):
        waits = list(waits)
        if gap > 15:
            if not self.reads:
                raise ScheduleError("a long gap needs a previous read")
            waits.append((READ, len(self.reads) - 1, gap))
            gap = 2
        self.reads.append(Read(row & 0x7F, col & 0xFFF, values, gap, exact, measure, waits, free, against))
        return len(self.reads) - 1

    # Resets
    def reset(self, length=16, waits=()):
        self.resets.append(Reset(length, waits))
        return len(self.resets)


# =============================================================================
# Bench timing
# =============================================================================

class Timing:
    def __init__(self):
        self.result_accept = []
        self.read_accept = []
        self.reset_start = [0]
        self.reset_end = [POWER_UP]
        self.cycles = 0


def wait_met(wait, cycle, timing):
    source, index, cycles = wait
    next_edge = cycle + 1
    if source == RESULT:
        if index >= len(timing.result_accept):
            return False
        return next_edge >= timing.result_accept[index] + cycles
    if source == READ:
        if index >= len(timing.read_accept):
            return False
        return next_edge >= timing.read_accept[index] + cycles
    if index >= len(timing.reset_start) or next_edge <= timing.reset_start[index]:
        return False
    cycles = max(cycles, 1)
    if cycles == 1:
        return True
    if timing.reset_end[index] > cycle:
        return False
    return next_edge >= timing.reset_end[index] + cycles


def simulate(case, stall=None):
    """Acceptance edges as the bench produces them, with no res_ready stall
    unless a stall pattern (a function of the cycle) is given"""
    timing = Timing()
    results, reads, resets = case.results, case.reads, case.resets

    rst_n = 0
    rst_before = 1
    spd_fire_before = False
    result_pointer = result_wait = 0
    read_pointer = read_wait = 0
    reset_pointer = reset_wait = 0
    result_presenting = read_presenting = reset_active = False
    last_progress = 0
    cycle = -1

    while True:
        cycle += 1
        rst_sampled = rst_n
        res_ready = cycle >= 1 and rst_before and not (stall and stall(cycle))
        spd_ready = cycle >= 1 and rst_before and not spd_fire_before
        res_fire = result_presenting and res_ready
        spd_fire = read_presenting and spd_ready
        rst_next = rst_n
        if cycle == POWER_UP - 1:
            rst_next = 1

        # acceptances
        if res_fire:
            timing.result_accept.append(cycle)
            result_pointer += 1
            result_wait = 0
            result_presenting = False
            last_progress = cycle
        if spd_fire:
            timing.read_accept.append(cycle)
            read_pointer += 1
            read_wait = 0
            read_presenting = False
            last_progress = cycle

        # reset driver
        if reset_active:
            if cycle == timing.reset_end[-1] - 1:
                rst_next = 1
                reset_active = False
                reset_pointer += 1
                reset_wait = 0
        elif reset_pointer < len(resets) and cycle >= POWER_UP:
            entry = resets[reset_pointer]
            while reset_wait < len(entry.waits) and wait_met(entry.waits[reset_wait], cycle, timing):
                reset_wait += 1
            if reset_wait == len(entry.waits):
                rst_next = 0
                timing.reset_start.append(cycle + 1)
                timing.reset_end.append(cycle + 1 + entry.length)
                reset_active = True
                last_progress = cycle

        # result driver
        if not result_presenting and result_pointer < len(results):
            entry = results[result_pointer]
            while result_wait < len(entry.waits) and wait_met(entry.waits[result_wait], cycle, timing):
                result_wait += 1
            if result_wait == len(entry.waits):
                previous = timing.result_accept[-1] if timing.result_accept else 0
                if cycle + 1 >= previous + entry.gap:
                    result_presenting = True

        # read driver
        if not read_presenting and read_pointer < len(reads):
            entry = reads[read_pointer]
            while read_wait < len(entry.waits) and wait_met(entry.waits[read_wait], cycle, timing):
                read_wait += 1
            if read_wait == len(entry.waits):
                previous = timing.read_accept[-1] if timing.read_accept else 0
                if cycle + 1 >= previous + entry.gap:
                    read_presenting = True

        rst_n = rst_next
        rst_before = rst_sampled
        spd_fire_before = spd_fire

        if (result_pointer == len(results) and read_pointer == len(reads)
                and reset_pointer == len(resets) and not reset_active):
            timing.cycles = cycle
            return timing
        if cycle - last_progress > STALL_LIMIT:
            raise ScheduleError(
                f"{case.name}: schedule stuck at cycle {cycle}, result beat {result_pointer}, "
                f"read beat {read_pointer}, reset {reset_pointer + 1}")


# =============================================================================
# Hazards between reads and pass-1 events
# =============================================================================

class Events:
    def __init__(self):
        self.closes = {}
        self.tables = {}
        self.at_reset = set()


def pass1_events(case, timing):
    """Closing segments and gamma/beta beats, each with its beat and edge"""
    events = Events()
    starts = timing.reset_start[1:]
    reset_next = 0
    length = 4096
    segment = None

    for index, edge in enumerate(timing.result_accept):
        while reset_next < len(starts) and starts[reset_next] <= edge:
            length = 4096
            segment = None
            reset_next += 1
            if starts[reset_next - 1] == edge:
                events.at_reset.add(index)
        if index in events.at_reset:
            continue

        beat = case.results[index]
        if beat.kind == KIND_LENGTH:
            if 1 <= beat.data & 0x1FFF <= 4096:
                length = beat.data & 0x1FFF
        elif beat.kind in (KIND_GAMMA, KIND_BETA) and not beat.rewrite:
            events.tables.setdefault(beat.col >> 4, []).append((edge, index))
        elif beat.kind == KIND_DATA:
            quarter = (beat.col >> 2) & 3
            if quarter == 0:
                segment = [beat.row, beat.col >> 4, 1, length]
            elif segment and segment[0] == beat.row and segment[1] == beat.col >> 4 and segment[2] == quarter:
                segment[2] += 1
                if quarter == 3:
                    start = 16 * segment[1]
                    if start <= segment[3] - 1 < start + 16:
                        events.closes.setdefault(beat.row, []).append((edge, index))
                    segment = None
            else:
                segment = None
    return events


def reset_between(timing, earlier, later):
    return any(earlier < start < later for start in timing.reset_start[1:])


def order_waits(case, timing, events):
    """Waits that keep every hazard pair in its scheduled order"""
    result_waits = {}
    read_waits = {}
    reset_waits = {}
    starts = timing.reset_start[1:]

    def add(table, index, wait):
        table.setdefault(index, set()).add(wait)

    # reads against closes and table writes
    for read_index, edge in enumerate(timing.read_accept):
        read = case.reads[read_index]
        if read.free and events.closes.get(read.row):
            raise ScheduleError(f"{case.name}: free read {read_index} of row {read.row}, which has a record")
        if edge in starts:
            read.maybe_zero = True
        hazards = [(event, case.bound, True) for event in events.closes.get(read.row, [])]
        hazards += [(event, TABLE_BOUND, False) for event in events.tables.get(read.col >> 4, [])]
        latest = {}
        for (event_edge, beat), bound, cleared_by_reset in hazards:
            if beat == read.against:
                if event_edge >= edge:
                    raise ScheduleError(f"{case.name}: read {read_index} at {edge} is not after "
                                        f"result beat {beat}, which it is timed against")
                continue
            if event_edge >= edge:
                continue
            if cleared_by_reset and reset_between(timing, event_edge, edge):
                continue
            if edge - event_edge < bound:
                what = "closing segment" if cleared_by_reset else "gamma/beta beat"
                raise ScheduleError(
                    f"{case.name}: read {read_index} (row {read.row} col {read.col}) at {edge} is "
                    f"{edge - event_edge} cycles after the {what} ending with result beat {beat}")
            if beat > latest.get(bound, (-1, 0))[0]:
                latest[bound] = (beat, bound)
        for beat, bound in latest.values():
            add(read_waits, read_index, (RESULT, beat, bound))

    # closes and table writes wait for the reads scheduled before them
    pairs = []
    for row, closes in events.closes.items():
        for edge, beat in closes:
            pairs.append((edge, beat, lambda read, row=row: read.row == row))
    for address, writes in events.tables.items():
        for edge, beat in writes:
            pairs.append((edge, beat, lambda read, address=address: read.col >> 4 == address))
    for edge, beat, matches in pairs:
        earlier = [index for index, read_edge in enumerate(timing.read_accept)
                   if read_edge < edge and matches(case.reads[index])]
        if earlier:
            add(result_waits, beat, (READ, earlier[-1], 1))

    # resets against both streams
    for number, start in enumerate(starts, 1):
        before = [index for index, edge in enumerate(timing.result_accept) if edge < start]
        after = [index for index, edge in enumerate(timing.result_accept) if edge > start]
        at_start = [index for index, edge in enumerate(timing.result_accept) if edge == start]
        for index in at_start:
            beat = case.results[index]
            if not (beat.kind == KIND_DATA and (beat.col >> 2) & 3) and beat.kind not in (6, 7):
                raise ScheduleError(
                    f"{case.name}: result beat {index} at the first edge of reset {number} "
                    "is not a continuing data beat")
        if before:
            add(reset_waits, number - 1, (RESULT, before[-1], 1))
        if after:
            add(result_waits, after[0], (RESET, number, 1))
        ordered = [index for index, read in enumerate(case.reads) if not read.free]
        reads_before = [index for index in ordered if timing.read_accept[index] < start]
        reads_after = [index for index in ordered if timing.read_accept[index] > start]
        if reads_before:
            add(reset_waits, number - 1, (READ, reads_before[-1], 1))
        if reads_after:
            add(read_waits, reads_after[0], (RESET, number, 1))

    for entries, added in ((case.results, result_waits), (case.reads, read_waits), (case.resets, reset_waits)):
        add_waits(entries, added)


def add_waits(entries, added):
    """Adds the waits that no earlier entry of the stream already implies

    A stream's entries are accepted in order, so a wait for beat b plus c
    cycles also holds every later entry to any beat before b and any fewer
    cycles. Reset waits are kept as they are, because they also let a beat
    be presented during the reset.
    """
    strongest = {}
    for index, entry in enumerate(entries):
        wanted = sorted(added.get(index, set()) - set(entry.waits))
        for wait in wanted:
            source, beat, cycles = wait
            implied = source != RESET and any(
                known_beat >= beat and known_cycles >= cycles
                for known_cycles, known_beat in strongest.get(source, {}).items())
            if not implied:
                entry.waits.append(wait)
        for source, beat, cycles in entry.waits:
            if source != RESET:
                table = strongest.setdefault(source, {})
                table[cycles] = max(table.get(cycles, -1), beat)


# =============================================================================
# Model replay
# =============================================================================

def replay(case, timing, events, store=True):
    expected = []
    model = NsuModel()
    model.reset()
    order = []
    for index, edge in enumerate(timing.read_accept):
        order.append((edge, 0, index))
    for number, start in enumerate(timing.reset_start[1:], 1):
        order.append((start, 1, number))
    for index, edge in enumerate(timing.result_accept):
        order.append((edge, 2, index))
    order.sort()

    # The SRAMs start with unknown contents, so a valid row may be read only
    # where all four words of its address have been written.
    written = set()
    against = {read.against for read in case.reads if read.against is not None}
    before = {}
    for edge, kind, index in order:
        if kind == 0:
            read = case.reads[index]
            address = read.col >> 4
            if model.row_valid(read.row) and len(written & {(key, address) for key in range(4)}) < 4:
                raise ScheduleError(f"{case.name}: read {index} of row {read.row} at address {address} "
                                    "before its gamma and beta words were written")
            value = model.read_beat(read.row, read.col, pack(read.values))

            # operand with the old word, up to three edges after the beat
            other = None
            if read.against is not None:
                if read.against not in before:
                    raise ScheduleError(f"{case.name}: read {index} at {edge} is not after result beat "
                                        f"{read.against}, which it is timed against")
                if edge - timing.result_accept[read.against] < TABLE_SETTLE:
                    name, word_address, word = before[read.against]
                    stored = model.sram[name][word_address]
                    model.sram[name][word_address] = word
                    other = model.read_beat(read.row, read.col, pack(read.values))
                    model.sram[name][word_address] = stored
                    if other == value:
                        other = None
            expected.append((index, (value, other)))
            if store:
                read.expected = value
                read.other = other
        elif kind == 1:
            model.reset()
        elif index not in events.at_reset:
            beat = case.results[index]
            if beat.kind in (KIND_GAMMA, KIND_BETA):
                sram = 2 * (beat.kind - KIND_GAMMA) + ((beat.col >> 3) & 1)
                name, word_address = SRAM_NAMES[sram], beat.col >> 4
                word = model.sram[name][word_address]
                if index in against:
                    before[index] = (name, word_address, word)
                model.result_beat(beat.kind, beat.row, beat.col, beat.data)
                if beat.rewrite and ((sram, word_address) not in written or model.sram[name][word_address] != word):
                    raise ScheduleError(f"{case.name}: result beat {index} is marked as a rewrite "
                                        "but changes its word")
                written.add((sram, word_address))
            else:
                model.result_beat(beat.kind, beat.row, beat.col, beat.data)
    return dict(expected)


# =============================================================================
# Files
# =============================================================================

def wait_word(wait, opcode_shift):
    source, index, cycles = wait
    if index >= 1 << 16 or cycles >= 1 << 32:
        raise ScheduleError(f"wait {wait} does not fit its fields")
    return (OP_WAIT << opcode_shift) | (source << 48) | (index << 32) | cycles


def banner(name, what):
    rule = "// " + "=" * 77
    return [rule, f"// {name}", f"// {what}, generated by model/gen_cases.py", rule]


def write_case(case, directory, timing):
    lines = banner(f"{case.name}_res.hex", "Result stream of the bench")
    for beat in case.results:
        for wait in beat.waits:
            lines.append(f"{wait_word(wait, 124):032x}")
        if not 1 <= beat.gap <= 15:
            raise ScheduleError(f"{case.name}: result gap {beat.gap}")
        word = ((OP_ENTRY << 124) | (beat.gap << 120) | (int(beat.exact) << 119)
                | (int(beat.measure) << 118) | (beat.kind << 112) | (beat.row << 104)
                | (beat.col << 88) | (beat.data & ((1 << 64) - 1)))
        lines.append(f"{word:032x}")
    lines.append(f"{OP_END << 124:032x}")
    (directory / f"{case.name}_res.hex").write_text("\n".join(lines) + "\n")

    lines = banner(f"{case.name}_spd.hex", "Scratchpad reads and operands of the bench")
    for read in case.reads:
        for wait in read.waits:
            lines.append(f"{wait_word(wait, 412):0104x}")
        if not 1 <= read.gap <= 15:
            raise ScheduleError(f"{case.name}: read gap {read.gap}")
        word = ((OP_ENTRY << 412) | (read.gap << 408) | (int(read.exact) << 407)
                | (int(read.measure) << 406) | (int(read.maybe_zero) << 405) | (read.row << 396)
                | (read.col << 384) | (pack(read.values) << 128) | read.expected)
        lines.append(f"{word:0104x}")
        if read.other is not None:
            lines.append(f"{(OP_OTHER << 412) | read.other:0104x}")
    lines.append(f"{OP_END << 412:0104x}")
    (directory / f"{case.name}_spd.hex").write_text("\n".join(lines) + "\n")

    lines = banner(f"{case.name}_rst.hex", "Reset schedule of the bench")
    for reset in case.resets:
        for wait in reset.waits:
            if wait[0] == RESET:
                raise ScheduleError(f"{case.name}: a reset cannot wait for a reset")
            lines.append(f"{wait_word(wait, 60):016x}")
        lines.append(f"{(OP_ENTRY << 60) | reset.length:016x}")
    lines.append(f"{(OP_END << 60) | case.idle:016x}")
    (directory / f"{case.name}_rst.hex").write_text("\n".join(lines) + "\n")


def mark_first_after_reset(case, timing):
    """A beat waiting through a reset is accepted in its first cycle after it"""
    for end in timing.reset_end:
        for index, edge in enumerate(timing.result_accept):
            if edge == end + 1:
                case.results[index].exact = True
        for index, edge in enumerate(timing.read_accept):
            if edge == end + 1 and not case.reads[index].free:
                case.reads[index].exact = True


def check_stalls(case, patterns, seed):
    """Replays a built case under random res_ready stalls

    Each pattern lowers res_ready at random, in bursts. Every read must
    still be clear of each hazard window
    and return the operand that the case expects, or zero where the bench
    also takes zero.
    """
    rng = random.Random(seed)
    for pattern in range(patterns):
        rate = rng.choice((0.05, 0.2, 0.5))
        burst = rng.choice((1, 4, 20))
        stalled = set()
        cycle = 0
        while cycle < 200000:
            if rng.random() < rate / burst:
                stalled.update(range(cycle, cycle + burst))
                cycle += burst
            cycle += 1
        timing = simulate(case, stall=lambda cycle: cycle in stalled)
        events = pass1_events(case, timing)
        starts = timing.reset_start[1:]
        for read_index, edge in enumerate(timing.read_accept):
            read = case.reads[read_index]
            hazards = [(event, case.bound, True) for event in events.closes.get(read.row, [])]
            hazards += [(event, TABLE_BOUND, False) for event in events.tables.get(read.col >> 4, [])]
            for (event_edge, beat), bound, cleared_by_reset in hazards:
                if beat == read.against:
                    continue
                if event_edge >= edge or (cleared_by_reset and reset_between(timing, event_edge, edge)):
                    continue
                if edge - event_edge < bound:
                    raise ScheduleError(f"{case.name}: stall pattern {pattern} puts read {read_index} "
                                        f"{edge - event_edge} cycles after result beat {beat}")
        for index in events.at_reset:
            beat = case.results[index]
            if not (beat.kind == KIND_DATA and (beat.col >> 2) & 3) and beat.kind not in (6, 7):
                raise ScheduleError(f"{case.name}: stall pattern {pattern} puts result beat {index} on a reset")
        expected = replay(case, timing, events, store=False)
        for index, (value, other) in expected.items():
            read = case.reads[index]
            if other != read.other:
                raise ScheduleError(f"{case.name}: stall pattern {pattern} moves read {index} "
                                    "against the gamma or beta beat that it is timed against")
            if value != read.expected and not (read.maybe_zero and value == 0):
                raise ScheduleError(f"{case.name}: stall pattern {pattern} changes read {index} "
                                    f"(row {read.row} col {read.col}) at {timing.read_accept[index]}")
        for index, edge in enumerate(timing.read_accept):
            if edge in starts and not (case.reads[index].maybe_zero or case.reads[index].free):
                raise ScheduleError(f"{case.name}: stall pattern {pattern} puts read {index} on a reset")


def build(case, directory):
    for reset in case.resets:
        if reset.length < 16:
            raise ScheduleError(f"{case.name}: reset shorter than 16 cycles")
    for read in case.reads:
        if len(read.values) != 16:
            raise ScheduleError(f"{case.name}: read of {len(read.values)} values")
    timing = simulate(case)
    events = pass1_events(case, timing)
    order_waits(case, timing, events)
    check = simulate(case)
    if (check.result_accept != timing.result_accept or check.read_accept != timing.read_accept
            or check.reset_start != timing.reset_start):
        raise ScheduleError(f"{case.name}: ordering waits moved the schedule")
    mark_first_after_reset(case, timing)
    replay(case, timing, events)
    write_case(case, directory, timing)
    return timing


# =============================================================================
# Case helpers
# =============================================================================

FIRST = dict(waits=[(RESET, 0, 1)], exact=True)


def tables(case, first, columns, **options):
    gamma = table_values(case.rng, columns, 1.0, 0.5)
    beta = table_values(case.rng, columns, 0.0, 1.0)
    return case.load_tables(first, columns, gamma, beta, **options)


def random_rows(case, rows, length):
    values = {}
    for row in rows:
        mean = case.rng.choice((0.0, 0.0, 3.0, -40.0, 1000.0))
        deviation = case.rng.choice((0.01, 1.0, 1.0, 8.0, 250.0))
        values[row] = padded(gaussian_row(case.rng, length, mean, deviation), length)
    return values


def read_layer(case, rows, values, length, last, extra=0, **options):
    """Every beat of each row, each row after its own completion bound"""
    for row in rows:
        beats = list(range(max(1, math.ceil(length / 16)))) + ([extra] if extra else [])
        first = dict(options)
        first["waits"] = list(options.get("waits", [])) + [(RESULT, last[row], case.bound)]
        for beat in beats:
            case.read(row, 16 * beat, read_values(case, values[row], beat), **first)
            first = {}


def near_maximum(case, values, count=16):
    """Softmax read data close to the row maximum, so that operands are not all zero"""
    finite = [nm.fp32_to_float(nm.bf16_to_fp32(value)) for value in values
              if (value >> 7) & 0xFF not in (0, 0xFF)]
    top = max(finite) if finite else 0.0
    return [bf16(top - abs(case.rng.gauss(0.0, 2.0))) for _ in range(count)]


def read_values(case, values, beat):
    if 16 * beat + 16 <= len(values):
        data = values[16 * beat:16 * beat + 16]
        if len(set(data)) == 1:
            return around(data[0])
        return data
    return gaussian_row(case.rng, 16)


def around(value):
    """Sixteen values a few BF16 steps either side of a constant row's value

    Read back with its own value, a constant row shows only beta, so its
    scale (and with it epsilon) would go unchecked.
    """
    sign = value & 0x8000
    magnitude = value & 0x7FFF
    return [sign | min(max(magnitude + step, 0x0080), 0x7F7F) for step in range(-8, 8)]


# =============================================================================
# Cases
# =============================================================================

def case_lengths():
    case = Case("lengths", 101, bound=COMPLETION_BOUND)
    rng = case.rng

    # reads of rows with no record, the first one in the first cycle after reset
    case.read(5, 0, gaussian_row(rng, 16), **FIRST)
    case.read(6, 16, gaussian_row(rng, 16))
    tables(case, 0, 64, **FIRST)

    layers = [
        (0, 17, range(0, 16)), (0, 1, range(16, 32)), (0, 15, range(32, 48)), (0, 16, range(48, 64)),
        (1, 1, range(64, 80)), (1, 15, range(80, 96)), (1, 16, range(96, 112)), (1, 17, range(112, 128)),
        (1, 33, range(0, 16)),
    ]
    mode, length = 0, 4096
    built = []
    for softmax, row_length, rows in layers:
        if softmax != mode:
            case.mode(softmax)
            mode = softmax
        if row_length != length:
            case.length(row_length)
            length = row_length
        values = random_rows(case, rows, row_length)
        first_beat = len(case.results)
        last = case.layer(list(rows), row_length, values)
        built.append((list(rows), values, row_length, last, first_beat))

    # row 15 closes with the first layer's last beat and is read exactly at the bound
    rows, values, row_length, last, _ = built[0]
    case.read(15, 0, values[15][:16], exact=True, waits=[(RESULT, last[15], COMPLETION_BOUND)])
    case.read(15, 16, values[15][16:32])
    read_layer(case, rows[:15], values, row_length, last, extra=3)

    for rows, values, row_length, last, _ in built[1:8]:
        if rows[0] == 112:
            # old records of rows 0 to 15 while their next layer runs
            refresh = built[8]
            for row in range(16):
                waits = [(RESULT, refresh[4], 0)] if row == 0 else []
                case.read(row, 0, gaussian_row(rng, 16), waits=waits)
        read_layer(case, rows, values, row_length, last, extra=2)

    rows, values, row_length, last, _ = built[8]
    read_layer(case, rows, values, row_length, last, extra=3)
    return case


def case_long_rows():
    case = Case("long_rows", 102)
    rng = case.rng
    tables(case, 0, 4096, **FIRST)

    # two layer-norm and two softmax rows of the default length, mode packets between segments
    values = {row: padded(gaussian_row(rng, 4096, rng.choice((0.0, 5.0)), rng.choice((1.0, 30.0))), 4096)
              for row in range(4)}
    last = {}
    first_data = None
    for index in range(256):
        for row in range(4):
            case.mode(row & 1)
            last[row] = case.segment(row, 16 * index, values[row][16 * index:16 * index + 16])
            if first_data is None:
                first_data = last[row] - 3

    # rows with no record yet, then every beat of rows 0 and 1 and a part of rows 2 and 3
    for beat in range(64):
        waits = [(RESULT, first_data, 0)] if beat == 0 else []
        case.read(beat & 3, 16 * beat, values[beat & 3][16 * beat:16 * beat + 16], waits=waits)
    for row in range(4):
        beats = range(256) if row < 2 else range(row, 256, 8)
        first = True
        for beat in beats:
            data = values[row][16 * beat:16 * beat + 16]
            if row & 1 and beat & 1:
                data = near_maximum(case, values[row][:4096])
            case.read(row, 16 * beat, data, waits=[(RESULT, last[row], case.bound)] if first else [])
            first = False
    return case


def carry_arguments():
    """Negative exp32 arguments in (-4, -1] whose product D * K lies one or two
    below a multiple of 2^20"""
    inverse = pow(nm.LOG2E_Q20, -1, 1 << 20)
    arguments = []
    for low in ((1 << 20) - 2, (1 << 20) - 1):
        residue = low * inverse % (1 << 20)
        for binade in (0, 1):
            for whole in range(1 << binade, 2 << binade):
                scaled = (whole << 20) | residue
                for dropped in range(1 << (3 - binade)):
                    significand = (scaled << (3 - binade)) | dropped
                    arguments.append(nm.FP32_SIGN | ((127 + binade) << 23) | (significand & 0x7FFFFF))
    return arguments


def exp32_next(d):
    """exp32 of a negative argument in (-4, -1] taken with Y one higher"""
    binade = ((d >> 23) & 0xFF) - 127
    scaled = ((1 << 23) | (d & 0x7FFFFF)) >> (3 - binade)
    product = ((scaled * nm.LOG2E_Q20) >> 20) + 1
    whole, fraction = product >> 20, product & ((1 << 20) - 1)
    if fraction:
        whole, fraction = whole + 1, (1 << 20) - fraction
    index, remainder = fraction >> 14, fraction & ((1 << 14) - 1)
    base = nm.EXP2_TABLE[index]
    mantissa = base + (((nm.EXP2_TABLE[index + 1] - base) * remainder) >> 14)
    return ((127 - whole) << 23) | (mantissa & 0x7FFFFF)


def carry_layer_segment(rng):
    """Layer-norm segment whose FP32 mean lies a carry argument below a BF16
    value; returns the values, the record, the argument and that value

    Two leaves in different beats are swept, one near the other values and
    one tiny, so that the mean takes values a few FP32 steps apart.
    """
    distances = {}
    for argument in carry_arguments():
        kind, sign, significand, exponent = nm.decode(argument, nm.FP32_MANTISSA)
        distances[significand << (exponent + 30)] = argument

    def beat(values):
        leaves = [(1, nm.bf16_to_fp32(value), 0) for value in values]
        return nm.welford_combine(nm.welford_combine(leaves[0], leaves[1]),
                                  nm.welford_combine(leaves[2], leaves[3]))

    for _ in range(8):
        values = gaussian_row(rng, 16, 5.0, 0.5)
        first = nm.welford_combine(beat(values[0:4]), beat(values[4:8]))
        near = sorted(set(gaussian_row(rng, 64, 5.0, 0.5)))
        tiny = sorted({(rng.getrandbits(1) << 15) | (rng.randint(115, 120) << 7) | rng.getrandbits(7)
                       for _ in range(512)})
        third = {value: beat(values[8:11] + [value]) for value in near}
        fourth = {value: beat(values[12:15] + [value]) for value in tiny}
        for value_near, record_near in third.items():
            for value_tiny, record_tiny in fourth.items():
                count, mean, m2 = nm.welford_combine(first, nm.welford_combine(record_near, record_tiny))
                kind, sign, significand, exponent = nm.decode(mean, nm.FP32_MANTISSA)
                for distance, argument in distances.items():
                    total = (significand << (exponent + 30)) + distance
                    shift = total.bit_length() - 8
                    if total & ((1 << shift) - 1):
                        continue

                    # BF16 of total * 2^-30
                    maximum = ((shift + 104) << 7) | ((total >> shift) & 0x7F)
                    values[11], values[15] = value_near, value_tiny
                    if (nm.fp32_sub(mean, maximum << 16) == argument
                            and nm.layernorm_segment(values, 16) == (16, mean, m2)):
                        return values, (mean, m2), argument, maximum
    raise ScheduleError("no layer-norm mean lies a carry argument below a BF16 value")


def carry_softmax_segment(rng, running, argument, maximum):
    """Softmax segment with the given maximum whose merge with the running
    layer-norm record puts 1/sum just below a BF16 rounding midpoint

    Four elements are set in turn, each from a finer range below the
    maximum, so that exp32 with Y one higher (a smaller sum) would carry
    1/sum across the midpoint. Returns the values and both scales.
    """
    top = nm.fp32_to_float(nm.bf16_to_fp32(maximum))
    stages = [(1, 0.25, 6.0), (5, 3.0, 12.0), (9, 8.0, 20.0), (13, 14.0, 30.0)]

    def scales(values):
        segment = nm.softmax_segment(values, 16)
        merged = nm.softmax_merge(running, segment)
        if merged[0] != maximum << 16:
            raise ScheduleError("segment maximum is not the row maximum")
        carried = nm.fp32_add(nm.fp32_mul(running[1], exp32_next(argument)), segment[1])
        return nm.fp32_div(nm.FP32_ONE, merged[1]), nm.fp32_div(nm.FP32_ONE, carried)

    def below(position, value):
        values[position] = value
        return scales(values)[0] < middle

    for _ in range(20):
        values = [bf16(top - 2.0 - abs(rng.gauss(0.0, 3.0))) for _ in range(16)]
        values[7] = maximum
        for position, low, high in stages:
            values[position] = bf16(top - high)
        scale = scales(values)[0]
        middle = ((scale >> 16) << 16) | 0x8000
        if middle >= scale:
            middle -= 1 << 16

        # largest elements that keep 1/sum at or above the midpoint, the last
        # one the smallest that takes it below
        for stage, (position, low, high) in enumerate(stages):
            candidates = sorted({bf16(top - high + (high - low) * step / 4000) for step in range(4001)},
                                key=lambda value: nm.fp32_to_float(nm.bf16_to_fp32(value)))
            first = bisect.bisect_left(candidates, True, key=lambda value: below(position, value))
            if stage < len(stages) - 1:
                first -= 1
            values[position] = candidates[min(max(first, 0), len(candidates) - 1)]

        scale, carried = scales(values)
        if nm.fp32_to_bf16(scale) != nm.fp32_to_bf16(carried):
            return values, scale, carried
    raise ScheduleError("no softmax segment puts 1/sum beside a BF16 midpoint")


def case_config():
    case = Case("config", 103)
    rng = case.rng
    tables(case, 0, 64, **FIRST)
    layers = []

    # layer-norm layer, then mode and length packets with softmax data right behind
    case.length(32)
    values = random_rows(case, range(0, 16), 32)
    layers.append((range(0, 16), values, 32, case.layer(range(0, 16), 32, values)))
    case.mode(1)
    case.length(48)
    values = random_rows(case, range(16, 32), 48)
    layers.append((range(16, 32), values, 48, case.layer(range(16, 32), 48, values)))

    # mode, length and epsilon at once
    case.mode(0)
    case.length(20)
    case.epsilon(fp32(1.0e-3))
    values = random_rows(case, range(32, 48), 20)
    layers.append((range(32, 48), values, 20, case.layer(range(32, 48), 20, values)))

    # epsilon alone, seen through a constant row
    case.epsilon(fp32(0.25))
    values = random_rows(case, range(48, 52), 20)
    values[49] = padded([bf16(2.5)] * 20, 20)
    layers.append((range(48, 52), values, 20, case.layer(range(48, 52), 20, values)))

    # packets between two beats of a segment take effect from the next segment
    def split_segment(row, start, segment_values, packet):
        case.data(row, start, segment_values[0:4])
        case.data(row, start + 4, segment_values[4:8])
        packet()
        case.data(row, start + 8, segment_values[8:12])
        return case.data(row, start + 12, segment_values[12:16])

    case.length(16)
    values = random_rows(case, range(52, 58), 64)
    last = {}
    last[52] = split_segment(52, 0, values[52], lambda: case.length(64))
    last.update(case.layer([53, 54], 64, values))
    case.length(16)
    last[55] = split_segment(55, 0, values[55], lambda: case.mode(1))
    last[56] = case.segment(56, 0, values[56])
    case.mode(0)
    values[57] = padded([bf16(-1.25)] * 16, 16)
    last[57] = split_segment(57, 0, values[57], lambda: case.epsilon(fp32(4.0)))
    layers.append(([52, 55, 56, 57], values, 16, last))
    layers.append(([53, 54], values, 64, last))

    # reserved kinds, out-of-range lengths and unused payload bits are ignored
    case.beat(6, 3, 0, 0xFFFF)
    case.length(0)
    case.beat(7, 9, 0, 2)
    case.length(4097)
    case.length(0x1FFF)
    values = random_rows(case, range(60, 64), 16)
    last = {}
    last[60] = case.segment(60, 0, values[60])
    case.beat(KIND_LENGTH, 1, 0, (1 << 40) | 24)
    case.beat(KIND_MODE, 2, 0, 0xFFFFFFFE)
    case.beat(KIND_EPSILON, 3, 0, (0xDEADBEEF << 32) | fp32(1.0e-2))
    values[61] = padded(gaussian_row(rng, 24), 24)
    values[62] = padded([bf16(0.75)] * 24, 24)
    last.update(case.layer([61, 62], 24, values))
    values[63] = padded(gaussian_row(rng, 24), 24)
    case.data(63, 0, values[63][0:4])
    case.beat(6, 63, 4, 0)
    case.data(63, 4, values[63][4:8])
    case.beat(7, 63, 8, 0)
    case.data(63, 8, values[63][8:12])
    case.data(63, 12, values[63][12:16])
    last[63] = case.segment(63, 16, values[63][16:32])
    layers.append(([60], values, 16, last))
    layers.append(([61, 62, 63], values, 24, last))

    for rows, values, length, last in layers:
        read_layer(case, rows, values, length, last)

    # A row opened in layer norm and closed in softmax. The merge takes exp32
    # of the FP32 mean less the segment maximum, an argument whose product
    # D * K ends one or two below a carry into Y, which no two BF16 maxima
    # give. An error of two in the product then shows in the operands.
    row = 64
    layer_values, running, argument, maximum = carry_layer_segment(rng)
    softmax_values, scale, carried = carry_softmax_segment(rng, running, argument, maximum)
    case.length(32)
    case.segment(row, 0, layer_values)
    case.mode(1)
    last = case.segment(row, 16, softmax_values)

    # read data whose operands change with the BF16 scale
    top = nm.fp32_to_float(nm.bf16_to_fp32(maximum))
    revealing = []
    for _ in range(4000):
        x = bf16(top - rng.uniform(0.0, 6.0))
        if nm.lane_softmax(x, maximum << 16, scale) != nm.lane_softmax(x, maximum << 16, carried):
            revealing.append(x)
            if len(revealing) == 16:
                break
    else:
        raise ScheduleError(f"{case.name}: no read of row {row} shows its scale step")
    case.read(row, 0, revealing, waits=[(RESULT, last, case.bound)])
    case.read(row, 16, softmax_values)
    return case


def case_mixed_rows():
    case = Case("mixed_rows", 114)
    rng = case.rng
    tables(case, 0, 32, **FIRST)
    nan, inf, ninf = BF16_NAN, BF16_POS_INF, BF16_NEG_INF
    normal = lambda: gaussian_row(rng, 16, 0.0, 3.0)

    # Rows opened in softmax and closed in layer norm. The layer-norm merge
    # then reads the stored maximum as the mean and the stored sum as M2, so
    # every kind of softmax record reaches the finalize division: finite,
    # fully masked (-inf, +0), NaN, an infinite maximum and -0 elements.
    openings = {
        0: normal(),
        1: [ninf] * 16,
        2: [nan] + normal()[:15],
        3: [inf] + normal()[:15],
        4: [0x8000] * 16,
        5: [bf16(-100.0)] * 16,
        6: [ninf] * 15 + [bf16(-3.0e38)],
        7: gaussian_row(rng, 16, 50.0, 0.01),
    }
    closings = {
        0: normal(),
        1: normal(),
        2: normal(),
        3: normal(),
        4: [0x8000] * 16,
        5: [bf16(-100.0)] * 16,
        6: normal(),
        7: gaussian_row(rng, 16, -50.0, 0.01),
    }

    # Layer-norm rows of -0 and +0 elements, whose M2 is +0
    zeros = {8: [0x8000] * 16, 9: [0x0000] * 8 + [0x8000] * 8}

    case.length(32)
    case.mode(1)
    for row, values in openings.items():
        case.segment(row, 0, values)
    case.mode(0)
    for row, values in zeros.items():
        case.segment(row, 0, values)

    # Each epsilon closes a share of the rows: positive, negative, -0 and +0
    last = {}
    values = {}
    epsilons = (EPSILON_DEFAULT, fp32(-1.0), 0x80000000, 0x00000000)
    rows = list(openings) + list(zeros)
    for group, epsilon in enumerate(epsilons):
        case.epsilon(epsilon)
        for row in rows[group::len(epsilons)]:
            second = closings.get(row, zeros.get(row))
            last[row] = case.segment(row, 16, second)
            first = openings.get(row, zeros.get(row))
            values[row] = first + second

    read_layer(case, rows, values, 32, last)
    return case

def case_merge_hold():
    case = Case("merge_hold", 104, bound=800)
    rng = case.rng
    tables(case, 0, 128, **FIRST)

    # background rows for reads during the holds
    case.length(16)
    background = random_rows(case, range(0, 4), 16)
    background_last = case.layer(range(0, 4), 16, background)
    case.length(64)

    # one row's segments back to back, in both modes
    values = random_rows(case, range(5, 11), 128)
    last = {}
    first_hold = len(case.results)
    for row, softmax in ((5, 0), (6, 1)):
        case.mode(softmax)
        for start in range(0, 64, 16):
            last[row] = case.segment(row, start, values[row][start:start + 16])

    # two rows alternating, 8 cycles between segments of one row
    case.mode(0)
    case.length(128)
    for start in range(0, 128, 16):
        for row in (7, 8):
            last[row] = case.segment(row, start, values[row][start:start + 16])

    # a row opened twice in a row, then closed
    case.mode(1)
    case.length(48)
    case.segment(9, 0, gaussian_row(rng, 16))
    for start in range(0, 48, 16):
        last[9] = case.segment(9, start, values[9][start:start + 16])

    # a row closed and at once processed again
    case.mode(0)
    case.length(32)
    case.segment(10, 0, gaussian_row(rng, 16))
    case.segment(10, 16, gaussian_row(rng, 16))
    for start in (0, 16):
        last[10] = case.segment(10, start, values[10][start:start + 16])

    # reads at full rate while the holds happen
    for index in range(160):
        row = index & 3
        waits = [(RESULT, background_last[3], case.bound), (RESULT, first_hold, 0)] if index == 0 else []
        case.read(row, 16 * ((index >> 2) & 7), gaussian_row(rng, 16), waits=waits)

    read_layer(case, [5, 6], values, 64, last)
    read_layer(case, [7, 8], values, 128, last)
    read_layer(case, [9], values, 48, last)
    read_layer(case, [10], values, 32, last)
    return case


def case_gamma_beta():
    case = Case("gamma_beta", 105)
    rng = case.rng

    # pattern A, then layer-norm rows to read with
    tables(case, 0, 256, **FIRST)
    case.length(128)
    values = random_rows(case, range(0, 4), 128)
    last = case.layer(range(0, 4), 128, values)

    def word_reads(addresses, count, waits):
        for index in range(count):
            row = index & 3
            address = addresses[index % len(addresses)]
            case.read(row, 16 * address, read_values(case, values[row], address),
                      waits=waits if index == 0 else [])

    def after_reads():
        return [(READ, len(case.reads) - 1, 1)]

    def half(kind, col, **options):
        values4 = table_values(rng, 4, 0.0, 3.0)
        if kind == KIND_GAMMA:
            return case.gamma(col, values4, **options)
        return case.beta(col, values4, **options)

    # pattern B for addresses 4 to 7 at full rate against reads of addresses 0 to 3
    word_reads([0, 1, 2, 3], 8, [(RESULT, last[3], case.bound)])
    start = case.mode(0, waits=after_reads())
    gamma = table_values(rng, 64, -1.0, 2.0)
    beta = table_values(rng, 64, 0.5, 1.0)
    loaded = case.load_tables(64, 64, gamma, beta)
    word_reads([0, 1, 2, 3], 40, [(RESULT, start, 0)])
    word_reads([4, 5, 6, 7], 32, [(RESULT, loaded, TABLE_BOUND)])

    # halves in every order, each SRAM word of addresses 8 to 15 written
    start = case.mode(0, waits=after_reads())
    # interleaved gamma and beta halves
    for base in (128, 136):
        half(KIND_GAMMA, base)
        half(KIND_BETA, base)
        half(KIND_GAMMA, base + 4)
        half(KIND_BETA, base + 4)
    # a data beat and a whole segment between two halves
    half(KIND_GAMMA, 144)
    case.data(20, 0, gaussian_row(rng, 4))
    half(KIND_GAMMA, 148)
    half(KIND_BETA, 148)
    case.segment(21, 0, gaussian_row(rng, 16))
    half(KIND_BETA, 144)
    half(KIND_GAMMA, 152)
    half(KIND_GAMMA, 156)
    half(KIND_BETA, 152)
    half(KIND_BETA, 156)
    # lone upper halves, lone lower halves
    for col in (164, 172):
        half(KIND_GAMMA, col)
        half(KIND_BETA, col)
    for col in (176, 184):
        half(KIND_GAMMA, col)
        half(KIND_BETA, col)
    # another address between two halves loses the first half
    half(KIND_GAMMA, 192)
    half(KIND_BETA, 192)
    half(KIND_GAMMA, 208)
    half(KIND_BETA, 216)
    half(KIND_GAMMA, 196)
    half(KIND_BETA, 196)
    half(KIND_GAMMA, 200)
    half(KIND_BETA, 204)
    half(KIND_GAMMA, 212)
    half(KIND_BETA, 212)
    half(KIND_GAMMA, 220)
    half(KIND_BETA, 208)
    # upper half first
    for col in (228, 236):
        half(KIND_GAMMA, col)
        half(KIND_BETA, col)
        half(KIND_GAMMA, col - 4)
        half(KIND_BETA, col - 4)
    # the same half twice, the later one wins
    half(KIND_GAMMA, 240)
    half(KIND_GAMMA, 240)
    half(KIND_GAMMA, 244)
    half(KIND_GAMMA, 248)
    half(KIND_GAMMA, 252)
    half(KIND_BETA, 240)
    half(KIND_BETA, 248)
    loaded = half(KIND_BETA, 252)
    word_reads([0, 1, 2, 3], 48, [(RESULT, start, 0)])
    word_reads(list(range(8, 16)), 64, [(RESULT, loaded, TABLE_BOUND)])

    # a full load of length 20 with beta 16 to 19 last and data right behind
    start = case.length(20, waits=after_reads())
    gamma = table_values(rng, 20, 1.0, 0.25)
    beta = table_values(rng, 20, 0.0, 0.5)
    loaded = case.load_tables(0, 20, gamma, beta)
    more = random_rows(case, range(30, 34), 20)
    more_last = case.layer(range(30, 34), 20, more)
    word_reads([4, 5, 6, 7, 8, 9], 24, [(RESULT, start, 0)])
    word_reads([0, 1], 16, [(RESULT, loaded, TABLE_BOUND)])
    read_layer(case, range(30, 34), more, 20, more_last)

    # the stream ends on a lone lower half, which must still be stored
    start = case.mode(1, waits=after_reads())
    gamma = table_values(rng, 20, -0.5, 0.25)
    beta = table_values(rng, 20, 1.0, 0.5)
    loaded = case.load_tables(0, 20, gamma, beta, gap=40)
    word_reads([2, 3, 4, 5], 16, [(RESULT, start, 0)])
    word_reads([0, 1], 16, [(RESULT, loaded, TABLE_BOUND)])
    return case


def case_reset_traffic(first_offset, second_offset):
    case = Case("reset_traffic", 106)
    rng = case.rng
    tables(case, 0, 64, **FIRST)
    tables(case, 4080, 16)

    # valid rows in both modes
    case.length(32)
    layer_a = random_rows(case, range(0, 16), 32)
    last_a = case.layer(range(0, 16), 32, layer_a)
    case.mode(1)
    case.length(16)
    layer_b = random_rows(case, range(16, 32), 16)
    last_b = case.layer(range(16, 32), 16, layer_b)

    # a softmax layer in progress when the first reset comes
    case.length(48, waits=[(RESULT, last_b[31], case.bound)])
    case.epsilon(fp32(0.5))
    layer_c = random_rows(case, range(32, 48), 48)
    start_c = len(case.results)
    case.layer(range(32, 48), 48, layer_c)
    trigger = start_c + 128 + 4 * 4 + 1 + first_offset
    case.reset(16, waits=[(RESULT, trigger, 1)])

    # after reset the mode is layer norm, the length 4096 and epsilon its default
    defaults = padded(gaussian_row(rng, 16, 2.0, 3.0), 16)
    tail = padded(gaussian_row(rng, 16, -1.0, 0.5), 16)
    case.segment(50, 0, defaults)
    row_50 = case.segment(50, 4080, tail)

    # a layer-norm layer in progress when the second, longer reset comes
    case.mode(0, waits=[(RESULT, row_50, case.bound)])
    case.length(64)
    layer_d = random_rows(case, range(64, 80), 64)
    start_d = len(case.results)
    case.layer(range(64, 80), 64, layer_d)

    # recovery after the second reset
    case.length(16)
    layer_e = random_rows(case, range(80, 84), 16)
    last_e = case.layer(range(80, 84), 16, layer_e, waits=[(RESET, 2, 60)])

    # reads stream across the first reset
    for index in range(96):
        row = index % 32
        values = layer_a[row] if row < 16 else layer_b[row]
        waits = [(RESULT, last_b[31], case.bound), (RESULT, start_c, 0)] if index == 0 else []
        case.read(row, 16 * (index & 1), read_values(case, values, index & 1), waits=waits)

    # rows of the cancelled layer and the default-configuration row
    for row in range(32, 48):
        case.read(row, 16, read_values(case, layer_c[row], 1))
    case.read(50, 0, defaults[:16], waits=[(RESULT, row_50, case.bound)])
    case.read(50, 4080 & 0xFFF, tail[:16])

    # reads of row 50 stream across the second reset
    second = None
    for index in range(64):
        waits = [(RESULT, start_d, 0)] if index == 0 else []
        read = case.read(50, 0 if index & 1 else 4080, defaults[:16] if index & 1 else tail[:16], waits=waits)
        if index == 8 + second_offset:
            second = read
    case.reset(40, waits=[(READ, second, 1)])

    for row in range(64, 68):
        case.read(row, 0, read_values(case, layer_d[row], 0))
    read_layer(case, range(80, 84), layer_e, 16, last_e)
    return case


def choose_reset_traffic():
    """Offsets that put a read on the first reset's first edge, and a
    continuing data beat on the first edge of both resets"""
    for first in range(2):
        for second in range(4):
            case = case_reset_traffic(first, second)
            timing = simulate(case)
            starts = timing.reset_start[1:]
            if starts[0] not in timing.read_accept:
                continue
            ok = True
            for start in starts:
                for index, edge in enumerate(timing.result_accept):
                    beat = case.results[index]
                    if edge == start and not (beat.kind == KIND_DATA and (beat.col >> 2) & 3):
                        ok = False
            if ok and starts[1] in timing.result_accept:
                return case_reset_traffic(first, second)
    raise ScheduleError("reset_traffic: no alignment found")


def case_reset_idle():
    case = Case("reset_idle", 107)
    rng = case.rng
    tables(case, 0, 64, **FIRST)
    tables(case, 4080, 16)

    # traffic in both modes with changed configuration
    case.length(16)
    case.epsilon(fp32(2.0))
    layer_a = random_rows(case, range(0, 8), 16)
    last_a = case.layer(range(0, 8), 16, layer_a)
    case.mode(1)
    layer_b = random_rows(case, range(8, 16), 16)
    last_b = case.layer(range(8, 16), 16, layer_b)
    read_layer(case, range(0, 8), layer_a, 16, last_a)
    read_layer(case, range(8, 16), layer_b, 16, last_b)

    # lower halves before the reset; their upper halves come after it
    case.gamma(32, table_values(rng, 4, 1.0, 0.5))
    idle_result = case.beta(40, table_values(rng, 4, 0.0, 1.0))

    # long idle, then reset, then traffic in the first cycle after it
    case.reset(16, waits=[(RESULT, idle_result, 600), (READ, len(case.reads) - 1, 500)])
    constant = padded([bf16(-3.5)] * 16, 16)
    values = padded(gaussian_row(rng, 16, 1.0, 2.0), 16)
    case.gamma(36, table_values(rng, 4, 1.0, 0.5), waits=[(RESET, 1, 1)])
    halves = case.beta(44, table_values(rng, 4, 0.0, 1.0))
    case.segment(20, 0, constant)
    last_20 = case.segment(20, 4080, constant)
    case.segment(21, 0, values)
    last_21 = case.segment(21, 4080, values)
    for row in range(16):
        case.read(row, 0, read_values(case, layer_a[row] if row < 8 else layer_b[row], 0),
                  waits=[(RESET, 1, 1)] if row == 0 else [])
    case.read(20, 0, gaussian_row(rng, 16), waits=[(RESULT, last_20, case.bound)])
    case.read(20, 4080, gaussian_row(rng, 16))
    case.read(21, 0, values[:16], waits=[(RESULT, last_21, case.bound)])
    case.read(21, 32, gaussian_row(rng, 16, 1.0, 2.0), waits=[(RESULT, halves, TABLE_BOUND)])

    # a second idle reset, then reads and gamma/beta halves in its first cycles
    case.reset(20, waits=[(RESULT, last_21, 500), (READ, len(case.reads) - 1, 400)])
    case.read(21, 0, values[:16], waits=[(RESET, 2, 1)])
    case.read(20, 0, gaussian_row(rng, 16))
    loaded = None
    for col in (48, 52, 60, 56):
        case.gamma(col, table_values(rng, 4, 1.0, 0.5), waits=[(RESET, 2, 1)] if col == 48 else [])
        loaded = case.beta(col, table_values(rng, 4, 0.0, 1.0))
    case.length(16)
    layer_c = random_rows(case, range(0, 4), 16)
    last_c = case.layer(range(0, 4), 16, layer_c)
    read_layer(case, range(0, 4), layer_c, 16, last_c)
    for row in range(4):
        case.read(row, 48, gaussian_row(rng, 16), waits=[(RESULT, loaded, TABLE_BOUND)] if row == 0 else [])
    for row in range(4, 8):
        case.read(row, 0, read_values(case, layer_a[row], 0))
    return case


def case_reset_segment():
    case = Case("reset_segment", 108)
    rng = case.rng
    tables(case, 0, 64, **FIRST)
    checks = []

    # reset after each beat of a first segment; the rest of the segment follows it
    for beats in range(1, 5):
        row = 39 + beats
        case.length(32)
        values = padded(gaussian_row(rng, 32), 32)
        for quarter in range(beats):
            last = case.data(row, 4 * quarter, values[4 * quarter:4 * quarter + 4],
                             gap=1 if quarter else 40)
        number = case.reset(16, waits=[(RESULT, last, 1)])
        for quarter in range(beats, 4):
            case.data(row, 4 * quarter, values[4 * quarter:4 * quarter + 4],
                      waits=[(RESET, number, 1)] if quarter == beats else [])
        case.length(32, waits=[(RESET, number, 1)] if beats == 4 else [])
        last = case.segment(row, 16, values[16:32])
        checks.append((row, values, last))

    # a closing segment whose finalize is cut short by reset
    case.length(16)
    values = padded(gaussian_row(rng, 16), 16)
    last = case.segment(44, 0, values, gap=40)
    number = case.reset(16, waits=[(RESULT, last, 1)])
    checks.append((44, values, last))

    # a segment that is not first, of a row never opened
    case.length(32, waits=[(RESET, number, 1)])
    values = padded(gaussian_row(rng, 32), 32)
    last = case.segment(46, 16, values[16:32])
    checks.append((46, values, last))

    # a proper row of the same shape
    values = padded(gaussian_row(rng, 32), 32)
    case.segment(45, 0, values[:16])
    last = case.segment(45, 16, values[16:32])
    checks.append((45, values, last))

    for row, values, last in checks:
        case.read(row, 0, values[:16], waits=[(RESULT, last, case.bound)])
        case.read(row, 16, read_values(case, values, 1))
    for row in range(100, 104):
        case.read(row, 0, gaussian_row(rng, 16))
    return case


def case_reset_gamma_beta():
    case = Case("reset_gamma_beta", 113, bound=COMPLETION_BOUND)
    rng = case.rng
    gamma0, gamma1, beta0, beta1 = (KIND_GAMMA, 0), (KIND_GAMMA, 1), (KIND_BETA, 0), (KIND_BETA, 1)

    # Loads of one SRAM at a beat a cycle against full-rate reads fill its
    # write queue, and the beats behind them wait in the skid buffer. An
    # episode holds the reset's offset from the last load, the load groups
    # (SRAM, beats), a packet or data beat before the last group, and the SRAM
    # that gets a lone lower half in the first cycle after reset. That half
    # goes to the word that the SRAM kept before reset, and must be written
    # with a zero upper half, because reset clears the kept words.
    episodes = [
        (1, [(beta1, 2), (gamma0, 10), (beta0, 2)], None, beta1),
        (1, [(gamma1, 8), (beta1, 4), (gamma1, 2)], None, None),
        (2, [(beta0, 10), (gamma1, 2)], None, None),
        (1, [(beta1, 9), (gamma0, 2)], KIND_MODE, None),
        (3, [(gamma0, 10), (beta0, 1)], KIND_DATA, None),
        (1, [(gamma0, 2), (gamma1, 10), (beta0, 2)], None, gamma0),
        (4, [(beta0, 12)], None, None),
        (6, [(gamma0, 10), (beta1, 2)], None, None),
    ]
    addresses = 4 * len(episodes)
    tables(case, 0, 16 * addresses, **FIRST)

    def table_beat(sram, address, half, waits=()):
        kind, upper = sram
        col = 16 * address + 8 * upper + 4 * half
        values = table_values(rng, 4, 1.0, 0.5) if kind == KIND_GAMMA else table_values(rng, 4, 0.0, 1.0)
        return case.beat(kind, case.packet_row(), col, pack(values), waits=waits)

    after = []
    for number, (offset, groups, extra, lone) in enumerate(episodes):
        base = 4 * number

        # free reads from just before the loads to well after the reset
        start = case.mode(0, waits=after)
        free = len(case.reads)
        for index in range(48):
            case.read(127, 16 * (248 + index % 8), gaussian_row(rng, 16), free=True,
                      waits=[(RESULT, start, 0)] if index == 0 else [])

        # loads of the lone-half SRAM at address base, others over the next three
        waits = [(READ, free + 1, 0)]
        count = {}
        last = None
        for position, (sram, beats) in enumerate(groups):
            if position == len(groups) - 1 and extra == KIND_MODE:
                case.mode(1)
            elif position == len(groups) - 1 and extra == KIND_DATA:
                case.data(100 + number, 0, gaussian_row(rng, 4))
            for _ in range(beats):
                index = count.get(sram, 0)
                count[sram] = index + 1
                address = base if sram == lone else base + 1 + (index // 2) % 3
                last = table_beat(sram, address, index % 2, waits)
                waits = []
        reset = case.reset(16, waits=[(RESULT, last, offset)])

        if lone:
            table_beat(lone, base, 0, [(RESET, reset, 1)])
        case.length(16, waits=[] if lone else [(RESET, reset, 1)])

        # a new row, read at every address of the episode
        row = 10 + number
        values = padded(gaussian_row(rng, 16), 16)
        close = case.segment(row, 0, values)
        for address in range(base, base + 4):
            case.read(row, 16 * address, values[:16] if address == base else gaussian_row(rng, 16),
                      waits=[(RESULT, close, case.bound)] if address == base else [])
        after = [(READ, len(case.reads) - 1, 1)]

    # every address once more after the last reset
    case.length(16, waits=after)
    row = 30
    values = padded(gaussian_row(rng, 16), 16)
    close = case.segment(row, 0, values)
    for address in range(addresses):
        case.read(row, 16 * address, gaussian_row(rng, 16),
                  waits=[(RESULT, close, case.bound)] if address == 0 else [])
    return case


def case_gamma_beta_merge_hold():
    case = Case("gamma_beta_merge_hold", 115, bound=COMPLETION_BOUND)
    rng = case.rng
    one = bf16(1.0)

    # gamma 1 and beta 0 at address 2, then row 9 with mean 0 and scale about 1
    case.load_tables(32, 16, [one] * 16, [0] * 16, **FIRST)
    case.length(16)
    close = case.segment(9, 0, [bf16(-1.0), one] * 8)
    case.length(4096)

    # Segments of row 20 back to back, so that the merge holds each one and
    # the queue behind it fills. A lower gamma half of address 2 follows the
    # first beat of the next segment, then its upper half as it is stored.
    first = dict(waits=[(RESULT, close, COMPLETION_BOUND)])
    for start in range(0, 176, 16):
        case.segment(20, start, gaussian_row(rng, 16), **first)
        first = {}
    case.data(20, 176, gaussian_row(rng, 4))
    loaded = case.gamma(34, [bf16(2.0)] * 4)
    case.gamma(38, [one] * 4, rewrite=True)

    # reads of address 2 at full rate from two edges after the lower half,
    # so that one falls on the fourth edge
    for index in range(100):
        case.read(9, 32, [one] * 16, exact=True, against=loaded,
                  waits=[(RESULT, loaded, 2)] if index == 0 else [])
    return case


def boundary_distance(total):
    """FP32 ulps from the exact 1/total to the nearest BF16 rounding midpoint"""
    kind, sign, significand, exponent = nm.decode(total, nm.FP32_MANTISSA)
    if kind != nm.FINITE or sign:
        return None
    exact = Fraction(1, significand) / Fraction(2) ** exponent
    lead = exact.numerator.bit_length() - exact.denominator.bit_length()
    while Fraction(2) ** lead > exact:
        lead -= 1
    while Fraction(2) ** (lead + 1) <= exact:
        lead += 1
    steps = exact / Fraction(2) ** (lead - 7)
    return abs(steps - math.floor(steps) - Fraction(1, 2)) * 2 ** 16


def division_rows(rng, length, count, trials):
    """Softmax rows whose 1/sum lies closest to a BF16 rounding boundary"""
    found = []
    totals = set()
    for _ in range(trials):
        values = padded(gaussian_row(rng, length, 0.0, rng.choice((0.5, 2.0))), length)
        record = None
        for start in range(0, length, 16):
            segment = nm.softmax_segment(values[start:start + 16], min(16, length - start))
            record = segment if record is None else nm.softmax_merge(record, segment)
        distance = boundary_distance(record[1])
        if distance is not None and record[1] not in totals:
            totals.add(record[1])
            found.append((distance, values))
    found.sort(key=lambda item: item[0])
    return found[:count]


def case_numerics():
    case = Case("numerics", 109)
    rng = case.rng
    tables(case, 0, 32, **FIRST)
    case.load_tables(32, 16, [bf16(0.01)] * 16, [bf16(0.0)] * 16)
    case.load_tables(48, 16, [bf16(300.0)] * 16, [bf16(200.0)] * 16)
    case.load_tables(64, 16, [bf16(1.0)] * 16, [bf16(3.0e38), bf16(-3.0e38)] * 8)
    case.load_tables(80, 16, [bf16(1.5e-38), bf16(-1.5e-38)] * 8, [bf16(-1.3e-38), bf16(1.3e-38)] * 8)
    checks = []

    # layer-norm rows with special inputs
    case.length(16)
    nan, inf, ninf = BF16_NAN, BF16_POS_INF, BF16_NEG_INF
    rows = {
        0: [bf16(1.5)] * 16,
        1: gaussian_row(rng, 7) + [nan] + gaussian_row(rng, 8),
        2: gaussian_row(rng, 3) + [inf] + gaussian_row(rng, 12),
        3: [inf] + gaussian_row(rng, 14) + [ninf],
        4: [bf16(3.0e38), bf16(-3.0e38)] * 8,
        5: [0x0001, 0x8000, 0x807F, 0x0000, bf16(1.0e-38), bf16(-1.2e-38)] * 2 + [0x0080, 0x8080, 0x0100, 0x0000],
        6: gaussian_row(rng, 16),
        7: gaussian_row(rng, 16, 0.0, 4.0),
        8: [0x0000] * 8 + [0x8000] * 8,
        11: [bf16(1.0e38), bf16(-1.0e38)] * 8,
        12: [0x0081, 0x0082, 0x0080, 0x0083] * 4,
    }
    last = case.layer(list(rows), 16, rows)
    specials = [nan, inf, ninf, 0x0001, 0x8000, 0x0000, bf16(3.0e38), bf16(-1.0e-30)]
    for row in rows:
        reads = [(0, rows[row]), (2, rows[row]), (3, rows[row])]
        if len(set(rows[row])) == 1:
            reads.append((1, around(rows[row][0])))
        if row == 6:
            reads.append((1, specials + gaussian_row(rng, 8)))
            # sums past the largest BF16, and sums below the smallest normal
            reads.append((4, [bf16(3.0e38), bf16(-3.0e38), bf16(1.0e38), bf16(-2.0)] * 4))
            reads.append((5, gaussian_row(rng, 16)))
        checks.append((row, last[row], reads))

    # zero epsilon with zero variance gives an infinite scale, a negative one no scale
    for epsilon, rows in ((0, {9: [bf16(-2.0)] * 16, 10: gaussian_row(rng, 16)}),
                          (fp32(-1.0), {13: [bf16(0.5)] * 16, 14: gaussian_row(rng, 16, 0.0, 0.5)})):
        case.epsilon(epsilon)
        last = case.layer(list(rows), 16, rows)
        for row in rows:
            checks.append((row, last[row], [(0, rows[row]), (1, around(rows[row][0])), (2, gaussian_row(rng, 16))]))

    # softmax rows with masked segments, underflow and special inputs
    case.mode(1)
    case.length(32)
    normal = lambda: gaussian_row(rng, 16, 0.0, 3.0)
    rows = {
        16: [ninf] * 16 + normal(),
        17: normal() + [ninf] * 16,
        18: [ninf] * 32,
        19: [bf16(100.0)] + [bf16(-50.0)] * 7 + [bf16(10.0)] * 4 + [bf16(-80.0)] * 4 + normal(),
        20: normal() + [nan] + normal()[:15],
        21: normal()[:5] + [inf] + normal()[:10] + normal(),
        22: [bf16(0.25)] * 32,
        23: [ninf] * 5 + normal()[:11] + [ninf] * 16,
    }
    last = case.layer(list(rows), 32, rows)
    wide = [bf16(value) for value in (12.0, 6.0, 0.5, -0.5, -20.0, -90.0, -130.0, -1.0e30)] * 2
    for row in rows:
        reads = [(0, rows[row]), (1, rows[row][16:32]), (2, wide)]
        checks.append((row, last[row], reads))

    # a fully masked row of length 1
    case.length(1)
    rows = {24: [ninf] + normal()[:15]}
    last = case.layer([24], 1, rows)
    checks.append((24, last[24], [(0, rows[24]), (0, normal())]))

    # sums whose reciprocal lies next to a BF16 rounding boundary
    division = {}
    for length, count, trials in ((2, 6, 4000), (20, 4, 1500)):
        case.length(length)
        rows = {}
        for distance, values in division_rows(rng, length, count, trials):
            row = 30 + len(division)
            division[row] = distance
            rows[row] = values
        last = case.layer(list(rows), length, rows)
        for row in rows:
            checks.append((row, last[row], [(0, rows[row]), (1, rows[row][16:] + normal()[:32 - len(rows[row])])]))
    case.note = "division rows at " + ", ".join(f"{float(value):.2f}" for value in division.values()) + " ulps"

    for row, last, reads in checks:
        first = True
        for beat, values in reads:
            values = (list(values) + normal())[:16]
            case.read(row, 16 * beat, values, waits=[(RESULT, last, case.bound)] if first else [])
            first = False
    return case


def case_workload():
    case = Case("workload", 110, bound=COMPLETION_BOUND, idle=2000)
    rng = case.rng
    length = 256
    tables(case, 0, length, **FIRST)

    # a softmax block to warm up, then three layer-norm blocks of 16 rows in tiles
    case.mode(1)
    case.length(length)
    blocks = []
    for block in range(4):
        if block == 1:
            case.mode(0)
        rows = range(16 * block, 16 * block + 16)
        values = {row: padded(gaussian_row(rng, length, rng.gauss(0.0, 2.0), rng.choice((0.5, 1.0, 4.0))), length)
                  for row in rows}
        first = len(case.results)
        last = case.layer(rows, length, values, measure=block > 0)
        blocks.append((rows, values, last, first))

    # During each measured block, pass 2 reads every row of the block before
    # twice, from row 2 on. Row 2 of the last tile closes 53 cycles before the
    # next block starts, so every block's reads start 43 cycles into it and
    # the read stream has no gap at a block change.
    for block in range(1, 4):
        rows, values, last, _ = blocks[block - 1]
        start = blocks[block][3]
        order = list(rows)[2:] + list(rows)[:2]
        for repeat in range(2):
            for row in order:
                waits = [(RESULT, last[row], case.bound)] if repeat == 0 else []
                if repeat == 0 and row == order[0]:
                    waits.append((RESULT, start, case.bound - 53))
                for beat in range(length // 16):
                    data = values[row][16 * beat:16 * beat + 16]
                    if block == 1 and beat & 1:
                        data = near_maximum(case, values[row][:length])
                    case.read(row, 16 * beat, data, measure=True, waits=waits if beat == 0 else [])
    return case


def case_random():
    case = Case("random", 111)
    rng = case.rng
    tables(case, 0, 256, **FIRST)
    rows_free = list(range(128))
    rng.shuffle(rows_free)
    finished = []
    mode, length = 0, 4096

    for layer in range(10):
        softmax = rng.randrange(2)
        row_length = rng.choice((1, 2, 5, 16, 17, 31, 48, 64, 100, 127))
        count = rng.randint(3, 12)
        rows = [rows_free.pop() for _ in range(count)]
        if softmax != mode or rng.randrange(3) == 0:
            case.mode(softmax, gap=rng.choice((1, 1, 3)))
            mode = softmax
        if row_length != length or rng.randrange(3) == 0:
            case.length(row_length)
            length = row_length
        if rng.randrange(3) == 0:
            case.epsilon(fp32(rng.choice((1.0e-5, 1.0e-2, 0.5, 3.0))))
        values = random_rows(case, rows, row_length)

        # tiles with occasional gaps and ignored column bits
        last = {}
        for index in range(max(1, math.ceil(row_length / 16))):
            for row in rows:
                for quarter in range(4):
                    gap = 1 if rng.randrange(6) else rng.randint(2, 6)
                    col = 16 * index + 4 * quarter + (rng.randrange(4) if rng.randrange(4) == 0 else 0)
                    start = 16 * index + 4 * quarter
                    last[row] = case.data(row, col, values[row][start:start + 4], gap=gap)

        # gamma and beta reloads of the upper addresses, which no read uses yet
        if layer in (3, 6):
            for col in range(128 + 64 * (layer == 6), 192 + 64 * (layer == 6), 4):
                case.beat(rng.choice((KIND_GAMMA, KIND_BETA)), rng.randrange(128), col,
                          pack(table_values(rng, 4, 0.0, 2.0)))
        finished.append((rows, values, row_length, last))

    # reads of finished rows in random order and with random gaps
    for rows, values, row_length, last in finished:
        order = list(rows)
        rng.shuffle(order)
        for row in order:
            beats = list(range(max(1, math.ceil(row_length / 16))))
            beats.append(rng.randrange(8))
            first = True
            for beat in beats:
                gap = rng.choice((1, 2, 2, 2, 3, 5))
                col = 16 * beat
                case.read(row, col, read_values(case, values[row], beat), gap=gap,
                          waits=[(RESULT, last[row], case.bound)] if first else [])
                first = False

    # every finished row at the reloaded addresses
    final = len(case.results) - 1
    for index, (rows, values, row_length, last) in enumerate(finished):
        for address in range(8, 16):
            case.read(rows[0], 16 * address, gaussian_row(rng, 16),
                      waits=[(RESULT, final, TABLE_BOUND)] if index == address == 8 else [])
    return case


def midpoint_distance(value):
    """FP32 ulps from an FP32 value to the BF16 rounding midpoint of its binade"""
    rounded = nm.fp32_to_bf16(value & 0xFFFF0000)
    return value - ((rounded << 16) | 0x8000)


def tuned_epsilon(variance, above):
    """An epsilon that puts rsqrt(variance + epsilon) just beside a BF16 midpoint

    A small change of the statistics moves the BF16 scale, and with it the
    operands, only when the FP32 scale lies this close to a rounding midpoint.
    """
    target = max(nm.fp32_to_float(variance) * 1.5, 1.0e-30)
    scale = nm.fp32_to_bf16(nm.float_to_fp32(1.0 / math.sqrt(target)))
    middle = nm.fp32_to_float((scale << 16) | 0x8000)
    start = nm.float_to_fp32(1.0 / (middle * middle))
    best = None
    for step in range(-4096, 4096, 8):
        value = start + step
        distance = nm.rsqrt32(value) - ((scale << 16) | 0x8000)
        if distance == 0 or (distance > 0) != above:
            continue
        epsilon = nm.fp32_sub(value, variance)
        if epsilon >> 31 == 0 and nm.fp32_add(variance, epsilon) == value:
            if best is None or abs(distance) < abs(best[0]):
                best = (distance, epsilon)
    return best


def softmax_record(values, length):
    record = None
    for start in range(0, length, 16):
        segment = nm.softmax_segment(values[start:start + 16], min(16, length - start))
        record = segment if record is None else nm.softmax_merge(record, segment)
    return record


def tune_softmax_row(rng, values, length, above):
    """Sets the row's last two elements so that 1/sum lies just beside a BF16
    midpoint: the first near the maximum in coarse steps, the second far below
    it in fine ones, which only lower 1/sum"""
    last = length - 1
    start = 16 * (last // 16)
    prefix = softmax_record(values, start) if start else None
    top = max(nm.fp32_to_float(nm.bf16_to_fp32(value)) for value in values[:length])

    def distance(trial):
        segment = nm.softmax_segment(trial[start:start + 16], length - start)
        record = segment if prefix is None else nm.softmax_merge(prefix, segment)
        return midpoint_distance(nm.fp32_div(nm.FP32_ONE, record[1]))

    # the last element adds nothing until the fine step
    original = list(values)
    values[last] = bf16(top - 200.0)
    if last - 1 >= start:
        coarse = None
        for _ in range(200):
            trial = list(values)
            trial[last - 1] = bf16(top - rng.uniform(0.0, 4.0))
            found = distance(trial)
            if found > 0 and (coarse is None or found < coarse[0]):
                coarse = (found, trial)
        if coarse:
            values[:] = coarse[1]

    # every BF16 value in the fine range
    best = None
    for candidate in sorted({bf16(top - 1.0 - 29.0 * step / 4000) for step in range(4001)}):
        trial = list(values)
        trial[last] = candidate
        found = distance(trial)
        if found != 0 and (found > 0) == above and (best is None or abs(found) < abs(best[0])):
            best = (found, candidate)

    # a long row's sum can be too large to reach the wanted side
    if best is None:
        values[:] = original
        return None
    values[last] = best[1]
    return best[0]


def revealing_reads(case, row, record):
    """Read data that turns a one-step change of the BF16 statistics into
    changed operands; address 0 holds gamma 1 and beta 0"""
    mode, statistic, scale = record
    beats = []
    centre = nm.fp32_to_float(nm.bf16_to_fp32(nm.fp32_to_bf16(statistic)))
    if mode == 0:
        spread = 1.0 / nm.fp32_to_float(scale) if 0 < scale < nm.FP32_INF else 1.0
        for width in (4.0, 64.0):
            beats.append([bf16(centre + (index - 7.5) / width * spread) for index in range(16)])
        beats.append(around(nm.fp32_to_bf16(statistic)))

        # operands some binades from the mean, each lane at another distance
        base = centre if centre != 0.0 else spread
        for _ in range(2):
            offsets = list(range(-8, 8))
            case.rng.shuffle(offsets)
            beats.append([bf16(base * 2.0 ** offset * case.rng.choice((1.0, -1.0, 1.5))) for offset in offsets])
    else:
        beats.append([bf16(centre - 0.2 * index) for index in range(16)])
        beats.append([bf16(centre - 3.0 - 0.5 * index) for index in range(16)])
        beats.append(around(nm.fp32_to_bf16(statistic)))
    for index, values in enumerate(beats):
        case.read(row, 0, values, waits=[(RESULT, case.closing[row], case.bound)] if index == 0 else [])


def mixed_layer(case, rows):
    """Rows of different modes and lengths in tiles, with the packets that each
    segment needs ahead of it; rows maps a row to (mode, length, values, epsilon)"""
    mode, length, epsilon = case.state
    segments = max(math.ceil(rows[row][1] / 16) for row in rows)
    for index in range(segments):
        for row, (row_mode, row_length, values, row_epsilon) in rows.items():
            if 16 * index >= row_length:
                continue
            if row_mode != mode:
                mode = row_mode
                case.mode(mode)
            if row_length != length:
                length = row_length
                case.length(length)
            closing = 16 * index + 16 >= row_length
            if closing and row_epsilon is not None and row_epsilon != epsilon:
                epsilon = row_epsilon
                case.epsilon(epsilon)
            last = case.segment(row, 16 * index, values[16 * index:16 * index + 16])
            if closing:
                case.closing[row] = last
    case.state = (mode, length, epsilon)


def layernorm_variance(values, length):
    model = NsuModel()
    model.result_beat(KIND_LENGTH, 0, 0, length)
    for start in range(0, length, 16):
        for quarter in range(4):
            column = start + 4 * quarter
            model.result_beat(KIND_DATA, 0, column, pack(values[column:column + 4]))
    mean, m2 = model.running_record(0)
    return nm.fp32_div(m2, nm.int_to_fp32(length))


def tuned_rows(case, rows, lengths, mode, magnitudes):
    """Rows whose BF16 scale sits one step from a rounding midpoint, half of
    them above it and half below"""
    layer = {}
    for index, row in enumerate(rows):
        length = lengths[index % len(lengths)]
        mean, deviation = magnitudes[index % len(magnitudes)]
        values = padded(gaussian_row(case.rng, length, mean, deviation), length)
        above = index % 2 == 0
        if mode == 0:
            tuned = tuned_epsilon(layernorm_variance(values, length), above)
            layer[row] = (0, length, values, tuned[1] if tuned else EPSILON_DEFAULT)
        else:
            tune_softmax_row(case.rng, values, length, above)
            layer[row] = (1, length, values, None)
    return layer


def variance_edge(variance, after):
    """Epsilon that puts variance + epsilon on the last FP32 value before
    bf16(rsqrt32) steps to the next BF16 scale, or on the first value after
    the step, within the binade of the variance

    Variance and sum then differ by an exact epsilon, so a one-ulp error of
    the variance moves the sum by one ulp and, on the right side, moves the
    BF16 scale. Returns the epsilon and the scale across the step, or None.
    """
    field = variance >> 23
    if not 0 < field < 0xFE or variance >> 31:
        return None
    top = (field + 1) << 23
    base = nm.fp32_to_bf16(nm.rsqrt32(variance))
    if nm.fp32_to_bf16(nm.rsqrt32(top - 1)) == base:
        return None
    low, high = variance, top - 1
    while high - low > 1:
        middle = (low + high) // 2
        if nm.fp32_to_bf16(nm.rsqrt32(middle)) == base:
            low = middle
        else:
            high = middle
    value, across = (high, low) if after else (low, high)
    epsilon = nm.fp32_sub(value, variance)
    if epsilon >> 31 or nm.fp32_add(variance, epsilon) != value:
        return None
    return epsilon, nm.rsqrt32(across)


def edge_rows(case, rows, shapes):
    """Pairs of layer-norm rows, one on each side of a scale step, for each
    shape (length and value maker), as entries of mixed_layer"""
    layer = {}
    free = list(rows)
    for length, make in shapes:
        for _ in range(20):
            values = padded(make(), length)
            variance = layernorm_variance(values, length)
            edges = [variance_edge(variance, after) for after in (False, True)]
            if all(edges):
                break
        else:
            raise ScheduleError(f"{case.name}: no scale step for a row of length {length}")
        for epsilon, across in edges:
            row = free.pop(0)
            layer[row] = (0, length, values, epsilon)
            case.edges[row] = across
    return layer


def scale_reads(case, row, record, across):
    """Read data whose operands all change when the BF16 scale of the row
    takes its neighbour across the step; address 0 holds gamma 1 and beta 0"""
    mode, mean, scale = record
    gamma, beta = bf16(1.0), 0
    centre = nm.fp32_to_float(nm.bf16_to_fp32(nm.fp32_to_bf16(mean)))
    spread = 1.0 / nm.fp32_to_float(scale)
    found = []
    for _ in range(4000):
        x = bf16(centre + case.rng.uniform(-60.0, 60.0) * spread)
        if nm.lane_layernorm(x, mean, scale, gamma, beta) != nm.lane_layernorm(x, mean, across, gamma, beta):
            found.append(x)
            if len(found) == 16:
                break
    if not found:
        raise ScheduleError(f"{case.name}: no read of row {row} shows its scale step")
    values = (found * 16)[:16]
    case.read(row, 0, values, waits=[(RESULT, case.closing[row], case.bound)])


def case_sweep():
    case = Case("sweep", 112, bound=800)
    rng = case.rng
    case.closing = {}
    case.state = (0, 4096, EPSILON_DEFAULT)

    # gamma 1 and beta 0 at address 0, huge gamma at 1, wide values above
    gamma = [bf16(1.0)] * 16 + [0x7F00] * 16 + [bf16(1.0)] * 16
    beta = [0x0000] * 32 + [nm.random_operand(rng, nm.BF16_MANTISSA) for _ in range(16)]
    gamma += [nm.random_operand(rng, nm.BF16_MANTISSA) for _ in range(5 * 16)]
    beta += [nm.random_operand(rng, nm.BF16_MANTISSA) for _ in range(5 * 16)]
    gamma += table_values(rng, 128, 1.0, 0.5)
    beta += table_values(rng, 128, 0.0, 1.0)
    case.load_tables(0, 256, gamma, beta, **FIRST)

    # exact scales: zero rows give mean 0 and rstd 2^k for epsilon 2^-2k
    powers = {0: 0, 1: 4, 2: -4, 3: 20, 4: -20, 5: 63}
    lanes = {row: (0, 16, [0x0000] * 16, fp32(2.0 ** (-2 * power))) for row, power in powers.items()}
    lanes[6] = (1, 1, padded([0x0000], 1), None)
    lanes[7] = (1, 16, [BF16_NEG_INF] * 16, None)
    lanes[8] = (1, 2, padded([0x0000, 0x0000], 2), None)
    lanes[9] = (1, 16, [0x0000] * 16, None)
    for row, entry in lanes.items():
        mixed_layer(case, {row: entry})

    # statistics one step from a BF16 rounding midpoint, merged over several segments
    magnitudes = [(0.0, 1.0), (3.0, 0.5), (-1000.0, 30.0), (1.0e-3, 1.0e-4), (1.0e15, 1.0e14),
                  (1.0e-15, 3.0e-16), (0.0, 1.0e4)]
    layer = tuned_rows(case, range(16, 40), [17, 20, 32, 33, 48, 64, 100, 127], 0, magnitudes)
    layer.update(tuned_rows(case, range(40, 56), [17, 20, 33, 48, 64], 1,
                            [(0.0, 1.0), (0.0, 3.0), (5.0, 2.0), (-50.0, 8.0)]))

    # one far element after a segment, so that delta squared reaches the FP32
    # overflow threshold while the product with 16/17 stays finite
    for index, row in enumerate(range(56, 62)):
        apart = (1.2e19, 1.5e19, 1.7e19, 1.8e19, 2.0e19, 2.6e19)[index]
        values = padded(gaussian_row(rng, 16, 0.0, 1.0e17) + [bf16(apart)], 17)
        layer[row] = (0, 17, values, EPSILON_DEFAULT)

    # more merge weights, from lengths over the first sixteen segments
    layer.update(tuned_rows(case, range(62, 78), [rng.randint(17, 256) for _ in range(16)], 0,
                            [(0.0, 1.0), (10.0, 3.0), (-0.25, 0.01)]))
    mixed_layer(case, layer)

    # lengths over every bit of the length field
    lengths = {96: 129, 97: 257, 98: 513, 99: 777, 100: 1025, 101: 2049}
    long_layer = {}
    for index, (row, length) in enumerate(lengths.items()):
        values = padded(gaussian_row(rng, length, rng.gauss(0.0, 3.0), rng.choice((0.5, 2.0))), length)
        if index % 2 == 0:
            tuned = tuned_epsilon(layernorm_variance(values, length), index % 4 == 0)
            long_layer[row] = (0, length, values, tuned[1])
        else:
            tune_softmax_row(rng, values, length, index % 4 == 1)
            long_layer[row] = (1, length, values, None)
    mixed_layer(case, long_layer)

    # variance one FP32 step from a change of the BF16 scale: three elements
    # with the first two equal, segments of two halves far apart, and merges
    # whose weight and scale are not powers of two, each with a far last
    # element. The spread terms of the segment and merge trees then carry
    # most of M2.
    case.edges = {}
    def first_equal():
        first = bf16(rng.gauss(0.0, 4.0))
        return [first, first, bf16(rng.gauss(0.0, 4.0))]
    def halves():
        centre = rng.gauss(0.0, 4.0)
        apart = rng.choice((-1.0, 1.0)) * rng.uniform(2.0, 20.0)
        return gaussian_row(rng, 8, centre, 0.25) + gaussian_row(rng, 8, centre + apart, 0.25)
    def far_last(length):
        return lambda: gaussian_row(rng, length - 1, 0.0, 1.0) + [bf16(rng.choice((-1.0, 1.0)) * rng.uniform(8.0, 40.0))]
    shapes = [(3, first_equal)] * 8 + [(16, halves)] * 10
    shapes += [(length, far_last(length)) for length in (17, 26, 39, 52)]
    edges = edge_rows(case, list(range(10, 16)) + list(range(78, 96)) + list(range(102, 128)), shapes)
    mixed_layer(case, edges)

    # final records, for read data placed around them
    model = NsuModel()
    for beat in case.results:
        model.result_beat(beat.kind, beat.row, beat.col, beat.data)

    # every lane over wide operands, exact scales and huge gamma
    tiny = lambda: [(rng.getrandbits(1) << 15) | (rng.randint(0, 20) << 7) | rng.getrandbits(7)
                    for _ in range(16)]
    wide = lambda: [nm.random_operand(rng, nm.BF16_MANTISSA) for _ in range(16)]
    for row, power in powers.items():
        for address in range(8):
            case.read(row, 16 * address, wide(),
                      waits=[(RESULT, case.closing[row], case.bound)] if address == 0 else [])
        if power >= 20:
            for _ in range(3):
                case.read(row, 16, tiny())
    exponents = lambda: [nm.fp32_to_bf16(nm.random_exp_argument(rng)) for _ in range(16)]
    uniform = lambda: [bf16(rng.uniform(-20.0, 6.0)) for _ in range(16)]
    for row in (6, 8, 9):
        for index in range(12):
            case.read(row, 0, exponents() if index % 2 else uniform(),
                      waits=[(RESULT, case.closing[row], case.bound)] if index == 0 else [])
    edges = [bf16(value) for value in (87.34, 87.5, 87.75, 88.0, -88.05, -88.3, -88.5, -88.7)] * 2
    case.read(7, 0, edges, waits=[(RESULT, case.closing[7], case.bound)])
    case.read(7, 16, [bf16(rng.uniform(80.0, 89.0)) for _ in range(16)])
    case.read(7, 32, wide())

    for row in list(layer) + list(long_layer):
        revealing_reads(case, row, model.final_record(row))
    for row, across in case.edges.items():
        scale_reads(case, row, model.final_record(row), across)
    return case


# =============================================================================
# Main
# =============================================================================

CASES = {
    "lengths": case_lengths,
    "long_rows": case_long_rows,
    "config": case_config,
    "mixed_rows": case_mixed_rows,
    "merge_hold": case_merge_hold,
    "gamma_beta": case_gamma_beta,
    "reset_traffic": choose_reset_traffic,
    "reset_idle": case_reset_idle,
    "reset_segment": case_reset_segment,
    "reset_gamma_beta": case_reset_gamma_beta,
    "gamma_beta_merge_hold": case_gamma_beta_merge_hold,
    "numerics": case_numerics,
    "workload": case_workload,
    "random": case_random,
    "sweep": case_sweep,
}


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the bench vectors of the statistics unit")
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--stalls", type=int, default=0, metavar="COUNT",
                        help="also replay each case under COUNT random res_ready stall patterns")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args(arguments)
    options.output.mkdir(parents=True, exist_ok=True)

    status = 0
    for name in options.cases:
        if name not in CASES:
            print(f"unknown case {name}", file=sys.stderr)
            return 2
        try:
            case = CASES[name]()
            timing = build(case, options.output)
            if options.stalls:
                check_stalls(case, options.stalls, seed=len(name))
        except ScheduleError as error:
            print(f"error: {error}", file=sys.stderr)
            status = 1
            continue
        note = getattr(case, "note", "")
        print(f"{name:14s} {len(case.results):6d} result beats {len(case.reads):5d} reads "
              f"{len(case.resets):2d} resets {timing.cycles:7d} cycles {note}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
