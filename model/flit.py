# =============================================================================
# flit.py - egress and peer flit packing
# =============================================================================

from dataclasses import dataclass

from .tiles import SLICES, TILE_MASK, index_tile, is_later

FLIT_PAIRS = 10
COUNT_LSB = 480
TILE_LSB = 484
END_LSB = 502


@dataclass(frozen=True)
class Pair:
    index: int
    value: int

    @property
    def bits(self):
        return (self.index & 0xFFFFFFFF) << 16 | (self.value & 0xFFFF)


@dataclass(frozen=True)
class Flit:
    tile: int
    pairs: tuple
    end_flags: int
    last: bool


@dataclass(frozen=True)
class SwitchWord:
    """Egress buffer word: a pair, or an end marker of a tile."""
    end: bool
    tile: int
    pair: Pair = None


# -----------------------------------------------------------------------------
# Bit packing
# -----------------------------------------------------------------------------

def pack(flit):
    if len(flit.pairs) > FLIT_PAIRS:
        raise ValueError("a flit holds at most ten pairs")
    data = 0
    for k, pair in enumerate(flit.pairs):
        data |= pair.bits << (48 * k)
    data |= len(flit.pairs) << COUNT_LSB
    data |= (flit.tile & TILE_MASK) << TILE_LSB
    data |= (flit.end_flags & 0xF) << END_LSB
    return data


def unpack(data, last=False):
    count = (data >> COUNT_LSB) & 0xF
    if count > FLIT_PAIRS:
        raise ValueError("flit count above ten")
    tile = (data >> TILE_LSB) & TILE_MASK
    end_flags = (data >> END_LSB) & 0xF
    pairs = []
    for k in range(count):
        bits = (data >> (48 * k)) & ((1 << 48) - 1)
        pairs.append(Pair(bits >> 16, bits & 0xFFFF))
    return Flit(tile, tuple(pairs), end_flags, last)


# -----------------------------------------------------------------------------
# Tile-ordered packer
# -----------------------------------------------------------------------------

def pack_stream(buffers, first_tile):
    """Flits from four egress buffers, every word already waiting.

    Each round reads at most one word per slice in slice order. A pair of a
    later tile waits, an end marker of the served tile sets its flag, and a
    flit closes when it holds ten pairs or no word of the tile is waiting.
    """
    queues = [list(words) for words in buffers]
    heads = [0] * SLICES
    flits = []
    tile = first_tile

    while any(heads[s] < len(queues[s]) for s in range(SLICES)):
        ended = 0
        progress = True
        while ended != 0xF and progress:
            pairs = []
            flags = 0
            progress = False
            while len(pairs) < FLIT_PAIRS:
                read = False
                for s in range(SLICES):
                    if ended >> s & 1 or heads[s] >= len(queues[s]):
                        continue
                    word = queues[s][heads[s]]
                    if is_later(word.tile, tile):
                        continue
                    if word.end:
                        flags |= 1 << s
                        ended |= 1 << s
                    elif len(pairs) < FLIT_PAIRS:
                        pairs.append(word.pair)
                    else:
                        continue
                    heads[s] += 1
                    read = True
                if not read:
                    break
            if pairs or flags:
                flits.append(Flit(tile, tuple(pairs), flags, ended == 0xF))
                progress = True
        if ended != 0xF:
            raise ValueError(f"tile {tile} has no end marker in every buffer")
        tile = (tile + 1) & TILE_MASK
    return flits


def unpack_stream(flits):
    """Per-slice words in arrival order: pairs of each flit, then its end markers."""
    slices = [[] for _ in range(SLICES)]
    for flit in flits:
        for pair in flit.pairs:
            if index_tile(pair.index) != flit.tile:
                raise ValueError("pair tile differs from the flit header")
            slices[(pair.index >> 3) & 3].append(SwitchWord(False, flit.tile, pair))
        for s in range(SLICES):
            if flit.end_flags >> s & 1:
                slices[s].append(SwitchWord(True, flit.tile))
    return slices
