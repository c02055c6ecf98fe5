# =============================================================================
# merge.py - cycle-exact merge unit and head queues
# =============================================================================

from dataclasses import dataclass, field

from . import fp
from .tiles import is_earlier, is_later, tile_add

STREAMS = 4


@dataclass(frozen=True)
class QueueWord:
    end: bool
    tile: int
    offset: int
    value: int
    cycle: int


@dataclass(frozen=True)
class MergeOutput:
    cycle: int
    offset: int
    present: int
    values: tuple
    total: int


@dataclass(frozen=True)
class TileDone:
    cycle: int
    tile: int


@dataclass(frozen=True)
class StaleDrop:
    cycle: int
    stream: int


@dataclass
class MergeTrace:
    outputs: list = field(default_factory=list)
    done: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    last_cycle: int = 0
    remaining: list = field(default_factory=list)
    final_tile: int = 0


def pair_word(tile, offset, value, cycle):
    return QueueWord(False, tile, offset, value, cycle)


def end_word(tile, cycle):
    return QueueWord(True, tile, 0, 0, cycle)


# -----------------------------------------------------------------------------
# Head classification
# -----------------------------------------------------------------------------

def classify(word, current_tile):
    """Merge inputs for one head: (valid, end, end_pop, stale)."""
    if word is None:
        return False, False, False, False
    if is_earlier(word.tile, current_tile):
        return False, False, False, True
    if is_later(word.tile, current_tile):
        return True, True, False, False
    if word.end:
        return True, True, True, False
    return True, False, False, False


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def simulate(streams, tile_start, hold_cycles=(), ranks=(0, 1, 2, 3), idle_limit=4):
    """Run the merge unit against four replayed queues.

    streams holds four lists of QueueWord in push order. A word pushed in
    cycle c can be the head from cycle c + 1. A head popped or dropped in
    cycle c is replaced in cycle c + 1. Decisions made in cycle c appear on
    the registered outputs in cycle c + 1, which is the cycle recorded.
    """
    for words in streams:
        for first, second in zip(words, words[1:]):
            if second.cycle < first.cycle:
                raise ValueError("push cycles must not decrease within a stream")

    hold = set(hold_cycles)
    head = [0] * STREAMS
    current = tile_start
    trace = MergeTrace()
    last_push = max((w.cycle for words in streams for w in words), default=0)
    idle = 0
    cycle = 0

    while True:
        heads = []
        for i in range(STREAMS):
            ready = head[i] < len(streams[i]) and streams[i][head[i]].cycle < cycle
            heads.append(streams[i][head[i]] if ready else None)
        state = [classify(word, current) for word in heads]

        advance = [False] * STREAMS
        for i in range(STREAMS):
            if state[i][3]:
                advance[i] = True
                trace.drops.append(StaleDrop(cycle, i))

        go = all(s[0] for s in state) and cycle not in hold
        if go and all(s[1] for s in state):
            trace.done.append(TileDone(cycle + 1, current))
            for i in range(STREAMS):
                advance[i] = advance[i] or state[i][2]
            current = tile_add(current, 1)
        elif go:
            low = min(heads[i].offset for i in range(STREAMS) if not state[i][1])
            present = 0
            values = [0] * STREAMS
            for i in range(STREAMS):
                if not state[i][1] and heads[i].offset == low:
                    present |= 1 << i
                    values[i] = heads[i].value
                    advance[i] = True
            present_values = [values[i] if present >> i & 1 else None for i in range(STREAMS)]
            total = fp.merge_sum(present_values, ranks)
            trace.outputs.append(MergeOutput(cycle + 1, low, present, tuple(values), total))

        for i in range(STREAMS):
            if advance[i]:
                head[i] += 1

        # Stop once nothing can change: all words pushed and the state is static
        if any(advance) or cycle <= last_push:
            idle = 0
        else:
            idle += 1
        if idle >= idle_limit and cycle > max(hold, default=-1):
            break
        cycle += 1

    last_event = max([o.cycle for o in trace.outputs] + [d.cycle for d in trace.done] + [0])
    trace.last_cycle = max(cycle, last_event)
    trace.remaining = [len(streams[i]) - head[i] for i in range(STREAMS)]
    trace.final_tile = current
    return trace
