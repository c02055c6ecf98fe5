# =============================================================================
# gen_cases.py - merge unit trace case generator
# =============================================================================

import argparse
import random
from pathlib import Path

from .merge import STREAMS, end_word, pair_word, simulate
from .tiles import TILE_MASK, tile_add

COMMAND = "python3 -m model.gen_cases"
DEFAULT_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
OFFSETS = 4096
PAIR_CAP = 63


# -----------------------------------------------------------------------------
# Stream building
# -----------------------------------------------------------------------------

def random_value(rng):
    sign = rng.getrandbits(1) << 15
    exponent = rng.randint(0x70, 0x86)
    return sign | (exponent << 7) | rng.getrandbits(7)


def shared_offsets(rng, count):
    return sorted(rng.sample(range(OFFSETS), count))


def tile_pairs(rng, pool, count):
    """A sorted draw of offsets, mostly from a pool the streams share."""
    picked = set()
    for _ in range(count):
        if pool and rng.random() < 0.75:
            picked.add(rng.choice(pool))
        else:
            picked.add(rng.randrange(OFFSETS))
    return sorted(picked)


class StreamBuilder:
    """Pushes words into one stream with a running push cycle."""

    def __init__(self, rng, cycle=0, words_per_cycle=1, gap=0.0, pause=0):
        self.rng = rng
        self.cycle = cycle
        self.words_per_cycle = words_per_cycle
        self.gap = gap
        self.pause = pause
        self.words = []
        self.in_cycle = 0

    def _slot(self):
        if self.in_cycle >= self.words_per_cycle or \
           (self.words and self.rng.random() < self.gap):
            self.cycle += 1 + (self.rng.randrange(self.pause + 1) if self.pause else 0)
            self.in_cycle = 0
        self.in_cycle += 1
        return self.cycle

    def wait(self, cycles):
        self.cycle += cycles
        self.in_cycle = 0

    def align(self, cycle):
        self.cycle = cycle
        self.in_cycle = 0

    def pair(self, tile, offset, value):
        self.words.append(pair_word(tile, offset, value, self._slot()))

    def end(self, tile):
        self.words.append(end_word(tile, self._slot()))

    def tile(self, tile, offsets, with_end=True):
        for offset in offsets:
            self.pair(tile, offset, random_value(self.rng))
        if with_end:
            self.end(tile)


def local_builder(rng, cycle=0):
    # The local queue takes a whole compacted beat (up to 9 words) per cycle
    return StreamBuilder(rng, cycle, words_per_cycle=9, gap=0.6, pause=3)


def peer_builder(rng, cycle=0, gap=0.2, pause=2):
    return StreamBuilder(rng, cycle, words_per_cycle=1, gap=gap, pause=pause)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def case_random(rng):
    start = 1000
    builders = [local_builder(rng)] + [peer_builder(rng) for _ in range(3)]
    for t in range(5):
        tile = tile_add(start, t)
        pool = shared_offsets(rng, 50)
        for builder in builders:
            builder.tile(tile, tile_pairs(rng, pool, rng.randint(30, PAIR_CAP)))
    return dict(tile_start=start, streams=[b.words for b in builders], rank=(2, 0, 3, 1),
                title="random streams with shared offsets")


def case_late_peer(rng):
    start = 77
    builders = [local_builder(rng), peer_builder(rng), peer_builder(rng, cycle=400),
                peer_builder(rng, gap=0.05)]
    for t in range(4):
        tile = tile_add(start, t)
        pool = shared_offsets(rng, 40)
        for index, builder in enumerate(builders):
            if index == 3 and t == 2:
                builder.wait(250)
            builder.tile(tile, tile_pairs(rng, pool, rng.randint(20, 60)))
    return dict(tile_start=start, streams=[b.words for b in builders], rank=(0, 1, 2, 3),
                title="one peer starts late and one pauses")


def case_stale_later(rng):
    start = 500
    builders = [local_builder(rng)] + [peer_builder(rng) for _ in range(3)]

    # Leftovers of earlier tiles ahead of the first tile
    builders[1].tile(start - 2, tile_pairs(rng, [], 12))
    builders[1].tile(start - 1, tile_pairs(rng, [], 9))
    builders[2].end(start - 1)
    builders[3].pair(start - 3, 17, random_value(rng))

    for t in range(4):
        tile = tile_add(start, t)
        pool = shared_offsets(rng, 40)
        for index, builder in enumerate(builders):
            if index == 2 and t == 1:
                # Peer 1 skips tile start+1 entirely, its next word is a later tile
                continue
            if index == 3 and t == 2:
                # Peer 2 sends a stale word in the middle of its stream
                builder.pair(tile_add(start, 0), 5, random_value(rng))
            builder.tile(tile, tile_pairs(rng, pool, rng.randint(10, 40)))
    return dict(tile_start=start, streams=[b.words for b in builders], rank=(3, 2, 1, 0),
                title="stale heads and later-tile heads")


def case_wrap(rng):
    start = TILE_MASK - 2
    builders = [local_builder(rng)] + [peer_builder(rng) for _ in range(3)]

    # Tile 2^18 - 4 is one earlier than the start, so these words are stale
    builders[2].tile(tile_add(start, -1), tile_pairs(rng, [], 6))

    for t in range(6):
        tile = tile_add(start, t)
        pool = shared_offsets(rng, 30)
        for index, builder in enumerate(builders):
            if index == 1 and t == 4:
                # Stale word from the far side of the wrap
                builder.pair(tile_add(start, 1), 9, random_value(rng))
            builder.tile(tile, tile_pairs(rng, pool, rng.randint(8, 35)))
    return dict(tile_start=start, streams=[b.words for b in builders], rank=(1, 3, 0, 2),
                title="tile numbers wrap across 2^18")


def case_back_to_back(rng):
    start = 40000
    builders = [StreamBuilder(rng, words_per_cycle=9)] + \
               [StreamBuilder(rng, words_per_cycle=1) for _ in range(3)]
    for t in range(24):
        tile = tile_add(start, t)
        pool = shared_offsets(rng, 8)
        for builder in builders:
            count = rng.choice([0, 0, 1, 2, 5, 8])
            builder.tile(tile, tile_pairs(rng, pool, count))
    return dict(tile_start=start, streams=[b.words for b in builders], rank=(0, 1, 2, 3),
                title="short and empty tiles back to back")


def case_all_end(rng):
    start = 9
    builders = [StreamBuilder(rng, words_per_cycle=1) for _ in range(STREAMS)]

    def align(extra):
        cycle = max(b.cycle for b in builders) + extra
        for builder in builders:
            builder.align(cycle)

    for t in range(16):
        tile = tile_add(start, t)
        kind = t % 4
        align(1 + t % 3)
        if kind == 0:
            # Only end markers, all pushed in one cycle
            for builder in builders:
                builder.end(tile)
        elif kind == 1:
            # Equal offsets in lockstep, so all four markers become heads together
            offsets = sorted(set(shared_offsets(rng, 4)) | {4095})
            for builder in builders:
                builder.tile(tile, offsets)
        elif kind == 2:
            # No end markers, the next tile's words end this one
            pool = shared_offsets(rng, 6)
            for builder in builders:
                builder.tile(tile, tile_pairs(rng, pool, 3), with_end=False)
        else:
            pool = shared_offsets(rng, 6)
            for builder in builders:
                builder.tile(tile, sorted(set(tile_pairs(rng, pool, 3)) | {0}))

    # Close the last tile after a pause with all markers pushed together
    align(20)
    for builder in builders:
        builder.end(tile_add(start, 16))
    return dict(tile_start=start, streams=[b.words for b in builders], rank=(0, 2, 1, 3),
                title="every head ended at once")


def case_hold(rng):
    start = 123456
    builders = [local_builder(rng)] + [peer_builder(rng, gap=0.1) for _ in range(3)]
    for t in range(3):
        tile = tile_add(start, t)
        pool = shared_offsets(rng, 60)
        for builder in builders:
            builder.tile(tile, tile_pairs(rng, pool, rng.randint(40, PAIR_CAP)))
    horizon = max(w.cycle for b in builders for w in b.words) + 200
    hold = sorted(rng.sample(range(horizon), horizon // 5))
    return dict(tile_start=start, streams=[b.words for b in builders], rank=(0, 1, 2, 3),
                hold=hold, title="downstream hold in random cycles")


CASES = {
    "random": case_random,
    "late_peer": case_late_peer,
    "stale_later": case_stale_later,
    "wrap": case_wrap,
    "back_to_back": case_back_to_back,
    "all_end": case_all_end,
    "hold": case_hold,
}

SEEDS = {name: 0x5CA0 + number for number, name in enumerate(CASES)}


# -----------------------------------------------------------------------------
# Writer
# -----------------------------------------------------------------------------

def _list(items, width=12):
    lines = []
    for start in range(0, len(items), width):
        lines.append(", ".join(items[start:start + width]))
    return "{" + (",\n      ").join(lines) + "}"


def _hex(value, bits):
    return f"{bits}'h{value:0{(bits + 3) // 4}X}"


def _padded(items, size, blank):
    return items + [blank] * (size - len(items))


def _declare(lines, kind, name, dims, body):
    lines.append(f"localparam {kind:<12} {name} {dims} = '{body};")
    lines.append("")


def build_case(name, rng_seed=None):
    rng = random.Random(SEEDS[name] if rng_seed is None else rng_seed)
    case = CASES[name](rng)
    streams = case["streams"]
    rank = case["rank"]
    hold = case.get("hold", [])
    trace = simulate(streams, case["tile_start"], hold, rank)
    if any(trace.remaining):
        raise RuntimeError(f"case {name} leaves words in its queues")
    return case, trace


def render_case(name, case, trace):
    streams = case["streams"]
    rank = case["rank"]
    hold = case.get("hold", [])
    counts = [len(words) for words in streams]
    width = max(max(counts), 1)
    rank_field = rank[0] | rank[1] << 2 | rank[2] << 4 | rank[3] << 6

    lines = [
        "// " + "=" * 77,
        f"// merge_{name}.svh - generated merge trace, {case['title']}",
        "// " + "=" * 77,
        f"// Generated by `{COMMAND}` from the reference model. Do not edit.",
        "",
        f"localparam int          TILE_START = {case['tile_start']};",
        f"localparam logic [7:0]  RANK       = {_hex(rank_field, 8)};",
        f"localparam int          N_IN [4]   = '{{{', '.join(str(c) for c in counts)}}};",
        f"localparam int          MAX_IN     = {width};",
        f"localparam int          N_HOLD     = {len(hold)};",
        f"localparam int          N_OUT      = {len(trace.outputs)};",
        f"localparam int          N_DONE     = {len(trace.done)};",
        f"localparam int          N_DROP     = {len(trace.drops)};",
        f"localparam int          END_CYCLE  = {trace.last_cycle};",
        "",
    ]

    def stream_table(kind, name, field, bits):
        rows = []
        for words in streams:
            cells = [field(w) for w in words]
            cells = _padded(cells, width, 0)
            text = [str(v) if bits is None else _hex(v, bits) for v in cells]
            rows.append(_list(text))
        _declare(lines, kind, name, "[4][MAX_IN]", "{\n    '" + ",\n    '".join(rows) + "}")

    stream_table("int", "IN_CYCLE", lambda w: w.cycle, None)
    stream_table("logic", "IN_END", lambda w: int(w.end), 1)
    stream_table("logic [17:0]", "IN_TILE", lambda w: w.tile, 18)
    stream_table("logic [11:0]", "IN_OFFSET", lambda w: w.offset, 12)
    stream_table("logic [15:0]", "IN_VALUE", lambda w: w.value, 16)

    def flat(kind, name, count, cells, bits):
        size = max(count, 1)
        cells = _padded(list(cells), size, 0)
        text = [str(v) if bits is None else _hex(v, bits) for v in cells]
        _declare(lines, kind, name, f"[{size}]", _list(text))

    flat("int", "HOLD_CYCLE", len(hold), hold, None)

    outputs = trace.outputs
    flat("int", "OUT_CYCLE", len(outputs), (o.cycle for o in outputs), None)
    flat("logic [11:0]", "OUT_OFFSET", len(outputs), (o.offset for o in outputs), 12)
    flat("logic [3:0]", "OUT_PRESENT", len(outputs), (o.present for o in outputs), 4)
    rows = [_list([_hex(v, 16) for v in o.values]) for o in outputs] or \
           [_list([_hex(0, 16)] * STREAMS)]
    _declare(lines, "logic [15:0]", "OUT_VALUE", f"[{max(len(outputs), 1)}][4]",
             "{\n    '" + ",\n    '".join(rows) + "}")
    flat("logic [31:0]", "OUT_SUM", len(outputs), (o.total for o in outputs), 32)

    flat("int", "DONE_CYCLE", len(trace.done), (d.cycle for d in trace.done), None)
    flat("logic [17:0]", "DONE_TILE", len(trace.done), (d.tile for d in trace.done), 18)

    flat("int", "DROP_CYCLE", len(trace.drops), (d.cycle for d in trace.drops), None)
    flat("int", "DROP_STREAM", len(trace.drops), (d.stream for d in trace.drops), None)

    return "\n".join(lines).rstrip() + "\n"


def generate(name):
    case, trace = build_case(name)
    return render_case(name, case, trace)


def main():
    parser = argparse.ArgumentParser(description="Write the merge unit trace cases.")
    parser.add_argument("--output", type=Path, default=DEFAULT_DIRECTORY)
    arguments = parser.parse_args()

    arguments.output.mkdir(parents=True, exist_ok=True)
    for name in CASES:
        path = arguments.output / f"merge_{name}.svh"
        path.write_text(generate(name))
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
