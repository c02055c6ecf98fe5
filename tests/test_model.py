# =============================================================================
# test_model.py - reference model unit and system tests
# =============================================================================

import random
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import flit, fp, gen_cases, merge, tiles  # noqa: E402
from model.engine import Engine, EngineConfig, host_quarter  # noqa: E402
from model.estimator import Estimator, EstimatorConfig, candidate  # noqa: E402
from model.slice import (EGRESS_BUFFER_DEPTH, EGRESS_CREDITS, SliceSparsify, apply_cap,  # noqa: E402
                         histogram, run_egress, select_mask)

CASES = Path(__file__).resolve().parent / "cases"


def bf16_array(rng, shape, scale):
    data = (rng.standard_normal(shape) * scale).astype(np.float32)
    return (data.view(np.uint32) >> 16).astype(np.uint16)


def node_gradients(rng, scale, nodes=4):
    """Correlated gradients with a wide spread of exponents between nodes.

    Sums of BF16 values within a range of 2^16 are exact in FP32, so the order of
    addition only shows when the values meeting on one element differ widely.
    """
    common = rng.standard_normal((512, 32))
    result = []
    for _ in range(nodes):
        spread = np.exp2(12.0 * rng.integers(0, 4, (512, 32)))
        data = (common + 0.3 * rng.standard_normal((512, 32))) * scale * spread
        data = data.astype(np.float32)
        result.append((data.view(np.uint32) >> 16).astype(np.uint16))
    return result


# -----------------------------------------------------------------------------
# BF16 conversions
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("bits, expected", [
    (0x3F80, 0x3F800000),
    (0xBF80, 0xBF800000),
    (0x0001, 0x00000000),
    (0x807F, 0x80000000),
    (0x0080, 0x00800000),
    (0x7F80, 0x7F800000),
    (0x7FC1, 0x7FC10000),
])
def test_bf16_to_fp32(bits, expected):
    assert fp.bf16_to_fp32(bits) == expected
    assert int(fp.bf16_to_fp32_array([bits])[0]) == expected


@pytest.mark.parametrize("bits, expected", [
    (0x3F808000, 0x3F80),
    (0x3F818000, 0x3F82),
    (0x3F808001, 0x3F81),
    (0x3F807FFF, 0x3F80),
    (0xBF818000, 0xBF82),
    (0x3FFF8000, 0x4000),
    (0x7F7F8000, 0x7F80),
    (0xFF7FFFFF, 0xFF80),
    (0x7F800000, 0x7F80),
    (0xFF800001, 0x7FC0),
    (0x7FFFFFFF, 0x7FC0),
    (0x00000000, 0x0000),
    (0x80000000, 0x8000),
])
def test_fp32_to_bf16(bits, expected):
    assert fp.fp32_to_bf16(bits) == expected
    assert int(fp.fp32_to_bf16_array([bits])[0]) == expected


# -----------------------------------------------------------------------------
# FP32 add
# -----------------------------------------------------------------------------

ADD_CASES = [
    # plain and ties to even
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0xBF800000, 0xB3800000, 0xBF800000),
    (0x3F800000, 0x33800001, 0x3F800001),
    # cancellation and signed zeros
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x3F800000, 0x3F800000),
    # subnormal inputs act as zeros of their sign
    (0x00000001, 0x3F800000, 0x3F800000),
    (0x80000001, 0x80000002, 0x80000000),
    (0x00000001, 0x80000001, 0x00000000),
    (0x807FFFFF, 0x00800000, 0x00800000),
    # tiny results flush to zero with the sign of the result
    (0x00800001, 0x80800000, 0x00000000),
    (0x80800001, 0x00800000, 0x80000000),
    (0x00C00000, 0x80800000, 0x00000000),
    (0x01000000, 0x80800000, 0x00800000),
    # NaN and infinity
    (0x7FC00000, 0x3F800000, 0x7FC00000),
    (0x7F800001, 0x00000000, 0x7FC00000),
    (0xFFC00000, 0x7F800000, 0x7FC00000),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    # overflow
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
]


@pytest.mark.parametrize("a, b, expected", ADD_CASES)
def test_fp32_add_cases(a, b, expected):
    assert fp.fp32_add(a, b) == expected
    assert fp.fp32_add(b, a) == expected
    assert int(fp.fp32_add_array([a], [b])[0]) == expected


def test_fp32_add_scalar_matches_array():
    rng = random.Random(11)
    specials = [0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x00000001,
                0x807FFFFF, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF]

    def operand():
        pick = rng.random()
        if pick < 0.1:
            return rng.choice(specials)
        return rng.getrandbits(32)

    first = [operand() for _ in range(20000)]
    second = []
    for a in first:
        pick = rng.random()
        if pick < 0.3:
            second.append(a ^ 0x80000000)
        elif pick < 0.6:
            second.append((a & 0xFF800000) ^ (rng.getrandbits(1) << 31) | rng.getrandbits(23))
        elif pick < 0.8:
            second.append((a + (rng.randint(-30, 30) << 23)) & 0xFFFFFFFF)
        else:
            second.append(operand())
    vector = fp.fp32_add_array(first, second)
    for a, b, v in zip(first, second, vector):
        assert fp.fp32_add(a, b) == int(v), (hex(a), hex(b))


def test_merge_sum_grouping_is_by_rank():
    one, tiny, minus_one = 0x3F80, 0x3380, 0xBF80
    values = [one, minus_one, tiny, tiny]
    ranks_a = (0, 1, 2, 3)
    ranks_b = (0, 2, 1, 3)
    # (1 + -1) + (t + t) against (1 + t) + (-1 + t)
    assert fp.merge_sum(values, ranks_a) == 0x34000000
    assert fp.merge_sum(values, ranks_b) == 0x33800000

    # The result follows the rank, not the stream that carries the value
    permuted = [values[i] for i in (2, 0, 3, 1)]
    ranks_permuted = tuple(ranks_a[i] for i in (2, 0, 3, 1))
    assert fp.merge_sum(permuted, ranks_permuted) == fp.merge_sum(values, ranks_a)


def test_merge_sum_absent_streams():
    assert fp.merge_sum([None, 0x3F80, None, None], (0, 1, 2, 3)) == 0x3F800000
    assert fp.merge_sum([None, None, None, None], (0, 1, 2, 3)) is None
    values = np.array([[0x3F80], [0], [0x4000], [0]], dtype=np.uint16)
    present = np.array([[True], [False], [True], [False]])
    total, written = fp.merge_sum_array(values, present, (3, 2, 1, 0))
    assert int(total[0]) == 0x40400000 and bool(written[0])


# -----------------------------------------------------------------------------
# Selection, histogram, cap and residuals
# -----------------------------------------------------------------------------

def test_select_on_magnitude_bits():
    sums = np.array([0x3C000000, 0xBC000000, 0x3BFFFFFF, 0x7F800000, 0x7FC00000, 0xFF800000],
                    dtype=np.uint32)
    assert list(select_mask(sums, 0x3C00)) == [True, True, False, True, True, True]
    assert list(select_mask(sums, 0x7F80)) == [False, False, False, True, True, True]
    assert list(select_mask(sums, 0x7FC1)) == [False] * 6


def test_histogram_clamps():
    sums = np.array([0x00000000, 0x38000000, 0x3C000000, 0x7F800000, 0xBC000000],
                    dtype=np.uint32)
    counts = histogram(sums, 0x70)
    assert counts[0] == 2 and counts[0x78 - 0x70] == 2 and counts[31] == 1
    assert counts.sum() == len(sums)


def test_cap_keeps_lane_order():
    selected = np.array([0, 1, 1, 0, 1, 1, 1], dtype=bool)
    assert list(apply_cap(selected, 3)) == [False, True, True, False, True, False, False]
    assert not apply_cap(selected, 0).any()


def test_sparsify_residual_and_pairs():
    part = SliceSparsify(pair_cap=2, hist_base=0x70)
    quarter = np.zeros(4096, dtype=np.uint16)
    quarter[[3, 9, 20, 4000]] = [0x3D00, 0xBD00, 0x3D00, 0x3B00]
    result = part.sparsify(7, quarter, 0x3C00)
    assert list(result.offsets) == [3, 9]
    assert list(result.values) == [0x3D00, 0xBD00]
    assert part.residual[3] == 0 and part.residual[9] == 0
    assert part.residual[20] == 0x3D000000 and part.residual[4000] == 0x3B000000
    assert result.histogram.sum() == 4096
    assert [w.end for w in result.words] == [False, False, True]
    assert result.words[-1].tile == 7

    # The capped lane carries its residual into the next tile
    result = part.sparsify(8, np.zeros(4096, dtype=np.uint16), 0x3C00)
    assert list(result.offsets) == [20]


def test_compaction_groups_by_beat():
    part = SliceSparsify()
    quarter = np.zeros(4096, dtype=np.uint16)
    quarter[[0, 5, 7, 8, 4095]] = 0x3D00
    words = part.sparsify(2, quarter, 0x3C00).words
    assert [(w.end, w.offset, w.group_last) for w in words] == [
        (False, 0, False), (False, 5, False), (False, 7, True), (False, 8, True),
        (False, 4095, True), (True, 0, True)]


def test_subnormal_gradient_is_flushed():
    part = SliceSparsify()
    quarter = np.full(4096, 0x8001, dtype=np.uint16)
    part.sparsify(0, quarter, 0x3C00)
    assert (part.residual == 0).all()


# -----------------------------------------------------------------------------
# Egress credits
# -----------------------------------------------------------------------------

def full_tile_beats(pairs=8):
    return [(pairs, False)] * 511 + [(pairs, True)]


@pytest.mark.parametrize("revision, floor", [("base", 2)] + [("eco", f) for f in range(8)])
def test_egress_blocked_never_exceeds_room(revision, floor):
    beats = full_tile_beats()
    run = run_egress(beats, drain=lambda cycle: cycle >= 3000, revision=revision,
                     credit_floor=floor)
    assert run.max_occupancy <= EGRESS_BUFFER_DEPTH
    assert run.stall_cycles > 2000
    assert run.min_credits >= 0

    expected = []
    for beat, (pairs, last) in enumerate(beats):
        expected += [("pair", beat, k, k + 1 == pairs) for k in range(pairs)]
        if last:
            expected.append(("end", beat, 0, True))
    assert run.read_words == expected


def test_base_beat_without_pairs_passes_at_zero_credits():
    beats = [(8, False)] * 8 + [(0, False)] * 4 + [(1, False)]
    run = run_egress(beats, drain=lambda cycle: cycle >= 100)
    assert run.beat_cycle[:12] == list(range(12))
    assert run.beat_cycle[12] > 100


def test_eco_floor_holds_beat_and_residual_write():
    beats = [(8, False)] * 7 + [(5, False)] + [(0, False)] * 3
    base = run_egress(beats, drain=lambda cycle: cycle >= 100, revision="base")
    eco = run_egress(beats, drain=lambda cycle: cycle >= 100, revision="eco", credit_floor=4)
    assert base.beat_cycle == list(range(11))
    assert eco.beat_cycle[:8] == list(range(8))
    assert min(eco.beat_cycle[8:]) > 100


def test_eco_floor_zero_acts_as_one():
    beats = [(1, False)] * 70
    zero = run_egress(beats, drain=lambda cycle: cycle >= 100, revision="eco", credit_floor=0)
    one = run_egress(beats, drain=lambda cycle: cycle >= 100, revision="eco", credit_floor=1)
    assert zero.beat_cycle == one.beat_cycle
    assert zero.min_credits == 0


# Single-pair beats bring the count down to a chosen value, and beats without
# a pair follow. The drain starts late, so every beat that leaves before it
# saw the count that its predecessors left.
FLOOR_DRAIN = 300


def floor_run(floor, count, revision="eco"):
    beats = [(1, False)] * (EGRESS_CREDITS - count) + [(0, False)] * 4
    run = run_egress(beats, drain=lambda cycle: cycle >= FLOOR_DRAIN, revision=revision,
                     credit_floor=floor)
    waiting = [k for k, cycle in enumerate(run.beat_cycle) if cycle >= FLOOR_DRAIN]
    return run, waiting


@pytest.mark.parametrize("floor", range(8))
def test_eco_floor_against_credit_count(floor):
    limit = max(floor, 1)
    for count in range(10):
        run, waiting = floor_run(floor, count)
        pairs = EGRESS_CREDITS - count
        if count >= limit:
            assert waiting == [], (floor, count)
            assert run.min_credits == count
        else:
            # The first beat that finds the count below the floor waits, and
            # nothing passes it
            first = min(EGRESS_CREDITS + 1 - limit, pairs)
            assert waiting == list(range(first, pairs + 4)), (floor, count)
            assert run.min_credits == limit - 1
            assert run.stall_cycles > 0

        # The held beat leaves in the cycle in which the first returned credit
        # brings the count back to the floor
        if waiting:
            assert run.beat_cycle[waiting[0]] == FLOOR_DRAIN + 4
        assert run.max_occupancy <= EGRESS_BUFFER_DEPTH


@pytest.mark.parametrize("count", range(10))
def test_eco_floor_zero_and_one_agree(count):
    zero, _ = floor_run(0, count)
    one, _ = floor_run(1, count)
    assert zero.beat_cycle == one.beat_cycle


@pytest.mark.parametrize("count", range(10))
def test_base_ignores_credit_floor(count):
    base, waiting = floor_run(7, count, revision="base")
    assert waiting == []
    assert base.min_credits == count


def test_last_beat_needs_marker_credit():
    beats = [(8, False)] * 7 + [(8, True)]
    run = run_egress(beats, drain=lambda cycle: cycle >= 40)
    assert run.beat_cycle[:7] == list(range(7))
    assert run.beat_cycle[7] > 40
    assert run.max_occupancy <= EGRESS_BUFFER_DEPTH

    beats = [(8, False)] * 6 + [(0, True)]
    run = run_egress(beats, drain=lambda cycle: cycle >= 40)
    assert run.beat_cycle == list(range(7))


# -----------------------------------------------------------------------------
# Threshold estimator
# -----------------------------------------------------------------------------

def test_candidate():
    config = EstimatorConfig()
    assert candidate([0] * 32, config) == 0x70 << 7
    hist = [0] * 32
    hist[10] = 200
    hist[12] = 60
    assert candidate(hist, config) == (0x70 + 10) << 7
    hist[12] = 252
    assert candidate(hist, config) == (0x70 + 12) << 7
    config = EstimatorConfig(hist_base=0xF0)
    hist = [0] * 32
    hist[31] = 300
    assert candidate(hist, config) == 254 << 7
    assert candidate([0] * 32, EstimatorConfig(target_count=0)) == (0x70 + 31) << 7


def test_estimator_smoothing_and_window():
    config = EstimatorConfig(threshold_init=0x3C00, smooth_shift=2, lower_window=3)
    estimator = Estimator(config)
    high = [0] * 32
    high[20] = 300
    low = [0] * 32
    low[0] = 300

    assert estimator.update(high) == 0x3C00 + ((((0x70 + 20) << 7) - 0x3C00) >> 2)
    raised = estimator.current
    assert estimator.update(low) == raised
    assert estimator.update(low) == raised
    lowered = raised + ((((0x70) << 7) - raised) >> 2)
    assert estimator.update(low) == lowered
    assert estimator.low_run == 3
    assert estimator.update(low) < lowered
    assert estimator.update(high) > lowered and estimator.low_run == 0


def test_estimator_shift_rounds_down():
    config = EstimatorConfig(threshold_init=(0x70 << 7) + 5, smooth_shift=2, lower_window=0)
    estimator = Estimator(config)
    assert estimator.update([0] * 32) == (0x70 << 7) + 5 - 2


def test_estimator_low_run_saturates():
    estimator = Estimator(EstimatorConfig(lower_window=15, smooth_shift=7))
    for _ in range(20):
        estimator.update([0] * 32)
    assert estimator.low_run == 15
    assert estimator.current == 0x3C00 - 6 * 8


def test_threshold_applies_two_tiles_later():
    rng = np.random.default_rng(3)
    config = EngineConfig(target_count=100, smooth_shift=1, lower_window=1)
    engine = Engine(config)
    engine.restart(10)
    reference = Estimator(config.estimator())
    applied = []
    updates = []
    for _ in range(6):
        egress = engine.ingest(bf16_array(rng, (512, 32), 0.02))
        applied.append(egress.threshold)
        updates.append(reference.update(list(egress.histogram)))
    assert applied[:2] == [config.threshold_init] * 2
    assert applied[2:] == updates[:4]
    assert len(set(applied)) > 2

    engine.restart(3)
    assert engine.ingest(bf16_array(rng, (512, 32), 0.02)).threshold == config.threshold_init


# -----------------------------------------------------------------------------
# Tile numbering
# -----------------------------------------------------------------------------

def test_tile_wrap():
    top = tiles.TILE_MASK
    assert tiles.tile_add(top, 1) == 0
    assert tiles.tile_difference(0, top) == 1
    assert tiles.is_later(0, top) and tiles.is_earlier(top, 0)
    assert tiles.is_later(5, top - 5)
    assert tiles.tile_difference(1 << 17, 0) == -(1 << 17)
    assert tiles.is_earlier(1 << 17, 0)
    assert tiles.tile_difference((1 << 17) - 1, 0) == (1 << 17) - 1
    assert not tiles.is_earlier(7, 7) and not tiles.is_later(7, 7)


def test_element_mapping():
    for element in (0, 7, 8, 31, 32, 16383, 12345):
        s = tiles.element_slice(element)
        assert tiles.offset_element(tiles.element_offset(element), s) == element
    assert tiles.element_offset(16383) == 4095
    assert tiles.element_slice(0b11000) == 3


# -----------------------------------------------------------------------------
# Flits
# -----------------------------------------------------------------------------

def test_flit_bits():
    pair = flit.Pair(tiles.make_index(0x2ABCD, 0x1234), 0xBEEF)
    data = flit.pack(flit.Flit(0x2ABCD, (pair,), 0b1010, False))
    assert (data >> 480) & 0xF == 1
    assert (data >> 484) & 0x3FFFF == 0x2ABCD
    assert (data >> 502) & 0xF == 0b1010
    assert data >> 506 == 0
    assert data & ((1 << 48) - 1) == (0x2ABCD << 30 | 0x1234 << 16 | 0xBEEF)
    assert flit.unpack(data) == flit.Flit(0x2ABCD, (pair,), 0b1010, False)


def test_packer_is_tile_ordered():
    rng = np.random.default_rng(5)
    engine = Engine()
    engine.restart(tiles.TILE_MASK)
    buffers = [[] for _ in range(4)]
    first = None
    for _ in range(3):
        egress = engine.ingest(bf16_array(rng, (512, 32), 0.01))
        first = egress.tile if first is None else first
        for s, words in enumerate(egress.words()):
            buffers[s] += words
    stream = flit.pack_stream(buffers, first)

    flags = {}
    for f in stream:
        assert len(f.pairs) <= flit.FLIT_PAIRS
        assert f.pairs or f.end_flags
        for earlier_tile, seen in flags.items():
            if earlier_tile != f.tile:
                assert seen == 0xF
        for pair in f.pairs:
            assert tiles.index_tile(pair.index) == f.tile
        flags[f.tile] = flags.get(f.tile, 0) | f.end_flags
        assert f.last == (flags[f.tile] == 0xF and f.end_flags != 0)
        assert flit.unpack(flit.pack(f), f.last) == f

    received = flit.unpack_stream(stream)
    for s in range(4):
        assert [(w.end, w.tile, w.pair) for w in received[s]] == \
               [(w.end, w.tile, w.pair) for w in buffers[s]]


# -----------------------------------------------------------------------------
# Merge unit cycle model
# -----------------------------------------------------------------------------

P = merge.pair_word
E = merge.end_word


def outputs(trace):
    return [(o.cycle, o.offset, o.present) for o in trace.outputs]


def test_merge_basic_timing():
    streams = [[P(4, 1, 0x3F80, 0), P(4, 7, 0x4000, 0), E(4, 0)],
               [P(4, 1, 0x3F80, 0), E(4, 0)],
               [P(4, 7, 0x3F80, 0), E(4, 0)],
               [E(4, 0)]]
    trace = merge.simulate(streams, 4)
    assert outputs(trace) == [(2, 1, 0b0011), (3, 7, 0b0101)]
    assert trace.outputs[0].total == 0x40000000
    assert trace.outputs[1].values == (0x4000, 0, 0x3F80, 0)
    assert [(d.cycle, d.tile) for d in trace.done] == [(4, 4)]
    assert trace.final_tile == 5 and trace.remaining == [0, 0, 0, 0]


def test_merge_waits_for_late_peer():
    streams = [[P(0, 2, 0x3F80, 0), E(0, 0)], [E(0, 0)], [E(0, 0)],
               [P(0, 1, 0x3F80, 9), E(0, 9)]]
    trace = merge.simulate(streams, 0)
    assert outputs(trace) == [(11, 1, 0b1000), (12, 2, 0b0001)]
    assert trace.done[0].cycle == 13


def test_merge_push_then_pop_timing():
    # A word pushed in the cycle its predecessor is popped is the head one cycle later
    streams = [[P(0, 1, 0x3F80, 0), P(0, 2, 0x3F80, 1), E(0, 5)],
               [E(0, 0)], [E(0, 0)], [E(0, 0)]]
    trace = merge.simulate(streams, 0)
    assert outputs(trace) == [(2, 1, 1), (3, 2, 1)]
    assert trace.done[0].cycle == 7


def test_merge_hold_blocks_go():
    streams = [[P(0, 1, 0x3F80, 0), E(0, 0)], [E(0, 0)], [E(0, 0)], [E(0, 0)]]
    trace = merge.simulate(streams, 0, hold_cycles=[1, 2, 4])
    assert outputs(trace) == [(4, 1, 1)]
    assert trace.done[0].cycle == 6


def test_merge_stale_and_later_heads():
    streams = [[P(8, 3, 0x3F80, 0), E(8, 0), P(9, 1, 0x3F80, 0), E(9, 0)],
               [P(6, 5, 0x3F80, 0), E(7, 0), P(8, 3, 0x4000, 0), E(8, 0), E(9, 0)],
               [P(9, 1, 0x4000, 0), E(9, 0)],
               [E(8, 0), E(9, 0)]]
    trace = merge.simulate(streams, 8)
    assert [(d.cycle, d.stream) for d in trace.drops] == [(1, 1), (2, 1)]
    assert outputs(trace) == [(4, 3, 0b0011), (6, 1, 0b0101)]
    assert [(d.cycle, d.tile) for d in trace.done] == [(5, 8), (7, 9)]


def test_merge_all_later_heads_finish_tile_without_pop():
    streams = [[P(3, 0, 0x3F80, 0), E(3, 0)] for _ in range(4)]
    trace = merge.simulate(streams, 1)
    assert [(d.cycle, d.tile) for d in trace.done] == [(2, 1), (3, 2), (5, 3)]
    assert outputs(trace) == [(4, 0, 0b1111)]


def test_merge_across_tile_wrap():
    top = tiles.TILE_MASK
    streams = [[P(top, 9, 0x3F80, 0), E(top, 0), P(0, 2, 0x3F80, 0), E(0, 0)],
               [P(top - 1, 1, 0x3F80, 0), E(top, 0), E(0, 0)],
               [E(top, 0), P(0, 2, 0x3F80, 0), E(0, 0)],
               [E(top, 0), E(0, 0)]]
    trace = merge.simulate(streams, top)
    assert [d.tile for d in trace.done] == [top, 0]
    assert [(d.cycle, d.stream) for d in trace.drops] == [(1, 1)]
    assert outputs(trace) == [(3, 9, 0b0001), (5, 2, 0b0101)]


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_are_current(name):
    path = CASES / f"merge_{name}.svh"
    assert path.read_text() == gen_cases.generate(name)


@pytest.mark.skipif(shutil.which("verilator") is None, reason="Verilator not installed")
@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_lint_clean(name, tmp_path):
    wrapper = tmp_path / "lint_case.sv"
    wrapper.write_text(f'module lint_case;\n`include "merge_{name}.svh"\nendmodule\n')
    result = subprocess.run(["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDPARAM",
                             f"-I{CASES}", str(wrapper)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr


def test_cases_cover_their_conditions():
    built = {name: gen_cases.build_case(name) for name in gen_cases.CASES}
    assert built["stale_later"][1].drops and built["wrap"][1].drops
    case, trace = built["wrap"]
    assert any(d.tile == 0 for d in trace.done) and case["tile_start"] > tiles.TILE_MASK - 4
    case, trace = built["back_to_back"]
    gaps = [b.cycle - a.cycle for a, b in zip(trace.done, trace.done[1:])]
    assert min(gaps) == 1
    assert any(o.present == 0xF for o in built["random"][1].outputs)
    for case, trace in built.values():
        for words in case["streams"]:
            assert len(words) <= 400


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

NEIGHBOURS = [(1, 2, 3), (3, 0, 2), (0, 3, 1), (2, 1, 0)]


def build_nodes(start, config=None):
    nodes = []
    for node, peers in enumerate(NEIGHBOURS):
        base = config or EngineConfig()
        rank = (node,) + peers
        engine = Engine(EngineConfig(base.threshold_init, base.target_count, base.smooth_shift,
                                     base.lower_window, base.hist_base, base.pair_cap, rank))
        engine.restart(start)
        nodes.append(engine)
    return nodes


def exchange(nodes, gradients):
    """One allreduce tile on four nodes; returns each node's egress tile and dense tile."""
    egress = [engine.ingest(grad) for engine, grad in zip(nodes, gradients)]
    sent = [engine.egress_flits(e) for engine, e in zip(nodes, egress)]
    for node, engine in enumerate(nodes):
        for port, source in enumerate(NEIGHBOURS[node]):
            engine.receive(port, [flit.pack(f) for f in sent[source]])
    return egress, [engine.merge() for engine in nodes]


def expected_dense(egress):
    """Element sums by global rank, computed element by element."""
    beats = np.zeros((512, 32), dtype=np.uint16)
    values = {}
    for node, tile in enumerate(egress):
        for pairs in tile.pairs():
            for pair in pairs:
                values.setdefault(tiles.index_element(pair.index), [None] * 4)[node] = pair.value
    for element, by_node in values.items():
        total = fp.merge_sum(by_node, (0, 1, 2, 3))
        beats[element // 32, element % 32] = fp.fp32_to_bf16(total)
    return beats


def stream_arrays(egress, node, slice_index):
    values = np.zeros((4, 4096), dtype=np.uint16)
    present = np.zeros((4, 4096), dtype=bool)
    for i, source in enumerate((node,) + NEIGHBOURS[node]):
        result = egress[source].slices[slice_index]
        values[i, result.offsets] = result.values
        present[i, result.offsets] = True
    return values, present


def test_four_nodes_produce_identical_dense_tiles():
    rng = np.random.default_rng(7)
    nodes = build_nodes(tiles.TILE_MASK - 1)
    order_differs = False
    for step in range(4):
        egress, dense = exchange(nodes, node_gradients(rng, 0.004))
        assert all(d is not None for d in dense)
        assert len({d.tile for d in dense}) == 1
        for d in dense[1:]:
            assert np.array_equal(d.beats, dense[0].beats)
            assert np.array_equal(d.sums, dense[0].sums)
        assert np.array_equal(dense[0].beats, expected_dense(egress))
        assert sum(len(p) for e in egress for p in e.pairs()) > 400

        # Summing in each node's own stream order would not agree
        for s in range(4):
            naive = [fp.merge_sum_array(*stream_arrays(egress, n, s), (0, 1, 2, 3))[0]
                     for n in range(4)]
            order_differs |= any(not np.array_equal(naive[0], other) for other in naive[1:])
    assert dense[0].tile == 1
    assert order_differs


def test_rank_view_matters():
    rng = np.random.default_rng(8)
    nodes = build_nodes(0)
    egress, dense = exchange(nodes, node_gradients(rng, 0.004))
    values, present = stream_arrays(egress, 0, 0)
    ranked = fp.merge_sum_array(values, present, nodes[0].config.rank)[0]
    regrouped = fp.merge_sum_array(values, present, (3, 1, 2, 0))[0]
    assert np.array_equal(ranked, dense[0].sums[0])
    assert not np.array_equal(ranked, regrouped)


def test_transaction_merge_matches_cycle_merge():
    rng = np.random.default_rng(9)
    nodes = build_nodes(200)
    gradients = [bf16_array(rng, (512, 32), 0.008) for _ in range(4)]
    egress = [engine.ingest(grad) for engine, grad in zip(nodes, gradients)]
    engine = nodes[0]
    streams = []
    cycle = 0
    for node in (0,) + NEIGHBOURS[0]:
        result = egress[node].slices[2]
        words = [merge.pair_word(200, int(o), int(v), cycle + k // 3)
                 for k, (o, v) in enumerate(zip(result.offsets, result.values))]
        words.append(merge.end_word(200, cycle + len(words)))
        streams.append(words)
    trace = merge.simulate(streams, 200, ranks=engine.config.rank)

    sent = [e.egress_flits(t) for e, t in zip(nodes, egress)]
    for port, source in enumerate(NEIGHBOURS[0]):
        engine.receive(port, sent[source])
    dense = engine.merge()
    written = np.flatnonzero(dense.written[2])
    assert [o.offset for o in trace.outputs] == list(written)
    assert [o.total for o in trace.outputs] == [int(v) for v in dense.sums[2][written]]


def test_restart_drops_earlier_tiles():
    rng = np.random.default_rng(10)
    nodes = build_nodes(50)
    for _ in range(2):
        exchange(nodes, [bf16_array(rng, (512, 32), 0.006) for _ in range(4)])

    # Tile 52: node 0 sends part of its pairs, then takes a core reset
    gradients = [bf16_array(rng, (512, 32), 0.006) for _ in range(4)]
    egress = [engine.ingest(grad) for engine, grad in zip(nodes, gradients)]
    sent = [engine.egress_flits(e) for engine, e in zip(nodes, egress)]
    partial = [f for f in sent[0][:5] if not f.end_flags]
    for node in (1, 2, 3):
        nodes[node].receive(NEIGHBOURS[node].index(0), partial)

    restarted = nodes[0]
    restarted.restart(54)
    restarted.clear_status()
    assert not any(restarted.stale_drop)

    # The peers' tile 52 pairs reach the restarted node afterwards
    for port, source in enumerate(NEIGHBOURS[0]):
        restarted.receive(port, sent[source])
    assert all(restarted.stale_drop)
    dropped = sum(restarted.stale_drop_count)
    assert dropped == sum(len(p) + 1 for n in (1, 2, 3) for p in egress[n].pairs())

    # Peers finish tile 52 without node 0's marker: its tile 54 words end that stream
    for node in (1, 2, 3):
        for port, source in enumerate(NEIGHBOURS[node]):
            if source != 0:
                nodes[node].receive(port, sent[source])
    restart_gradient = bf16_array(rng, (512, 32), 0.006)
    egress_54 = restarted.ingest(restart_gradient)
    assert egress_54.tile == 54
    flits_54 = restarted.egress_flits(egress_54)
    for node in (1, 2, 3):
        nodes[node].receive(NEIGHBOURS[node].index(0), flits_54)
        assert nodes[node].merge().tile == 52

    # Tile 53 runs without node 0, then all four nodes meet again at tile 54
    peers_53 = {}
    for node in (1, 2, 3):
        peers_53[node] = nodes[node].ingest(bf16_array(rng, (512, 32), 0.006))
    for node in (1, 2, 3):
        for port, source in enumerate(NEIGHBOURS[node]):
            if source != 0:
                nodes[node].receive(port, nodes[source].egress_flits(peers_53[source]))
        assert nodes[node].merge().tile == 53
    for port, source in enumerate(NEIGHBOURS[0]):
        restarted.receive(port, nodes[source].egress_flits(peers_53[source]))
    assert sum(restarted.stale_drop_count) > dropped
    assert restarted.merge() is None

    egress = {0: egress_54}
    for node in (1, 2, 3):
        egress[node] = nodes[node].ingest(bf16_array(rng, (512, 32), 0.006))
    for node in range(4):
        for port, source in enumerate(NEIGHBOURS[node]):
            if node != 0 and source == 0:
                continue
            nodes[node].receive(port, nodes[source].egress_flits(egress[source]))
    dense = [engine.merge() for engine in nodes]
    assert all(d.tile == 54 for d in dense)
    for d in dense[1:]:
        assert np.array_equal(d.beats, dense[0].beats)
    assert np.array_equal(dense[0].beats, expected_dense([egress[n] for n in range(4)]))

    assert all(restarted.stale_drop)
    restarted.clear_status()
    assert not any(restarted.stale_drop)


def test_tile_start_load_ignored_while_started():
    engine = Engine()
    engine.restart(9)
    assert not engine.load_tile_start(100)
    assert engine.ingress_tile == 9


def test_dense_zero_for_unwritten_and_bf16_rounding():
    rng = np.random.default_rng(12)
    nodes = build_nodes(3)
    egress, dense = exchange(nodes, [bf16_array(rng, (512, 32), 0.005) for _ in range(4)])
    tile = dense[0]
    for s in range(4):
        quarter = host_quarter(tile.beats, s).reshape(-1)
        assert (quarter[~tile.written[s]] == 0).all()
        written = np.flatnonzero(tile.written[s])
        assert list(quarter[written]) == [fp.fp32_to_bf16(int(v)) for v in tile.sums[s][written]]
