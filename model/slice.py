# =============================================================================
# slice.py - sparsify path and egress credits of one slice
# =============================================================================

from collections import deque
from dataclasses import dataclass, field

import numpy as np

from . import fp
from .tiles import BEATS_PER_TILE, LANES, OFFSETS_PER_SLICE

BUCKETS = 32
EGRESS_BUFFER_DEPTH = 64
EGRESS_CREDITS = EGRESS_BUFFER_DEPTH


@dataclass(frozen=True)
class LocalWord:
    """Queue word {group_last, end, pair}; an end marker has offset and value 0."""
    end: bool
    tile: int
    offset: int
    value: int
    group_last: bool


@dataclass
class SparsifyResult:
    tile: int
    threshold: int
    offsets: np.ndarray
    values: np.ndarray
    histogram: np.ndarray
    beat_pairs: np.ndarray
    words: list = field(default_factory=list)


# -----------------------------------------------------------------------------
# Lane arithmetic
# -----------------------------------------------------------------------------

def select_mask(sums, threshold):
    limit = np.uint32((threshold & 0x7FFF) << 16)
    return (np.asarray(sums, dtype=np.uint32) & np.uint32(fp.MAGNITUDE32)) >= limit


def histogram(sums, hist_base):
    exponent = (np.asarray(sums, dtype=np.uint32) >> 23).astype(np.int64) & 0xFF
    bucket = np.clip(exponent - hist_base, 0, BUCKETS - 1)
    return np.bincount(bucket, minlength=BUCKETS).astype(np.int64)


def apply_cap(selected, pair_cap):
    """Keep selected lanes in offset order until pair_cap are kept."""
    running = np.cumsum(selected)
    return selected & (running <= pair_cap)


def compact(tile, offsets, values):
    """Queue words of one tile: pairs grouped by beat, then the end marker."""
    words = []
    beats = offsets // LANES
    for k, (offset, value) in enumerate(zip(offsets, values)):
        last_in_beat = k + 1 == len(offsets) or beats[k + 1] != beats[k]
        words.append(LocalWord(False, tile, int(offset), int(value), bool(last_in_beat)))
    words.append(LocalWord(True, tile, 0, 0, True))
    return words


# -----------------------------------------------------------------------------
# Slice sparsify path
# -----------------------------------------------------------------------------

class SliceSparsify:
    """Residual state and per-tile sparsify of one slice at transaction level."""

    def __init__(self, pair_cap=63, hist_base=0x70):
        self.pair_cap = pair_cap
        self.hist_base = hist_base
        self.clear()

    def clear(self):
        # Residual clearing after a core reset writes +0 to every word
        self.residual = np.zeros(OFFSETS_PER_SLICE, dtype=np.uint32)

    def sparsify(self, tile, quarter, threshold):
        """quarter holds the slice's BF16 inputs, shape (512, 8) or 4096 in offset order."""
        gradient = np.asarray(quarter, dtype=np.uint16).reshape(OFFSETS_PER_SLICE)
        sums = fp.fp32_add_array(self.residual, fp.bf16_to_fp32_array(gradient))

        counts = histogram(sums, self.hist_base)
        kept = apply_cap(select_mask(sums, threshold), self.pair_cap)
        self.residual = np.where(kept, np.uint32(0), sums).astype(np.uint32)

        offsets = np.flatnonzero(kept)
        values = fp.fp32_to_bf16_array(sums[kept])
        beat_pairs = np.bincount(offsets // LANES, minlength=BEATS_PER_TILE)
        result = SparsifyResult(tile, threshold, offsets, values, counts, beat_pairs)
        result.words = compact(tile, offsets, values)
        return result


# -----------------------------------------------------------------------------
# Egress credit model
# -----------------------------------------------------------------------------

@dataclass
class EgressRun:
    beat_cycle: list
    read_words: list
    stall_cycles: int
    max_occupancy: int
    max_buffer: int
    min_credits: int
    cycles: int


def credits_needed(pairs, last):
    return pairs + (1 if last else 0)


def run_egress(beats, drain, revision="base", credit_floor=2, link_latency=3,
               return_latency=4, max_cycles=100000):
    """Cycle model of the egress credits of one slice.

    beats lists (pairs, last) for each beat in order, one beat offered per
    cycle at the compaction stage. drain(cycle) tells whether the pair switch
    may read one word from the egress buffer in that cycle. A beat that stalls
    holds its residual write, so beat_cycle is also the residual write cycle.
    Occupancy counts every word that holds room: staging queue, link and
    egress buffer.
    """
    floor = max(credit_floor, 1)
    credits = EGRESS_CREDITS
    staging = deque()
    link = deque()
    buffer = deque()
    returns = deque()
    beat_cycle = []
    read_words = []
    stall_cycles = 0
    max_occupancy = 0
    max_buffer = 0
    min_credits = credits
    total_words = sum(pairs + (1 if last else 0) for pairs, last in beats)
    beat = 0
    cycle = 0

    while beat < len(beats) or len(read_words) < total_words:
        if cycle >= max_cycles:
            raise RuntimeError("egress model did not drain")

        # Credit returns reach the slice
        while returns and returns[0] <= cycle:
            returns.popleft()
            credits += 1

        # Compaction stage
        if beat < len(beats):
            pairs, last = beats[beat]
            needed = credits_needed(pairs, last)
            if revision == "base":
                stall = credits < needed
            else:
                stall = credits < floor or credits < needed
            if stall:
                stall_cycles += 1
            else:
                credits -= needed
                for k in range(pairs):
                    staging.append(("pair", beat, k, k + 1 == pairs))
                if last:
                    staging.append(("end", beat, 0, True))
                beat_cycle.append(cycle)
                beat += 1
        min_credits = min(min_credits, credits)

        # Staging queue to egress buffer, one word per cycle
        while link and link[0][0] <= cycle:
            buffer.append(link.popleft()[1])
        if staging:
            link.append((cycle + link_latency, staging.popleft()))

        # Pair switch read
        if buffer and drain(cycle):
            word = buffer.popleft()
            read_words.append(word)
            returns.append(cycle + return_latency)

        occupancy = len(staging) + len(link) + len(buffer)
        max_occupancy = max(max_occupancy, occupancy)
        max_buffer = max(max_buffer, len(buffer))
        if occupancy > EGRESS_BUFFER_DEPTH:
            raise AssertionError(f"egress room exceeded in cycle {cycle}")
        cycle += 1

    return EgressRun(beat_cycle, read_words, stall_cycles, max_occupancy, max_buffer,
                     min_credits, cycle)
