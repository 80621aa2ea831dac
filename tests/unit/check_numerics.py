# ============================================================================
# check_numerics.py   Arithmetic model against exact references
# ============================================================================

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import bas_numerics as bn  # noqa: E402

# ============================================================================
# Exact reference
# ============================================================================

NAN = "nan"


def decode(bits):
    """FP32 bits to Fraction, +-inf as strings, NaN; subnormals read as zero."""
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return NAN if fraction else ("+inf" if sign > 0 else "-inf")
    if exponent == 0:
        return ("zero", sign)
    return sign * Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def encode(value, zero_sign):
    """Round a Fraction to FP32 with flush to zero, RNE, unbounded exponent."""
    if value == 0:
        return 0x80000000 if zero_sign < 0 else 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = math.floor(math.log2(magnitude))
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = round(magnitude / Fraction(2) ** (exponent - 23))
    if scaled == 1 << 24:
        scaled >>= 1
        exponent += 1
    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | 0x7F800000
    return sign | ((exponent + 127) << 23) | (scaled - (1 << 23))


def is_zero(value):
    return isinstance(value, tuple)


def reference_add(a, b):
    x = decode(a)
    y = decode(b)
    if NAN in (x, y):
        return bn.CANONICAL_NAN
    if isinstance(x, str) or isinstance(y, str):
        infinities = {v for v in (x, y) if isinstance(v, str)}
        if len(infinities) == 2:
            return bn.CANONICAL_NAN
        return 0x7F800000 if "+inf" in infinities else 0xFF800000
    if is_zero(x) and is_zero(y):
        return 0x80000000 if x[1] < 0 and y[1] < 0 else 0
    if is_zero(x):
        return encode(y, 1)
    if is_zero(y):
        return encode(x, 1)
    total = x + y
    return encode(total, 1)


def reference_mul(a, b):
    x = decode(a)
    y = decode(b)
    sign = -1 if (a ^ b) >> 31 else 1
    if NAN in (x, y):
        return bn.CANONICAL_NAN
    if isinstance(x, str) or isinstance(y, str):
        if is_zero(x) or is_zero(y):
            return bn.CANONICAL_NAN
        return 0x7F800000 if sign > 0 else 0xFF800000
    if is_zero(x) or is_zero(y):
        return 0x80000000 if sign < 0 else 0
    return encode(x * y, sign)


# ============================================================================
# Vectors
# ============================================================================

EDGE = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x00FFFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
    0x40000000, 0x4B000000, 0x4B800000, 0x33800000, 0x34000000, 0x7F7FFFFF,
    0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFFFFFFF, 0x1F800000, 0x20000000, 0x5F800000, 0x60000000, 0x3FFFFFFF,
]


def random_fp32(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice(EDGE)
    if kind < 0.25:
        return (rng.getrandbits(1) << 31) | (rng.randint(100, 150) << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def near_pair(rng):
    """Operands of close exponents and opposite signs, for cancellation."""
    a = random_fp32(rng)
    shift = rng.randint(-2, 2)
    exponent = min(max(((a >> 23) & 0xFF) + shift, 0), 255)
    b = ((a ^ 0x80000000) & 0x807FFFFF) | (exponent << 23)
    b ^= rng.getrandbits(rng.randint(0, 23))
    return a, b


# ============================================================================
# Checks
# ============================================================================

def check_add_mul(rng, count):
    failures = 0
    pairs = [(a, b) for a in EDGE for b in EDGE]
    pairs += [(random_fp32(rng), random_fp32(rng)) for _ in range(count)]
    pairs += [near_pair(rng) for _ in range(count // 2)]
    for a, b in pairs:
        got = bn.fp32_add(a, b)
        want = reference_add(a, b)
        if got != want:
            failures += 1
            print(f"add {a:08x} {b:08x}: model {got:08x} reference {want:08x}")
        got = bn.fp32_mul(a, b)
        want = reference_mul(a, b)
        if got != want:
            failures += 1
            print(f"mul {a:08x} {b:08x}: model {got:08x} reference {want:08x}")
    print(f"add, mul: {len(pairs)} pairs, {failures} mismatches")
    return failures


def check_bf16(rng, count):
    failures = 0
    for _ in range(count):
        a = rng.getrandbits(16)
        b = rng.getrandbits(16)
        if bn.bf16_mul(a, b) != reference_mul(a << 16, b << 16):
            failures += 1
        x = random_fp32(rng)
        value = decode(x)
        if isinstance(value, Fraction):
            want = bn.round_bf16(x)
            exact = encode(value, 1)
            upper = (exact >> 16) << 16
            candidates = [upper, upper + 0x10000]
            magnitudes = [Fraction(2) ** 128 if (c & 0x7FFFFFFF) == 0x7F800000
                          else decode(c & 0x7FFFFFFF) for c in candidates]
            distance = [abs(abs(value) - m) for m in magnitudes]
            if distance[0] < distance[1] or (
                    distance[0] == distance[1] and not (upper >> 16) & 1):
                reference = upper >> 16
            else:
                reference = (upper >> 16) + 1
            if want != reference:
                failures += 1
                print(f"round_bf16 {x:08x}: model {want:04x} reference {reference:04x}")
    print(f"bf16_mul, round_bf16: {count} vectors, {failures} mismatches")
    return failures


def check_rcp_rsqrt(rng, count):
    worst_rcp = 0.0
    worst_rsqrt = 0.0
    failures = 0
    inputs = [(rng.randint(1, 254) << 23) | rng.getrandbits(23) for _ in range(count)]
    inputs += [(e << 23) | f for e in (1, 2, 126, 127, 128, 253, 254)
               for f in (0, 1, 0x400000, 0x7FFFFF)]
    for x in inputs:
        value = decode(x)
        got = decode(bn.fp32_rcp(x))
        if not is_zero(got):
            worst_rcp = max(worst_rcp, abs(float(got * value - 1)))
        elif 1 / value >= Fraction(2) ** -126 * (1 + Fraction(1, 10000)):
            failures += 1
            print(f"rcp {x:08x} flushed")
        root = math.sqrt(float(value))
        got = decode(bn.fp32_rsqrt(x))
        worst_rsqrt = max(worst_rsqrt, abs(float(got) * root - 1))
        negative = bn.fp32_rcp(x | 0x80000000)
        if negative != bn.fp32_rcp(x) ^ 0x80000000:
            failures += 1
    specials = {
        (bn.fp32_rcp, 0x00000000): 0x7F800000, (bn.fp32_rcp, 0x80000000): 0xFF800000,
        (bn.fp32_rcp, 0x00000001): 0x7F800000, (bn.fp32_rcp, 0x7F800000): 0x00000000,
        (bn.fp32_rcp, 0xFF800000): 0x80000000, (bn.fp32_rcp, 0x7FC00001): bn.CANONICAL_NAN,
        (bn.fp32_rsqrt, 0x00000000): 0x7F800000, (bn.fp32_rsqrt, 0x80000000): 0xFF800000,
        (bn.fp32_rsqrt, 0x807FFFFF): 0xFF800000, (bn.fp32_rsqrt, 0x7F800000): 0x00000000,
        (bn.fp32_rsqrt, 0xFF800000): bn.CANONICAL_NAN, (bn.fp32_rsqrt, 0xBF800000): bn.CANONICAL_NAN,
        (bn.fp32_rsqrt, 0xFFC00000): bn.CANONICAL_NAN,
    }
    for (function, x), want in specials.items():
        if function(x) != want:
            failures += 1
            print(f"{function.__name__} {x:08x}: {function(x):08x} expected {want:08x}")
    print(f"rcp: {len(inputs)} inputs, worst relative error {worst_rcp:.3e}")
    print(f"rsqrt: {len(inputs)} inputs, worst relative error {worst_rsqrt:.3e}")
    if worst_rcp >= 1e-4 or worst_rsqrt >= 1e-6:
        failures += 1
    return failures


def check_compare(rng, count):
    failures = 0
    for _ in range(count):
        a = random_fp32(rng)
        b = a if rng.random() < 0.1 else random_fp32(rng)
        x = decode(a)
        y = decode(b)
        if NAN in (x, y):
            want = False
        else:
            order = {"-inf": -2, "+inf": 2}
            key_x = (order[x], 0) if isinstance(x, str) else (0, 0 if is_zero(x) else x)
            key_y = (order[y], 0) if isinstance(y, str) else (0, 0 if is_zero(y) else y)
            want = key_x > key_y
        failures += bn.fp32_gt(a, b) != want
        failures += bn.is_finite(a) != (not isinstance(x, str))
        flipped = bn.neg(a)
        if x == NAN:
            failures += flipped != bn.CANONICAL_NAN
        else:
            failures += flipped != (bn.flush(a) ^ 0x80000000)
    print(f"fp32_gt, is_finite, neg: {count} vectors, {failures} mismatches")
    return failures


def check_exp():
    failures = 0
    worst_relative = 0.0
    worst_ulp = 0.0
    above = []
    for l in range(1 << 16):
        value = bn.bf16_to_float(l)
        got = bn.exp_weight(l)
        if math.isnan(value):
            failures += got != 0
            continue
        clamped = min(max(value, bn.EXP_THETA_MIN), bn.EXP_THETA_MAX)
        exact = math.exp(clamped)
        result = bn.bf16_to_float(got)
        if exact < 2.0 ** -126 * (1 - 2.0 ** -8):
            failures += got != 0
            continue
        if exact < 2.0 ** -126 * (1 + 2.0 ** -8):
            continue
        relative = abs(result / exact - 1)
        ulp = 2.0 ** (math.frexp(result)[1] - 8)
        worst_relative = max(worst_relative, relative)
        worst_ulp = max(worst_ulp, abs(result - exact) / ulp)
        if relative >= 2.0 ** -8:
            above.append(value)
    print(f"exp_weight: all 65536 inputs, worst relative error {worst_relative:.4e} "
          f"({worst_relative * 256:.4f} x 2^-8), worst {worst_ulp:.3f} ulp")
    print(f"exp_weight: inputs above 2^-8 relative error: {above}")
    if worst_ulp >= 0.6 or any(abs(v) < 80 for v in above):
        failures += 1
    return failures


def main():
    rng = random.Random(20260)
    failures = check_add_mul(rng, 40000)
    failures += check_bf16(rng, 40000)
    failures += check_rcp_rsqrt(rng, 40000)
    failures += check_compare(rng, 40000)
    failures += check_exp()
    print("NUMERICS PASS" if failures == 0 else f"NUMERICS FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
