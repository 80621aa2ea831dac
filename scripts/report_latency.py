#!/usr/bin/env python3
# ============================================================================
# report_latency.py   Pixel-buffer latencies from the bench runs
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LATENCY = re.compile(r"^LATENCY (pixbuf_operand|pixbuf_increment) (\d+)$")


def fail(message):
    print(f"LATENCY FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Maximum pixel-buffer latencies in the bench runs")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "latency")
    parser.add_argument("--runs", nargs="+", default=["workload", "backpressure"])
    parser.add_argument("--max-operand", type=int, default=5)
    parser.add_argument("--max-increment", type=int, default=36)
    args = parser.parse_args()

    # Sources and runs
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    sources = [ROOT / name for name in design["files"] + bench["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail(f"missing source {' '.join(missing)}")
    runs = []
    for name in args.runs:
        chosen = [line for line in bench["plusargs"] if line.split()[0] == f"+test={name}"]
        if len(chosen) != 1:
            fail(f"run {name} is not in design.json")
        runs.append(chosen[0])

    # Build with assertions, and the kit cells that the RTL instantiates
    cells = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    models = [cells / name for name in ("asap7sc7p5t_SEQ_RVT_TT_220101.v",
                                        "asap7sc7p5t_AO_RVT_TT_201020.v",
                                        "asap7sc7p5t_INVBUF_RVT_TT_201020.v")]
    for model in models:
        if not model.is_file():
            fail(f"missing cell models {model}")
    args.build.mkdir(parents=True, exist_ok=True)
    build_log = args.build / "build.log"
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4",
               "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(args.build / "obj"), "-o", "sim",
               *[item for model in models for item in ("-v", str(model))], *map(str, sources)]
    with open(build_log, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"build failed, see {build_log}")

    # Runs
    worst = {"pixbuf_operand": None, "pixbuf_increment": None}
    for plusargs in runs:
        name = plusargs.split()[0].split("=")[1]
        result = subprocess.run([str(args.build / "obj" / "sim"), *plusargs.split()],
                                cwd=ROOT, capture_output=True, text=True)
        (args.build / f"{name}.log").write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        bench_lines = [line.strip() for line in lines if not line.startswith("- ")]
        if result.returncode != 0 or not bench_lines or bench_lines[-1] != "BENCH PASS":
            fail(f"run {name} ended with status {result.returncode} without BENCH PASS")
        seen = 0
        for line in lines:
            if "LATENCY" not in line:
                continue
            match = LATENCY.match(line.strip())
            if not match:
                fail(f"unparsed line in {name}: {line.strip()}")
            kind, value = match.group(1), int(match.group(2))
            worst[kind] = value if worst[kind] is None else max(worst[kind], value)
            seen += 1
        print(f"{name}: {seen} latency lines")

    # Verdict
    for kind, value in worst.items():
        if value is None:
            fail(f"no LATENCY {kind} line")
    operand = worst["pixbuf_operand"]
    increment = worst["pixbuf_increment"]
    figure = f"operand {operand} (limit {args.max_operand}), increment {increment} (limit {args.max_increment})"
    if operand > args.max_operand or increment > args.max_increment:
        fail(figure)
    print(f"LATENCY PASS {figure}")


if __name__ == "__main__":
    main()
