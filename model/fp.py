# =============================================================================
# fp.py - bit-exact FP32 and BF16 arithmetic
# =============================================================================

import numpy as np

QUIET_NAN32 = 0x7FC00000
QUIET_NAN16 = 0x7FC0
SIGN32 = 0x80000000
MAGNITUDE32 = 0x7FFFFFFF


# -----------------------------------------------------------------------------
# Scalar helpers
# -----------------------------------------------------------------------------

def is_nan32(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_inf32(bits):
    return (bits & MAGNITUDE32) == 0x7F800000


def flush32(bits):
    if (bits & 0x7F800000) == 0:
        return bits & SIGN32
    return bits


def bf16_to_fp32(bits):
    bits &= 0xFFFF
    if (bits & 0x7F80) == 0:
        return (bits & 0x8000) << 16
    return bits << 16


def fp32_to_bf16(bits):
    bits &= 0xFFFFFFFF
    if is_nan32(bits):
        return QUIET_NAN16
    return (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16


# -----------------------------------------------------------------------------
# Scalar FP32 add
# -----------------------------------------------------------------------------

def fp32_add(a, b):
    """Integer-only reference of the fp32_add unit."""
    a = flush32(a & 0xFFFFFFFF)
    b = flush32(b & 0xFFFFFFFF)

    if is_nan32(a) or is_nan32(b):
        return QUIET_NAN32
    if is_inf32(a) and is_inf32(b):
        return a if a == b else QUIET_NAN32
    if is_inf32(a):
        return a
    if is_inf32(b):
        return b

    if (a & MAGNITUDE32) == 0 and (b & MAGNITUDE32) == 0:
        return a & b & SIGN32
    if (a & MAGNITUDE32) == 0:
        return b
    if (b & MAGNITUDE32) == 0:
        return a

    # Exact sum in units of 2^-149
    def scaled(bits):
        exponent = (bits >> 23) & 0xFF
        mantissa = (bits & 0x7FFFFF) | 0x800000
        value = mantissa << (exponent - 1)
        return -value if bits & SIGN32 else value

    total = scaled(a) + scaled(b)
    if total == 0:
        return 0
    sign = SIGN32 if total < 0 else 0
    magnitude = abs(total)

    # Results below 2^-126 are exact here, so flushing needs no rounding step
    if magnitude < (1 << 23):
        return sign

    shift = max(magnitude.bit_length() - 24, 0)
    quotient = magnitude >> shift
    if shift:
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == (1 << 24):
            quotient >>= 1
            shift += 1

    exponent = shift + 1
    if exponent >= 255:
        return sign | 0x7F800000
    return sign | (exponent << 23) | (quotient & 0x7FFFFF)


# -----------------------------------------------------------------------------
# Array forms
# -----------------------------------------------------------------------------

def _as_u32(bits):
    return np.asarray(bits, dtype=np.uint32)


def _nan_mask(bits):
    return ((bits & np.uint32(0x7F800000)) == np.uint32(0x7F800000)) & \
           ((bits & np.uint32(0x007FFFFF)) != 0)


def flush32_array(bits):
    bits = _as_u32(bits)
    subnormal = (bits & np.uint32(0x7F800000)) == 0
    return np.where(subnormal, bits & np.uint32(SIGN32), bits).astype(np.uint32)


def bf16_to_fp32_array(bits):
    bits = np.asarray(bits, dtype=np.uint32) & np.uint32(0xFFFF)
    subnormal = (bits & np.uint32(0x7F80)) == 0
    widened = np.where(subnormal, bits & np.uint32(0x8000), bits)
    return (widened << np.uint32(16)).astype(np.uint32)


def fp32_to_bf16_array(bits):
    bits = _as_u32(bits).astype(np.uint64)
    rounded = (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16
    nan = _nan_mask(_as_u32(bits.astype(np.uint32)))
    return np.where(nan, QUIET_NAN16, rounded).astype(np.uint16)


def fp32_add_array(a, b):
    """Vector form of fp32_add built on NumPy float32 addition."""
    a = flush32_array(a)
    b = flush32_array(b)

    # Round to nearest even with gradual underflow, then apply the flush rules
    with np.errstate(all="ignore"):
        total = (a.view(np.float32) + b.view(np.float32)).view(np.uint32)

    nan = _nan_mask(a) | _nan_mask(b) | _nan_mask(total)
    total = np.where(nan, np.uint32(QUIET_NAN32), total)
    tiny = (total & np.uint32(0x7F800000)) == 0
    total = np.where(tiny, total & np.uint32(SIGN32), total)
    return total.astype(np.uint32)


# -----------------------------------------------------------------------------
# Rank-ordered merge sum
# -----------------------------------------------------------------------------

def merge_sum(values, ranks):
    """Sum of up to four BF16 values, one per stream (None when absent).

    ranks[i] is the rank of stream i. Returns FP32 bits, or None when every
    stream is absent.
    """
    by_rank = [None] * 4
    for stream, value in enumerate(values):
        if value is not None:
            by_rank[ranks[stream]] = bf16_to_fp32(value)

    def add(first, second):
        if first is None:
            return second
        if second is None:
            return first
        return fp32_add(first, second)

    return add(add(by_rank[0], by_rank[1]), add(by_rank[2], by_rank[3]))


def merge_sum_array(values, present, ranks):
    """Vector form of merge_sum.

    values and present have shape (4, N) in stream order. Returns the FP32 sums
    and a mask of offsets that hold at least one value.
    """
    values = np.asarray(values)
    present = np.asarray(present, dtype=bool)
    order = [0] * 4
    for stream in range(4):
        order[ranks[stream]] = stream
    widened = [bf16_to_fp32_array(values[order[rank]]) for rank in range(4)]
    here = [present[order[rank]] for rank in range(4)]

    def add(first, first_here, second, second_here):
        both = fp32_add_array(first, second)
        total = np.where(first_here & second_here, both,
                         np.where(first_here, first, second))
        return total.astype(np.uint32), first_here | second_here

    low, low_here = add(widened[0], here[0], widened[1], here[1])
    high, high_here = add(widened[2], here[2], widened[3], here[3])
    return add(low, low_here, high, high_here)
