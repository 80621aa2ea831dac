#!/usr/bin/env python3
# ============================================================================
# worst_paths.py      Worst paths by mode and corner, with their class
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift", "capture", "bist"]

# The unit prefixes of the flat netlist, by class
UNIT_CLASSES = [
    (re.compile(r"u_macro|u_bank\d_col\d\.(read|rdata)|u_store\d\.(read|rdata)"), "memory"),
    (re.compile(r"u_cholesky"), "Cholesky"),
    (re.compile(r"u_lane_sched\.(g_lane|u_lane)|u_lane\b|\.u_accumulate|\.u_multiply"), "lane loop"),
]


def path_class(launch, capture, start, end):
    ports = [name for name in (start, end) if "." not in name and "/" not in name]
    if launch != capture:
        return "crossing"
    if ports:
        return "port"
    for pattern, name in UNIT_CLASSES:
        if pattern.search(start) or pattern.search(end):
            return name
    unit = re.match(r"u_(\w+?)[./]", end) or re.match(r"u_(\w+?)[./]", start)
    return unit.group(1) if unit else "other"


def run_one(args, mode, corner):
    log = args.out / f"{mode}_{corner}.log"
    env = dict(os.environ,
               PATHS_TECH_LEF=args.tech_lef, PATHS_LEFS=" ".join(args.lef),
               PATHS_LIBS=" ".join(args.slow_libs if corner == "SS" else args.fast_libs),
               PATHS_DEF=args.def_file, PATHS_SPEF=args.spef,
               PATHS_SDC=str(ROOT / "constraints" / f"bas_{mode}.sdc"),
               PATHS_COUNT=str(args.count))
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_splash",
                                 str(ROOT / "scripts" / "worst_paths.tcl")],
                                stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    paths = []
    for line in log.read_text().splitlines():
        if line.startswith("PATH "):
            _, check, slack, launch, capture, start, end = line.split()
            paths.append((check, float(slack), launch, capture, start, end))
    return mode, corner, status, paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    jobs = [(mode, corner) for mode in MODES for corner in ("SS", "FF")]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(args, *job), jobs))

    # Setup at SS and hold at FF are the binding checks of each corner.
    faults = 0
    lines = []
    for mode, corner, status, paths in results:
        check = "max" if corner == "SS" else "min"
        chosen = [path for path in paths if path[0] == check]
        if status != 0 or len(chosen) < args.count:
            print(f"PATHS FAIL {mode} {corner}: exit {status}, {len(chosen)} paths, see {args.out}")
            faults += 1
            continue
        for _, slack, launch, capture, start, end in chosen:
            kind = path_class(launch, capture, start, end)
            lines.append(f"{mode:8s} {corner} {'setup' if check == 'max' else 'hold ':5s} "
                         f"{slack:+8.1f} ps  {kind:10s} {start} -> {end}")
    (args.out / "worst_paths.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)
    print("PATHS PASS")


if __name__ == "__main__":
    main()
