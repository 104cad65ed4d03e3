# =============================================================================
# nsu_model.py
# Stream-level functional model of the NSU
# =============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import nsu_numerics as numerics

# =============================================================================
# Constants
# =============================================================================

ROWS = 128
COLUMNS = 4096
SEGMENT_COLUMNS = 16

KIND_DATA = 0
KIND_MODE = 1
KIND_ROW_LENGTH = 2
KIND_EPSILON = 3
KIND_GAMMA = 4
KIND_BETA = 5

MODE_LAYERNORM = 0
MODE_SOFTMAX = 1

DEFAULT_ROW_LENGTH = 4096
DEFAULT_EPSILON = 0x3727C5AC

SRAM_WORDS = 256
SRAM_NAMES = ("u_gamma0", "u_gamma1", "u_beta0", "u_beta1")


class Segment:
    """Data beats of one segment and the configuration captured at its start"""

    def __init__(self, row, index, mode, row_length, epsilon):
        self.row = row
        self.index = index
        self.mode = mode
        self.row_length = row_length
        self.epsilon = epsilon
        self.values = []

    @property
    def start(self):
        return SEGMENT_COLUMNS * self.index


class NsuModel:
    """Bit-exact model of the result stream, the records and pass 2

    The memories hold zeros when the model is built. Reset keeps them, as
    the macros do, so only the flags, configuration and kept words change.
    """

    def __init__(self):
        self.running = [(0, 0)] * ROWS
        self.final = [(0, 0, 0)] * ROWS
        self.sram = {name: [0] * SRAM_WORDS for name in SRAM_NAMES}
        self.reset()

    # =========================================================================
    # Reset
    # =========================================================================

    def reset(self):
        self.mode = MODE_LAYERNORM
        self.row_length = DEFAULT_ROW_LENGTH
        self.epsilon = DEFAULT_EPSILON
        self.valid = [False] * ROWS
        self.open = [False] * ROWS
        self.segment = None
        self.kept = {name: None for name in SRAM_NAMES}

    # =========================================================================
    # Result stream
    # =========================================================================

    def result_beat(self, kind, row, col, data64):
        """Apply one accepted result-stream beat"""
        kind &= 7
        row &= ROWS - 1
        col &= COLUMNS - 1
        data64 &= (1 << 64) - 1

        if kind == KIND_DATA:
            self.data_beat(row, col, data64)
        elif kind == KIND_MODE:
            self.mode = data64 & 1
        elif kind == KIND_ROW_LENGTH:
            length = data64 & 0x1FFF
            if 1 <= length <= COLUMNS:
                self.row_length = length
        elif kind == KIND_EPSILON:
            self.epsilon = data64 & 0xFFFFFFFF
        elif kind in (KIND_GAMMA, KIND_BETA):
            self.parameter_beat(kind, col, data64)

    def data_beat(self, row, col, data64):
        position = (col >> 2) & 3
        index = col >> 4
        values = [(data64 >> (16 * j)) & 0xFFFF for j in range(4)]

        # segment start abandons any incomplete segment
        if position == 0:
            self.segment = Segment(row, index, self.mode, self.row_length, self.epsilon)
            self.segment.values = values
            return

        # continuation, else discard with the incomplete segment
        segment = self.segment
        expected = segment is not None and segment.row == row and segment.index == index
        if not expected or len(segment.values) != 4 * position:
            self.segment = None
            return
        segment.values += values
        if position == 3:
            self.segment = None
            self.complete_segment(segment)

    # =========================================================================
    # Segment, merge and finalize
    # =========================================================================

    def complete_segment(self, segment):
        start = segment.start
        length = segment.row_length
        if start >= length:
            return
        valid_count = min(SEGMENT_COLUMNS, length - start)
        opens = start == 0
        closes = start <= length - 1 < start + SEGMENT_COLUMNS
        row = segment.row

        # partial record
        if segment.mode == MODE_LAYERNORM:
            count, mean, m2 = numerics.layernorm_segment(segment.values, valid_count)
            record = (mean, m2)
        else:
            record = numerics.softmax_segment(segment.values, valid_count)

        # merge into the running record
        if opens:
            running = record
            self.open[row] = True
        elif not self.open[row]:
            return
        elif segment.mode == MODE_LAYERNORM:
            running = numerics.layernorm_merge(self.running[row], (valid_count,) + record, start)
        else:
            running = numerics.softmax_merge(self.running[row], record)
        self.running[row] = running

        # finalize on the closing segment
        if closes:
            if segment.mode == MODE_LAYERNORM:
                statistic, scale = numerics.layernorm_finalize(running[0], running[1], length, segment.epsilon)
            else:
                statistic, scale = numerics.softmax_finalize(running[0], running[1])

            # u_final keeps 31 bits of the scale and the mode in bit 63
            self.final[row] = (segment.mode, statistic, scale & 0x7FFFFFFF)
            self.valid[row] = True
            self.open[row] = False

    # =========================================================================
    # Gamma and beta
    # =========================================================================

    def parameter_beat(self, kind, col, data64):
        half = (col >> 2) & 1
        upper = (col >> 3) & 1
        address = col >> 4
        name = SRAM_NAMES[2 * (kind == KIND_BETA) + upper]

        # merge with the kept word of the same address
        kept = self.kept[name]
        word = kept[1] if kept is not None and kept[0] == address else 0
        mask = ((1 << 64) - 1) << (64 * half)
        word = (word & ~mask) | (data64 << (64 * half))

        self.sram[name][address] = word
        self.kept[name] = (address, word)

    def parameter(self, kind, column):
        """Stored gamma or beta of a column"""
        name = SRAM_NAMES[2 * (kind == KIND_BETA) + ((column >> 3) & 1)]
        word = self.sram[name][(column >> 4) & (SRAM_WORDS - 1)]
        return (word >> (16 * (column & 7))) & 0xFFFF

    # =========================================================================
    # Pass 2
    # =========================================================================

    def read_beat(self, row, col, data256):
        """Operand beat (16 FP8 values) of one accepted scratchpad beat"""
        row &= ROWS - 1
        base = col & (COLUMNS - SEGMENT_COLUMNS)
        if not self.valid[row]:
            return 0
        mode, statistic, scale = self.final[row]

        operands = 0
        for j in range(SEGMENT_COLUMNS):
            x = (data256 >> (16 * j)) & 0xFFFF
            if mode == MODE_LAYERNORM:
                gamma = self.parameter(KIND_GAMMA, base + j)
                beta = self.parameter(KIND_BETA, base + j)
                operand = numerics.lane_layernorm(x, statistic, scale, gamma, beta)
            else:
                operand = numerics.lane_softmax(x, statistic, scale)
            operands |= operand << (8 * j)
        return operands

    # =========================================================================
    # Inspection
    # =========================================================================

    def row_valid(self, row):
        return self.valid[row & (ROWS - 1)]

    def row_open(self, row):
        return self.open[row & (ROWS - 1)]

    def final_record(self, row):
        """(mode, mean or max, rstd or rinv) as held in u_final"""
        return self.final[row & (ROWS - 1)]

    def final_word(self, row):
        mode, statistic, scale = self.final_record(row)
        return (mode << 63) | (scale << 32) | statistic

    def running_record(self, row):
        """(mean, M2) or (max, sum) as held in u_running"""
        return self.running[row & (ROWS - 1)]

    def running_word(self, row):
        first, second = self.running_record(row)
        return (second << 32) | first
