# ============================================================================
# bas_numerics.py     Bit-exact FP32, BF16 and exponential arithmetic
# ============================================================================

"""Arithmetic of the solver on integer bit patterns.

FP32 values are 32-bit integers, BF16 values 16-bit integers. Subnormal
inputs read as zero of the same sign. A result is rounded to nearest even
at 24 (FP32) or 8 (BF16) significant bits with an unbounded exponent, and
then becomes a zero of its sign if its magnitude is below 2^-126, or an
infinity if it is 2^128 or more. Every NaN result is 0x7FC00000.
"""

import struct
import sys
from decimal import Decimal, getcontext
from fractions import Fraction

# ============================================================================
# Encodings
# ============================================================================

SIGN_BIT      = 0x80000000
MAGNITUDE     = 0x7FFFFFFF
EXPONENT_MASK = 0x7F800000
FRACTION_MASK = 0x007FFFFF
INFINITY      = 0x7F800000
CANONICAL_NAN = 0x7FC00000
BF16_NAN      = 0x7FC0

ONE          = 0x3F800000
TWO          = 0x40000000
THREE_HALVES = 0x3FC00000


def _fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & FRACTION_MASK


def is_nan(x):
    return (x & EXPONENT_MASK) == EXPONENT_MASK and (x & FRACTION_MASK) != 0


def is_inf(x):
    return (x & MAGNITUDE) == INFINITY


def is_finite(x):
    return (x & EXPONENT_MASK) != EXPONENT_MASK


def flush(x):
    """Subnormal input read as zero of the same sign."""
    if (x & EXPONENT_MASK) == 0:
        return x & SIGN_BIT
    return x


def _pack(sign, significand, scale):
    """Round sign * significand * 2^scale (significand > 0) to FP32."""
    width = significand.bit_length()
    if width > 24:
        shift = width - 24
        kept = significand >> shift
        rest = significand - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = significand << (24 - width)
        scale -= 24 - width

    # value = kept * 2^scale with kept in [2^23, 2^24)
    exponent = scale + 23 + 127
    if exponent < 1:
        return sign << 31
    if exponent > 254:
        return (sign << 31) | INFINITY
    return (sign << 31) | (exponent << 23) | (kept & FRACTION_MASK)


def _significand(x):
    """Normal or zero FP32 as (sign, integer significand, scale)."""
    sign, exponent, fraction = _fields(x)
    if exponent == 0:
        return sign, 0, 0
    return sign, (1 << 23) | fraction, exponent - 150


# ============================================================================
# FP32 add, multiply, negate
# ============================================================================

def fp32_add(a, b):
    a = flush(a)
    b = flush(b)

    # special operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_inf(a) and is_inf(b):
        return a if a == b else CANONICAL_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b
    if (a & MAGNITUDE) == 0 and (b & MAGNITUDE) == 0:
        return a & b
    if (a & MAGNITUDE) == 0:
        return b
    if (b & MAGNITUDE) == 0:
        return a

    # exact sum, then one rounding
    sign_a, sig_a, scale_a = _significand(a)
    sign_b, sig_b, scale_b = _significand(b)
    scale = min(scale_a, scale_b)
    value_a = sig_a << (scale_a - scale)
    value_b = sig_b << (scale_b - scale)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return _pack(1 if total < 0 else 0, abs(total), scale)


def fp32_mul(a, b):
    a = flush(a)
    b = flush(b)
    sign = (a ^ b) >> 31

    # special operands
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    zero_a = (a & MAGNITUDE) == 0
    zero_b = (b & MAGNITUDE) == 0
    if is_inf(a) or is_inf(b):
        if zero_a or zero_b:
            return CANONICAL_NAN
        return (sign << 31) | INFINITY
    if zero_a or zero_b:
        return sign << 31

    # exact product, then one rounding
    _, sig_a, scale_a = _significand(a)
    _, sig_b, scale_b = _significand(b)
    return _pack(sign, sig_a * sig_b, scale_a + scale_b)


def neg(x):
    if is_nan(x):
        return CANONICAL_NAN
    return flush(x) ^ SIGN_BIT


def fp32_gt(a, b):
    """IEEE a > b, false when either is NaN; subnormals compare as zero."""
    if is_nan(a) or is_nan(b):
        return False
    return _order(flush(a)) > _order(flush(b))


def _order(x):
    magnitude = x & MAGNITUDE
    return -magnitude if x & SIGN_BIT else magnitude


# ============================================================================
# BF16
# ============================================================================

def bf16_mul(a, b):
    """Product of two BF16 values as FP32; exact unless it leaves the range."""
    return fp32_mul((a & 0xFFFF) << 16, (b & 0xFFFF) << 16)


def round_bf16(x):
    x = flush(x)
    if is_nan(x):
        return BF16_NAN
    upper = x >> 16
    lower = x & 0xFFFF
    if (x & EXPONENT_MASK) == EXPONENT_MASK:
        return upper
    if lower > 0x8000 or (lower == 0x8000 and (upper & 1)):
        upper += 1
    return upper


# ============================================================================
# Reciprocal
# ============================================================================

# The significand m in [1, 2) selects a seed y0 ~ 1/m from its upper
# RCP_INDEX_BITS fraction bits. One Newton step y = y0 * (2 - m * y0) runs
# on m alone, and the exponent of x is applied at the end.

RCP_INDEX_BITS = 7
RCP_SEED_BITS  = 10


def rcp_seed_table():
    """Seed of interval [a, b): 2 / (a + b), the point of equal end error,
    as the upper RCP_SEED_BITS fraction bits of a value in (0.5, 1)."""
    entries = 1 << RCP_INDEX_BITS
    table = []
    for index in range(entries):
        low = 1 + Fraction(index, entries)
        high = 1 + Fraction(index + 1, entries)
        seed = 2 / (low + high)
        table.append(round(seed * (1 << (RCP_SEED_BITS + 1))) - (1 << RCP_SEED_BITS))
    return table


RCP_SEED = rcp_seed_table()


def fp32_rcp(x):
    """1/x. Zero gives infinity and infinity zero, both of the sign of x."""
    x = flush(x)
    sign, exponent, fraction = _fields(x)
    if is_nan(x):
        return CANONICAL_NAN
    if exponent == 0:
        return (sign << 31) | INFINITY
    if exponent == 0xFF:
        return sign << 31

    # Newton step on the significand
    significand = ONE | fraction
    seed = 0x3F000000 | (RCP_SEED[fraction >> (23 - RCP_INDEX_BITS)] << (23 - RCP_SEED_BITS))
    product = fp32_mul(significand, seed)
    correction = fp32_add(TWO, neg(product))
    estimate = fp32_mul(seed, correction)

    # exponent of x
    result_exponent = ((estimate >> 23) & 0xFF) - (exponent - 127)
    if result_exponent < 1:
        return sign << 31
    return (sign << 31) | (result_exponent << 23) | (estimate & FRACTION_MASK)


# ============================================================================
# Reciprocal square root
# ============================================================================

# x = m' * 2^E' with E' even and m' in [1, 4). The seed y0 ~ 1/sqrt(m') is
# selected by the parity of the exponent of x and the upper
# RSQRT_INDEX_BITS fraction bits. Two Newton steps
# y = y * (3/2 - h * (y * y)) with h = m'/2 follow, and the exponent
# -E'/2 is applied at the end.

RSQRT_INDEX_BITS = 5
RSQRT_SEED_BITS  = 10
RSQRT_STEPS      = 2


def _decimal_sqrt(value):
    return Decimal(value.numerator).sqrt() / Decimal(value.denominator).sqrt()


def rsqrt_seed_table():
    """Entry {odd, index}: 2 / (sqrt(a) + sqrt(b)) over interval [a, b) of m',
    as the upper RSQRT_SEED_BITS fraction bits of a value in (0.5, 1)."""
    getcontext().prec = 40
    entries = 1 << RSQRT_INDEX_BITS
    table = []
    for odd in (0, 1):
        for index in range(entries):
            low = (1 + Fraction(index, entries)) * (1 + odd)
            high = (1 + Fraction(index + 1, entries)) * (1 + odd)
            seed = 2 / (_decimal_sqrt(low) + _decimal_sqrt(high))
            scaled = int((seed * (1 << (RSQRT_SEED_BITS + 1))).to_integral_value())
            table.append(scaled - (1 << RSQRT_SEED_BITS))
    return table


RSQRT_SEED = rsqrt_seed_table()


def fp32_rsqrt(x):
    """1/sqrt(x). +0 gives +inf and -0 gives -inf, +inf gives +0, any other
    negative input or NaN gives NaN."""
    x = flush(x)
    sign, exponent, fraction = _fields(x)
    if is_nan(x):
        return CANONICAL_NAN
    if exponent == 0:
        return (sign << 31) | INFINITY
    if sign:
        return CANONICAL_NAN
    if exponent == 0xFF:
        return 0

    # E = exponent - 127 is odd when the biased exponent is even
    odd = 1 - (exponent & 1)
    half = ((126 + odd) << 23) | fraction
    index = (odd << RSQRT_INDEX_BITS) | (fraction >> (23 - RSQRT_INDEX_BITS))
    estimate = 0x3F000000 | (RSQRT_SEED[index] << (23 - RSQRT_SEED_BITS))

    # Newton steps on the significand
    for _ in range(RSQRT_STEPS):
        square = fp32_mul(estimate, estimate)
        scaled = fp32_mul(half, square)
        correction = fp32_add(THREE_HALVES, neg(scaled))
        estimate = fp32_mul(estimate, correction)

    # exponent of x, halved
    result_exponent = ((estimate >> 23) & 0xFF) - ((exponent - 127 - odd) >> 1)
    return (result_exponent << 23) | (estimate & FRACTION_MASK)


# ============================================================================
# Weight exponential
# ============================================================================

# Range-reduced hyperbolic CORDIC after "FPGA Fixed-Point Technology of
# Exponential Function Achieved by CORDIC Algorithm": section 2 splits
# theta into Q ln2 + gamma with the constants 94548 and 45426, section 3.1
# merges the x and y channels. theta saturates to [EXP_THETA_MIN,
# EXP_THETA_MAX], so the result is always finite; below about -87.34 it is
# flushed to +0.

EXP_THETA_FRACTION = 16
EXP_THETA_MIN      = -96
EXP_THETA_MAX      = 88
EXP_INV_LN2        = 94548
EXP_LN2            = 45426
EXP_FRACTION       = 20
EXP_ITERATIONS     = (1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 13)


def exp_atanh_table():
    """round(atanh(2^-i) * 2^EXP_FRACTION) for i = 0..13 (entry 0 unused)."""
    getcontext().prec = 40
    table = [0]
    for i in range(1, max(EXP_ITERATIONS) + 1):
        step = Decimal(1) / (Decimal(2) ** i)
        value = ((1 + step) / (1 - step)).ln() / 2
        table.append(int((value * (1 << EXP_FRACTION)).to_integral_value()))
    return table


def exp_inverse_gain():
    """round(2^EXP_FRACTION / K), K = product of sqrt(1 - 2^-2i) over the iterations."""
    getcontext().prec = 40
    gain = Decimal(1)
    for i in EXP_ITERATIONS:
        gain *= (1 - Decimal(1) / (Decimal(4) ** i)).sqrt()
    return int((Decimal(1 << EXP_FRACTION) / gain).to_integral_value())


EXP_ATANH    = exp_atanh_table()
EXP_INV_GAIN = exp_inverse_gain()


def exp_theta(l):
    """BF16 log confidence to theta with 16 fraction bits, magnitude truncated."""
    sign = (l >> 15) & 1
    exponent = (l >> 7) & 0xFF
    fraction = l & 0x7F
    if exponent == 0xFF:
        if fraction:
            return None
        return EXP_THETA_MIN << EXP_THETA_FRACTION if sign else EXP_THETA_MAX << EXP_THETA_FRACTION
    if exponent == 0:
        return 0
    shift = exponent - 127 - 7 + EXP_THETA_FRACTION
    significand = 0x80 | fraction
    magnitude = significand << shift if shift >= 0 else significand >> -shift
    if sign:
        return -min(magnitude, -EXP_THETA_MIN << EXP_THETA_FRACTION)
    return min(magnitude, EXP_THETA_MAX << EXP_THETA_FRACTION)


def exp_weight(l):
    """e^l for BF16 l, as BF16. NaN gives +0."""
    theta = exp_theta(l & 0xFFFF)
    if theta is None:
        return 0

    # range reduction
    product = theta * EXP_INV_LN2
    power = product >> 32
    remainder = (product >> 16) & 0xFFFF
    gamma = (remainder * EXP_LN2) >> 16

    # merged x = y channel
    x = EXP_INV_GAIN
    z = gamma << (EXP_FRACTION - EXP_THETA_FRACTION)
    for i in EXP_ITERATIONS:
        if z >= 0:
            x += x >> i
            z -= EXP_ATANH[i]
        else:
            x -= x >> i
            z += EXP_ATANH[i]

    # 2^power * x / 2^EXP_FRACTION to BF16
    shift = x.bit_length() - 8
    kept = x >> shift
    rest = x - (kept << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and (kept & 1)):
        kept += 1
    if kept == 0x100:
        kept = 0x80
        shift += 1
    exponent = power + shift - EXP_FRACTION + 7 + 127
    assert exponent <= 254
    if exponent < 1:
        return 0
    return (exponent << 7) | (kept & 0x7F)


# ============================================================================
# Conversions for tests
# ============================================================================

def from_float(value):
    """Python float to FP32 bits (round to nearest even, as struct does)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def bf16_to_float(bits):
    return to_float((bits & 0xFFFF) << 16)


def bf16_from_float(value):
    return round_bf16(from_float(value))


# ============================================================================
# ROM contents for the RTL
# ============================================================================

def _sv_array(name, width, values):
    lines = [f"  localparam logic [{width - 1}:0] {name} [{len(values)}] = '{{"]
    for start in range(0, len(values), 8):
        row = ", ".join(f"{width}'d{value}" for value in values[start:start + 8])
        tail = "," if start + 8 < len(values) else ""
        lines.append(f"    {row}{tail}")
    lines.append("  };")
    return "\n".join(lines)


def sv_tables():
    return "\n\n".join([
        _sv_array("RCP_SEED", RCP_SEED_BITS, RCP_SEED),
        _sv_array("RSQRT_SEED", RSQRT_SEED_BITS, RSQRT_SEED),
        _sv_array("EXP_ATANH", EXP_FRACTION, EXP_ATANH),
        f"  localparam int EXP_INV_GAIN = {EXP_INV_GAIN};",
    ])


if __name__ == "__main__":
    if sys.argv[1:] == ["tables"]:
        print(sv_tables())
    else:
        print("usage: bas_numerics.py tables")
