#!/usr/bin/env python3
# ============================================================================
# check_vt.py         SLVT share of the standard cells
# ============================================================================

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
SKIPPED = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return masters
            if inside and line.lstrip().startswith("-"):
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"check_vt: unreadable component line: {line.strip()}")
                masters.append(fields[2])
    raise SystemExit(f"check_vt: no COMPONENTS section in {path}")


def netlist_masters(path):
    masters = []
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match:
                masters.append(match.group(1))
    if not masters:
        raise SystemExit(f"check_vt: no cell instances found in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("design", help="placed or routed DEF, or a gate-level Verilog netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    masters = def_masters(args.design) if args.design.endswith(".def") else netlist_masters(args.design)
    counts = Counter()
    for master in masters:
        if master.startswith("fakeram") or SKIPPED.match(master):
            continue
        match = CELL.match(master)
        if not match:
            raise SystemExit(f"check_vt: cell {master} has no known threshold flavour")
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        raise SystemExit("check_vt: no standard cells counted")
    share = 100.0 * counts["SLVT"] / total
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f}%")
    print(f"total {total:8d}")
    if share > args.max_slvt_pct:
        print(f"FAIL  SLVT share {share:.1f}% above {args.max_slvt_pct:.1f}%")
        return 1
    print(f"pass  SLVT share {share:.1f}% within {args.max_slvt_pct:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
