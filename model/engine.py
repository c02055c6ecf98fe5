# =============================================================================
# engine.py - transaction-level engine model
# =============================================================================

from collections import deque
from dataclasses import dataclass, field

import numpy as np

from . import flit as flits
from . import fp
from .estimator import Estimator, EstimatorConfig
from .slice import SliceSparsify
from .tiles import (BEATS_PER_TILE, ELEMENTS_PER_BEAT, LANES, OFFSETS_PER_SLICE, SLICES,
                    index_element, is_earlier, is_later, element_offset, make_index,
                    offset_element, tile_add)

PEERS = 3


@dataclass
class EngineConfig:
    threshold_init: int = 0x3C00
    target_count: int = 252
    smooth_shift: int = 2
    lower_window: int = 4
    hist_base: int = 0x70
    pair_cap: int = 63
    rank: tuple = (0, 1, 2, 3)

    def estimator(self):
        return EstimatorConfig(self.threshold_init, self.target_count, self.smooth_shift,
                               self.lower_window, self.hist_base)


@dataclass(frozen=True)
class StreamWord:
    end: bool
    tile: int
    offset: int = 0
    value: int = 0


@dataclass
class EgressTile:
    tile: int
    threshold: int
    histogram: np.ndarray
    slices: list = field(default_factory=list)

    def words(self):
        """Egress buffer words of each slice, with e[4:3] put into the index."""
        buffers = []
        for s, result in enumerate(self.slices):
            words = []
            for offset, value in zip(result.offsets, result.values):
                index = make_index(self.tile, offset_element(int(offset), s))
                words.append(flits.SwitchWord(False, self.tile, flits.Pair(index, int(value))))
            words.append(flits.SwitchWord(True, self.tile))
            buffers.append(words)
        return buffers

    def pairs(self):
        return [[w.pair for w in words if not w.end] for words in self.words()]


@dataclass
class DenseTile:
    tile: int
    beats: np.ndarray
    sums: np.ndarray
    written: np.ndarray


def host_quarter(host_tile, slice_index):
    host_tile = np.asarray(host_tile, dtype=np.uint16).reshape(BEATS_PER_TILE, ELEMENTS_PER_BEAT)
    return host_tile[:, LANES * slice_index:LANES * (slice_index + 1)]


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    """One engine: ingress, sparsify, egress pairs, peer intake, merge and readout.

    The merge here sums each offset once all four streams have finished the
    tile, so the readout always sees the final sum. The RTL overlaps readout
    and merge word by word and must give the same dense beats.
    """

    def __init__(self, config=None):
        self.config = config or EngineConfig()
        self.slices = [SliceSparsify(self.config.pair_cap, self.config.hist_base)
                       for _ in range(SLICES)]
        self.estimator = Estimator(self.config.estimator())
        self.stale_drop = [False] * SLICES
        self.stale_drop_count = [0] * SLICES
        self.core_reset_seen = False
        self.reset()

    # -------------------------------------------------------------------------
    # Reset and control
    # -------------------------------------------------------------------------

    def reset(self):
        """Core reset: residuals cleared, queues emptied, counters wait for a load."""
        for part in self.slices:
            part.clear()
        self.local = [deque() for _ in range(SLICES)]
        self.peer = [[deque() for _ in range(PEERS)] for _ in range(SLICES)]
        self.stale_drop = [False] * SLICES
        self.core_reset_seen = True
        self.started = False
        self.ingress_tile = 0
        self.merge_tile = 0

    def load_tile_start(self, tile):
        """tile_start_load; ignored while started."""
        if self.started:
            return False
        self.ingress_tile = tile
        self.merge_tile = tile
        self.estimator.start()
        self.started = True
        return True

    def restart(self, tile):
        self.reset()
        self.load_tile_start(tile)

    def clear_status(self):
        self.stale_drop = [False] * SLICES
        self.core_reset_seen = False

    # -------------------------------------------------------------------------
    # Ingress and sparsify
    # -------------------------------------------------------------------------

    def ingest(self, host_tile):
        """Take the 512 host beats of the next tile and return its egress pairs."""
        if not self.started:
            raise RuntimeError("host beats before a tile start load")
        tile = self.ingress_tile
        threshold = self.estimator.next_threshold()

        results = []
        total = np.zeros(32, dtype=np.int64)
        for s, part in enumerate(self.slices):
            result = part.sparsify(tile, host_quarter(host_tile, s), threshold)
            results.append(result)
            total += result.histogram
            for offset, value in zip(result.offsets, result.values):
                self.local[s].append(StreamWord(False, tile, int(offset), int(value)))
            self.local[s].append(StreamWord(True, tile))

        self.estimator.update(list(total))
        self.ingress_tile = tile_add(tile, 1)
        return EgressTile(tile, threshold, total, results)

    def egress_flits(self, egress_tile):
        return flits.pack_stream(egress_tile.words(), egress_tile.tile)

    # -------------------------------------------------------------------------
    # Peer intake
    # -------------------------------------------------------------------------

    def receive(self, peer, flit_list):
        """Peer flits (Flit or 512-bit data) into the per-slice peer queues."""
        decoded = [f if isinstance(f, flits.Flit) else flits.unpack(f) for f in flit_list]
        for s, words in enumerate(flits.unpack_stream(decoded)):
            for word in words:
                if word.end:
                    self.peer[s][peer].append(StreamWord(True, word.tile))
                else:
                    element = index_element(word.pair.index)
                    self.peer[s][peer].append(
                        StreamWord(False, word.tile, element_offset(element), word.pair.value))
        self.drop_stale()

    def streams(self, slice_index):
        return [self.local[slice_index]] + self.peer[slice_index]

    def drop_stale(self):
        """Drop heads of tiles earlier than the merge tile and count them."""
        for s in range(SLICES):
            for queue in self.streams(s):
                while queue and is_earlier(queue[0].tile, self.merge_tile):
                    queue.popleft()
                    self.stale_drop[s] = True
                    self.stale_drop_count[s] += 1

    # -------------------------------------------------------------------------
    # Merge and readout
    # -------------------------------------------------------------------------

    def _scan(self, queue):
        """Words of the merge tile in one stream, or None while it has not ended."""
        tile = self.merge_tile
        pairs = []
        for k, word in enumerate(queue):
            if is_earlier(word.tile, tile):
                continue
            if is_later(word.tile, tile):
                return pairs, k
            if word.end:
                return pairs, k + 1
            pairs.append(word)
        return None

    def merge_ready(self):
        self.drop_stale()
        return all(self._scan(q) is not None for s in range(SLICES) for q in self.streams(s))

    def merge(self):
        """Merge and read out the current merge tile, or None while a stream is open."""
        if not self.merge_ready():
            return None
        tile = self.merge_tile
        ranks = self.config.rank
        sums = np.zeros((SLICES, OFFSETS_PER_SLICE), dtype=np.uint32)
        written = np.zeros((SLICES, OFFSETS_PER_SLICE), dtype=bool)

        for s in range(SLICES):
            values = np.zeros((4, OFFSETS_PER_SLICE), dtype=np.uint16)
            present = np.zeros((4, OFFSETS_PER_SLICE), dtype=bool)
            for i, queue in enumerate(self.streams(s)):
                pairs, consumed = self._scan(queue)
                offsets = [w.offset for w in pairs]
                if any(b <= a for a, b in zip(offsets, offsets[1:])):
                    raise ValueError(f"stream {i} of slice {s} is not in offset order")
                for word in pairs:
                    values[i, word.offset] = word.value
                    present[i, word.offset] = True
                for _ in range(consumed):
                    word = queue.popleft()
                    if is_earlier(word.tile, tile):
                        self.stale_drop[s] = True
                        self.stale_drop_count[s] += 1
            sums[s], written[s] = fp.merge_sum_array(values, present, ranks)

        self.merge_tile = tile_add(tile, 1)
        self.drop_stale()
        return DenseTile(tile, dense_beats(sums, written), sums, written)


def dense_beats(sums, written):
    """Dense BF16 beats (512, 32) from per-slice FP32 words in offset order."""
    quarters = np.where(written, fp.fp32_to_bf16_array(sums), np.uint16(0))
    beats = np.zeros((BEATS_PER_TILE, ELEMENTS_PER_BEAT), dtype=np.uint16)
    for s in range(SLICES):
        beats[:, LANES * s:LANES * (s + 1)] = quarters[s].reshape(BEATS_PER_TILE, LANES)
    return beats
