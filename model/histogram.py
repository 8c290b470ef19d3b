# Histogram memories and readout frames

from dataclasses import dataclass, field

import numpy as np

VIEWS = 64
BINS = 8
COUNTER_MAX = 65535
HEADER_TAG = 0xA5
FRAME_NIBBLES = 520
SKIPPED = 0xFFFFFFFF


def bin_index(amp, thresholds):
    """Number of thresholds BIN_TH_1..7 that amp reaches."""
    return sum(1 for threshold in thresholds if amp >= threshold)


@dataclass
class Frame:
    view: int
    seq: int
    start: int
    end: int
    words: list = field(default_factory=list)
    nibbles: int = FRAME_NIBBLES
    reset_edge: int = None
    zero_edge: int = None

    @property
    def cut(self):
        return self.nibbles < FRAME_NIBBLES

    @property
    def header(self):
        return (HEADER_TAG << 24) | ((self.view & 63) << 16) | (self.seq & 0xFFFF)

    def all_words(self):
        return [self.header] + list(self.words)


class Memories:
    """Eight memories of 64 views x 8 bins x two 16-bit counters."""

    def __init__(self):
        self.counts = np.zeros((8, VIEWS, BINS, 2), dtype=np.int64)

    def clear(self):
        self.counts[:] = 0

    def increment(self, memory, view, bin_number, row):
        cell = self.counts[memory, view, bin_number, row]
        if cell < COUNTER_MAX:
            self.counts[memory, view, bin_number, row] = cell + 1

    def drain(self, view):
        words = []
        for memory in range(8):
            for bin_number in range(BINS):
                low, high = self.counts[memory, view, bin_number]
                words.append((int(high) << 16) | int(low))
        self.counts[:, view] = 0
        return words
