#!/usr/bin/env python3
# ============================================================================
# check_clock.py      Clock insertion delay and skew against limits
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
HEADER = re.compile(r"^CLOCK (\w+) registers (\d+)$")
LATENCY = re.compile(r"^(-?[\d.]+)\s+(-?[\d.]+) latency$")


def main():
    parser = argparse.ArgumentParser(description="Report clock insertion delay and spread of a routed layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "bas_func.sdc"))
    # Tree targets: insertion within 400 ps and spread within 100 ps, the
    # macros' clock pins included.
    parser.add_argument("--max-latency-ps", type=float, default=400.0)
    parser.add_argument("--max-spread-ps", type=float, default=100.0)
    parser.add_argument("--log", default="build/clock_report.log")
    args = parser.parse_args()

    for path in (args.def_file, args.spef, args.sdc):
        if not Path(path).is_file():
            raise SystemExit(f"check_clock: missing input {path}")

    lib_dir = PLATFORM / "lib" / "NLDM"
    libs = sorted(str(p) for p in lib_dir.glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    libs += [str(lib_dir / "fakeram_256x64.lib"), str(lib_dir / "fakeram_256x128.lib")]
    lefs = [str(PLATFORM / "lef" / name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]
    env = dict(os.environ,
               CLOCK_TECH_LEF=str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"),
               CLOCK_LEFS=" ".join(lefs), CLOCK_LIBS=" ".join(libs),
               CLOCK_DEF=args.def_file, CLOCK_SPEF=args.spef, CLOCK_SDC=args.sdc)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    with open(args.log, "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_splash", str(ROOT / "scripts" / "clock_report.tcl")],
                                cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"check_clock: the timer exited with {status}, see {args.log}")

    # The first latency line after a clock's header is its rise-to-rise
    # figure over the register and macro clock pins.
    found = {}
    clock = None
    for line in open(args.log):
        header = HEADER.match(line.strip())
        if header:
            clock = header.group(1)
            found[clock] = (int(header.group(2)), None, None)
            continue
        latency = LATENCY.match(line.strip())
        if latency and clock and found[clock][1] is None:
            found[clock] = (found[clock][0], float(latency.group(1)), float(latency.group(2)))
    failed = False
    for clock in ("core_clk", "pclk"):
        if clock not in found or found[clock][0] == 0 or found[clock][1] is None:
            print(f"CLOCK FAIL no latency of {clock} registers found")
            failed = True
            continue
        pins, low, high = found[clock]
        spread = high - low
        verdict = "pass" if high <= args.max_latency_ps and spread <= args.max_spread_ps else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict:4s}  {clock}: {pins} registers, insertion {low:.1f} to {high:.1f} ps, spread {spread:.1f} ps "
              f"(limits {args.max_latency_ps:.0f} and {args.max_spread_ps:.0f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
