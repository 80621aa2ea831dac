#!/usr/bin/env python3
# ============================================================================
# scan_shift.py       Shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef"]
CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACRO_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v"]
CHAINS = 16

# Fill, tap and decap cells have no logic and no model.
NETLIST_TCL = """
read_lef {tech}
foreach lef {{{lefs}}} {{ read_lef $lef }}
read_def {def_file}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[$master getType] ni {{CORE CORE_TIEHIGH CORE_TIELOW BLOCK}}}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options).returncode


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\\S+|\d+'[bdh][0-9a-fA-FxzXZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|[().,;={}]|\S")


def statements(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                fail(f"unparsed text before endmodule: {' '.join(statement[:8])}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        fail(f"unparsed text at the end: {' '.join(statement[:8])}")


def read_netlist(path):
    cells = {}
    aliases = []
    for tokens in statements(path.read_text()):
        head = tokens[0]
        if head in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if head == "assign" and len(tokens) == 4 and tokens[2] == "=":
            aliases.append((tokens[3], tokens[1]))
            continue
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            fail(f"unparsed statement: {' '.join(tokens[:8])}")
        pins = {}
        body = tokens[3:-1]
        while body:
            if len(body) < 4 or body[0] != "." or body[2] != "(" or ")" not in body:
                fail(f"unparsed connection in {tokens[1]}: {' '.join(body[:8])}")
            close = body.index(")")
            value = body[3:close]
            if len(value) == 1:
                pins[body[1]] = value[0]
            elif value and (value[0] != "{" or value[-1] != "}"):
                fail(f"unparsed connection in {tokens[1]}: {' '.join(body[:close + 1])}")
            body = body[close + 1:]
            if body and body.pop(0) != ",":
                fail(f"unparsed connection in {tokens[1]}")
        cells[tokens[1]] = (head, pins)
    return cells, aliases


# ============================================================================
# Chains
# ============================================================================

def output_pins(models):
    outputs = {}
    for model in models:
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", model.read_text(), re.S):
            outputs[module] = set(re.findall(r"\w+", " ".join(re.findall(r"\boutput\b([^;]*);", body))))
    return outputs


def trace_chains(cells, aliases, outputs):
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (master, pins) in cells.items():
        driving = outputs.get(re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", master), set())
        for pin, net in pins.items():
            (drivers if pin in driving else loads)[net].append((name, master, pin))
    following = defaultdict(list)
    for source, target in aliases:
        following[source].append(target)
        drivers[target].append(("assign", source, ""))

    # Ends reachable from a net through buffers, inverters and aliases
    def ends(net, parity):
        if len(drivers[net]) != 1:
            fail(f"scan net {net} has {len(drivers[net])} drivers: "
                 f"{' '.join(name for name, _, _ in drivers[net])}")
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, None, parity))
        for target in following[net]:
            found += ends(target, parity)
        for name, master, pin in loads[net]:
            if master.startswith("SDFH") and pin == "SI":
                found.append((name, cells[name][1].get("QN"), parity ^ 1))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and "Y" in cells[name][1]:
                found += ends(cells[name][1]["Y"], parity ^ master.startswith(("INV", "CKINV")))
        return found

    chains = []
    for k in range(CHAINS):
        net = f"scan_in[{k}]"
        drivers[net].append(("port", "", ""))
        length = 0
        parity = 0
        while True:
            found = ends(net, parity)
            if len(found) != 1:
                fail(f"chain {k} has {len(found)} successors after {length} flops (net {net})")
            name, net, parity = found[0]
            if net is None:
                break
            length += 1
            if length > len(cells):
                fail(f"chain {k} loops")
        if name != f"scan_out[{k}]":
            fail(f"chain {k} ends at {name}")
        chains.append((length, parity))
    return chains


# ============================================================================
# Simulation
# ============================================================================

def simulate(netlist, folder, patterns, cycles):
    # The models exist in one threshold flavour, and the flavours are alike in logic.
    simulated = folder / "simulated.v"
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", netlist.read_text())

    # Without delays, a flop behind a clock gate sees its neighbour's new
    # value in the same step and the chain loses a stage, so each scan flop
    # gets 10 ps of clock to output here.
    wrappers = []
    for size in sorted(set(re.findall(r"\bSDFHx(\d+)_ASAP7_75t_R\b", text))):
        wrappers.append(f"module SDFHx{size}_shift (output QN, input D, SE, SI, CLK);\n"
                        f"  wire raw;\n"
                        f"  SDFHx{size}_ASAP7_75t_R u_cell (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                        f"  assign #0.01 QN = raw;\n"
                        f"endmodule\n")
    text = re.sub(r"\bSDFHx(\d+)_ASAP7_75t_R\b", r"SDFHx\1_shift", text)
    simulated.write_text("`timescale 1ns/1ps\n" + "".join(wrappers) + text)
    with open(folder / "scan_in.hex", "w") as handle:
        for cycle in range(cycles):
            handle.write(f"{sum(patterns[k][cycle] << k for k in range(CHAINS)):04x}\n")

    models = [PLATFORM / "verilog" / "stdcell" / name for name in CELL_MODELS]
    # The model runs for a few thousand cycles, so the compiler does not optimise it.
    command = ["verilator", "--binary", "--timing", "-j", "4", "--timescale", "1ns/1ps",
               "--output-groups", "32", "-CFLAGS", "-O0",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "bas_scan_tb",
               "-Mdir", str(folder / "obj"), "-o", "sim"]
    for model in models:
        command += ["-v", str(model)]
    command += [str(ROOT / name) for name in MACRO_MODELS]
    command += [str(simulated), str(ROOT / "tests" / "scan" / "bas_scan_tb.sv")]
    if run(command, folder / "build.log") != 0:
        fail(f"build failed, see {folder / 'build.log'}")
    result = subprocess.run([str(folder / "obj" / "sim"), f"+cycles={cycles}",
                             f"+pattern={folder / 'scan_in.hex'}", "+verilator+rand+reset+2"],
                            capture_output=True, text=True)
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"simulation ended with status {result.returncode}, see {folder / 'sim.log'}")

    outputs = {}
    for line in result.stdout.splitlines():
        if line.startswith("- "):
            continue
        match = re.fullmatch(r"SHIFT (\d+) ([0-9a-f]{4})", line.strip())
        if not match:
            fail(f"unparsed simulation line: {line.strip()}")
        outputs[int(match.group(1))] = int(match.group(2), 16)
    if sorted(outputs) != list(range(cycles)):
        fail(f"simulation reported {len(outputs)} of {cycles} cycles")
    return [[(outputs[cycle] >> k) & 1 for cycle in range(cycles)] for k in range(CHAINS)]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed DEF")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", type=Path, help="placed DEF")
    source.add_argument("--netlist", type=Path, help="netlist written from it")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--extra", type=int, default=256, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    # Netlist from the DEF
    if args.def_file:
        lefs = [PLATFORM / "lef" / name for name in CELL_LEFS]
        tech = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
        for path in [args.def_file, tech, *lefs]:
            if not path.is_file():
                fail(f"missing input {path}")
        netlist = args.build / "bas_place.v"
        script = args.build / "write_netlist.tcl"
        script.write_text(NETLIST_TCL.format(tech=tech, lefs=" ".join(map(str, lefs)),
                                             def_file=args.def_file.resolve(), netlist=netlist))
        if netlist.exists():
            netlist.unlink()
        if run(["openroad", "-exit", "-no_splash", "-threads", "4", str(script)],
               args.build / "write_netlist.log") != 0 or not netlist.is_file():
            fail(f"netlist not written, see {args.build / 'write_netlist.log'}")
    else:
        netlist = args.netlist
        if not netlist.is_file():
            fail(f"missing input {netlist}")

    # Chains
    cells, aliases = read_netlist(netlist)
    flops = sum(1 for master, _ in cells.values() if master.startswith("SDF"))
    models = [PLATFORM / "verilog" / "stdcell" / name for name in CELL_MODELS]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        fail(f"missing input {' '.join(missing)}")
    chains = trace_chains(cells, aliases, output_pins(models))
    lengths = [length for length, _ in chains]
    for k, (length, parity) in enumerate(chains):
        print(f"chain {k:2d}: {length} flops, {'inverted' if parity else 'true'}")
    if sum(lengths) != flops:
        fail(f"chains hold {sum(lengths)} of {flops} scan flops")
    if max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # Shift
    cycles = max(lengths) + args.extra
    rng = random.Random(args.seed)
    patterns = [[rng.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    outputs = simulate(netlist, args.build, patterns, cycles)
    bad = []
    for k, (length, parity) in enumerate(chains):
        expected = [bit ^ parity for bit in patterns[k][:cycles - length]]
        if outputs[k][length:] != expected:
            first = next(i for i, bit in enumerate(expected) if outputs[k][length + i] != bit)
            bad.append(f"{k} (cycle {length + first})")
    if bad:
        fail(f"scan_out differs on chains {', '.join(bad)}")
    print(f"SCAN PASS {CHAINS} chains, {flops} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{cycles} shift cycles")


if __name__ == "__main__":
    main()
