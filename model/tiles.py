# =============================================================================
# tiles.py - tile numbering and element addressing
# =============================================================================

TILE_BITS = 18
TILE_MODULUS = 1 << TILE_BITS
TILE_MASK = TILE_MODULUS - 1

ELEMENTS_PER_TILE = 16384
BEATS_PER_TILE = 512
ELEMENTS_PER_BEAT = 32
SLICES = 4
LANES = 8
OFFSETS_PER_SLICE = ELEMENTS_PER_TILE // SLICES


# -----------------------------------------------------------------------------
# Tile arithmetic
# -----------------------------------------------------------------------------

def tile_add(tile, count):
    return (tile + count) & TILE_MASK


def tile_difference(first, second):
    """Signed 18-bit difference first - second, in -2^17 .. 2^17-1."""
    difference = (first - second) & TILE_MASK
    if difference & (TILE_MODULUS >> 1):
        difference -= TILE_MODULUS
    return difference


def is_earlier(first, second):
    return tile_difference(first, second) < 0


def is_later(first, second):
    return tile_difference(first, second) > 0


# -----------------------------------------------------------------------------
# Element addressing
# -----------------------------------------------------------------------------

def element_slice(element):
    return (element >> 3) & 3


def element_offset(element):
    return ((element >> 5) << 3) | (element & 7)


def offset_element(offset, slice_index):
    return ((offset >> 3) << 5) | (slice_index << 3) | (offset & 7)


def make_index(tile, element):
    return ((tile & TILE_MASK) << 14) | (element & 0x3FFF)


def index_tile(index):
    return (index >> 14) & TILE_MASK


def index_element(index):
    return index & 0x3FFF
