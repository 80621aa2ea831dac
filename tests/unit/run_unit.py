# ============================================================================
# run_unit.py         Vectors, Verilator build and run per primitive
# ============================================================================

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import bas_numerics as bn  # noqa: E402

RTL = ["bas_pkg.sv", "bas_fp32_add.sv", "bas_fp32_mul.sv", "bas_bf16_mul.sv",
       "bas_fp32_rcp.sv", "bas_fp32_rsqrt.sv", "bas_weight_exp.sv", "bas_lane.sv"]

UNITS = ["add", "mul", "bf16_mul", "rcp", "rsqrt", "exp", "lane"]

LANE_SPACING = 3

# ============================================================================
# Operands
# ============================================================================

FP32_EDGE = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x00800001, 0x00FFFFFF, 0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF,
    0x40000000, 0x4B000000, 0x4B800000, 0x33800000, 0x34000000, 0x7F7FFFFF,
    0xFF7FFFFF, 0x7F000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0xFFFFFFFF, 0x1F800000, 0x20000000, 0x5F800000, 0x60000000, 0x3FFFFFFF,
    0x3F000000, 0x3F7FFFFF, 0x3FFFFFFE, 0x0C000000, 0x72000000, 0x01000000,
]

BF16_EDGE = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x3F80, 0xBF80, 0x3FFF,
    0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0xFFFF, 0x0100, 0x1F80,
    0x2000, 0x5F80, 0x6000, 0x7F00, 0x0080, 0x00FF, 0x4000, 0x4040,
]


def fp32(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice(FP32_EDGE)
    if kind < 0.30:
        return (rng.getrandbits(1) << 31) | (rng.randint(110, 145) << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


def bf16(rng):
    kind = rng.random()
    if kind < 0.05:
        return rng.choice(BF16_EDGE)
    if kind < 0.30:
        return (rng.getrandbits(1) << 15) | (rng.randint(100, 155) << 7) | rng.getrandbits(7)
    return rng.getrandbits(16)


def cancelling(rng):
    a = fp32(rng)
    exponent = min(max(((a >> 23) & 0xFF) + rng.randint(-2, 2), 0), 255)
    b = ((a ^ 0x80000000) & 0x807FFFFF) | (exponent << 23)
    return a, b ^ rng.getrandbits(rng.randint(0, 23))


def normal(rng):
    return (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)


# ============================================================================
# Vector sets: (a, b, expected)
# ============================================================================

def vectors(unit, count, rng):
    rows = []
    if unit == "add":
        pairs = [(a, b) for a in FP32_EDGE for b in FP32_EDGE]
        pairs += [(fp32(rng), fp32(rng)) for _ in range(count // 2)]
        pairs += [cancelling(rng) for _ in range(count // 2)]
        rows = [(a, b, bn.fp32_add(a, b)) for a, b in pairs]
    elif unit == "mul":
        pairs = [(a, b) for a in FP32_EDGE for b in FP32_EDGE]
        pairs += [(fp32(rng), fp32(rng)) for _ in range(count)]
        rows = [(a, b, bn.fp32_mul(a, b)) for a, b in pairs]
    elif unit == "bf16_mul":
        pairs = [(a, b) for a in BF16_EDGE for b in BF16_EDGE]
        pairs += [(bf16(rng), bf16(rng)) for _ in range(count)]
        rows = [(a, b, bn.bf16_mul(a, b)) for a, b in pairs]
    elif unit in ("rcp", "rsqrt"):
        function = bn.fp32_rcp if unit == "rcp" else bn.fp32_rsqrt
        inputs = list(FP32_EDGE)
        inputs += [(e << 23) | f for e in (1, 2, 125, 126, 127, 128, 129, 253, 254)
                   for f in (0, 1, 0x010000, 0x400000, 0x7FFFFF)]
        inputs += [normal(rng) & (0x7FFFFFFF if unit == "rsqrt" and rng.random() < 0.9 else 0xFFFFFFFF)
                   for _ in range(count)]
        inputs += [fp32(rng) for _ in range(count // 10)]
        rows = [(x, 0, function(x)) for x in inputs]
    elif unit == "exp":
        rows = [(l, 0, bn.exp_weight(l)) for l in range(1 << 16)]
    return rows


def write_vectors(path, rows):
    with open(path, "w") as handle:
        for a, b, expected in rows:
            handle.write(f"{a:08x}{b:08x}{expected:08x}\n")


# ============================================================================
# Lane stream
# ============================================================================

def lane_stream(count, rng, tag_width):
    """Sums of random length on the three adder phases, with idle cycles
    where a phase has no open sum. Rows: op_a, op_b, first, last, tag,
    valid, and the expected sums in order."""
    rows = []
    sums = []
    chains = [None] * LANE_SPACING
    tags = 0
    cycle = 0
    while len(rows) < count:
        # An open sum must take its next product exactly one adder latency on
        phase = cycle % LANE_SPACING
        cycle += 1
        if chains[phase] is None and rng.random() < 0.15:
            rows.append((0, 0, 0, 0, 0, 0))
            continue
        a = bf16(rng)
        b = bf16(rng)
        product = bn.bf16_mul(a, b)
        first = chains[phase] is None
        if first:
            chains[phase] = {"sum": bn.fp32_add(0x80000000, product), "left": rng.choice([1, 2, 3, 4, 13, 40])}
        else:
            chains[phase]["sum"] = bn.fp32_add(chains[phase]["sum"], product)
        chains[phase]["left"] -= 1
        last = chains[phase]["left"] == 0
        tag = tags % (1 << tag_width)
        if last:
            sums.append((chains[phase]["sum"], tag))
            chains[phase] = None
            tags += 1
        rows.append((a, b, int(first), int(last), tag, 1))

    # Close the open sums so that every issued product reaches a checked sum
    while any(chain is not None for chain in chains):
        phase = cycle % LANE_SPACING
        cycle += 1
        if chains[phase] is None:
            rows.append((0, 0, 0, 0, 0, 0))
            continue
        a = bf16(rng)
        b = bf16(rng)
        chains[phase]["sum"] = bn.fp32_add(chains[phase]["sum"], bn.bf16_mul(a, b))
        tag = tags % (1 << tag_width)
        sums.append((chains[phase]["sum"], tag))
        chains[phase] = None
        tags += 1
        rows.append((a, b, 0, 1, tag, 1))
    return rows, sums


def write_lane(path, rows, sums):
    with open(path, "w") as handle:
        for a, b, first, last, tag, valid in rows:
            word = (a << 48) | (b << 32) | (first << 29) | (last << 28) | (valid << 27) | tag
            handle.write(f"{word:016x}\n")
    with open(path.with_suffix(".sums"), "w") as handle:
        for value, tag in sums:
            handle.write(f"{(value << 32) | tag:016x}\n")


# ============================================================================
# Build and run
# ============================================================================

def run(unit, build, count, seed, hold, gap):
    rng = random.Random(seed)
    folder = build / unit
    folder.mkdir(parents=True, exist_ok=True)
    vector_file = folder / "vectors.hex"
    plusargs = [f"+vectors={vector_file}", f"+hold={hold}", f"+gap={gap}"]
    if unit == "lane":
        rows, sums = lane_stream(count, rng, 8)
        write_lane(vector_file, rows, sums)
        top = "bas_lane_tb"
        bench = ROOT / "tests/unit/bas_lane_tb.sv"
        parameters = []
        plusargs += [f"+count={len(rows)}", f"+sums={len(sums)}",
                     f"+expected={vector_file.with_suffix('.sums')}"]
        total = len(sums)
    else:
        rows = vectors(unit, count, rng)
        write_vectors(vector_file, rows)
        top = "bas_unit_tb"
        bench = ROOT / "tests/unit/bas_unit_tb.sv"
        parameters = [f'-GUNIT="{unit}"']
        plusargs += [f"+count={len(rows)}"]
        total = len(rows)

    build_command = ["verilator", "--binary", "--timing", "-j", "4", "--assert",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top,
                     "-Mdir", str(folder / "obj"), "-o", "sim", *parameters,
                     *[str(ROOT / "rtl" / name) for name in RTL], str(bench)]
    built = subprocess.run(build_command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stderr)
        print(f"{unit}: build FAIL")
        return False
    result = subprocess.run([str(folder / "obj" / "sim"), *plusargs, f"+verilator+seed+{seed}"],
                            capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    print("\n".join(lines[-6:]))
    passed = result.returncode == 0 and any(line.startswith("UNIT PASS") for line in lines)
    print(f"{unit}: {total} vectors {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Arithmetic primitives against model/bas_numerics.py")
    parser.add_argument("units", nargs="*", help=f"any of {' '.join(UNITS)}; all by default")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "unit")
    parser.add_argument("--count", type=int, default=30000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", type=int, default=10, help="percent of cycles with en low")
    parser.add_argument("--gap", type=int, default=10, help="percent of cycles without input")
    args = parser.parse_args()
    unknown = set(args.units) - set(UNITS)
    if unknown:
        parser.error(f"unknown unit {' '.join(sorted(unknown))}")
    results = [run(unit, args.build.resolve(), args.count, args.seed, args.hold, args.gap)
               for unit in (args.units or UNITS)]
    print("ALL PASS" if all(results) else "FAILURES")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
