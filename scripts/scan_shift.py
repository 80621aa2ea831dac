#!/usr/bin/env python3
# ============================================================================
# scan_shift.py       Scan shift and capture through every chain
# ============================================================================

import argparse
import os
import random
import re
import shlex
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
TESTBENCH = "tests/scan/bas_scan_tb.sv"
CHAINS = 16
RESET_PINS = ("rst_n", "presetn", "scan_en")

# Fill, tap, decap and antenna cells have no logic and no model, so every
# master outside these classes is left out of the netlist.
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


def fail(message, check="SCAN"):
    print(f"{check} FAIL {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options).returncode
        except OSError as error:
            fail(f"{command[0]} did not start: {error}")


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

    # Ends reachable from a net through buffers, inverters and aliases.
    # Hold and repair buffers of a routed layout sit on many links.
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
        flops = []
        parity = 0
        while True:
            found = ends(net, parity)
            if len(found) != 1:
                fail(f"chain {k} has {len(found)} successors after {len(flops)} flops (net {net})")
            name, net, parity = found[0]
            if net is None:
                break
            flops.append(name)
            if len(flops) > len(cells):
                fail(f"chain {k} loops")
        if name != f"scan_out[{k}]":
            fail(f"chain {k} ends at {name}")
        chains.append((flops, parity))
    return chains


# ============================================================================
# Simulation
# ============================================================================

def cut_link(text, flop):
    # The flop's scan input is tied low in the simulated copy only.
    start = re.search(r"(?m)^\s*\w+\s+" + re.escape(flop) + r"\s*\(", text)
    if not start:
        fail(f"flop {flop} not found in the simulated netlist")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", text[start.start():end])
    if count != 1:
        fail(f"flop {flop} has {count} scan inputs")
    return text[:start.start()] + statement + text[end:]


def write_simulation(netlist, folder, cut):
    # The models exist in one threshold flavour, and the flavours are alike in logic.
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", netlist.read_text())
    if cut:
        text = cut_link(text, cut)

    # Without delays, a flop behind a clock gate or a deeper branch of the
    # clock tree sees its neighbour's new value in the same step and the
    # chain loses a stage, so each scan flop gets 10 ps of clock to output.
    wrappers = []
    for size in sorted(set(re.findall(r"\bSDFHx(\d+)_ASAP7_75t_R\b", text))):
        wrappers.append(f"module SDFHx{size}_shift (output QN, input D, SE, SI, CLK);\n"
                        f"  wire raw;\n"
                        f"  SDFHx{size}_ASAP7_75t_R u_cell (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));\n"
                        f"  assign #0.01 QN = raw;\n"
                        f"endmodule\n")
    text = re.sub(r"\bSDFHx(\d+)_ASAP7_75t_R\b", r"SDFHx\1_shift", text)
    simulated = folder / "simulated.v"
    simulated.write_text("// Generated by scripts/scan_shift.py from " + netlist.name + "\n"
                         "`timescale 1ns/1ps\n" + "".join(wrappers) + text)

    files = folder / "files.f"
    models = [PLATFORM / "verilog" / "stdcell" / name for name in CELL_MODELS]
    files.write_text("".join(f"-v {model}\n" for model in models)
                     + "".join(f"{ROOT / name}\n" for name in MACRO_MODELS)
                     + f"{simulated}\n{ROOT / TESTBENCH}\n")
    return files


def write_hex(path, words):
    path.write_text("".join(f"{word:04x}\n" for word in words))


class Simulator:
    """Runs one test of the testbench: a given compile-and-run command, or Verilator."""

    def __init__(self, files, folder, command, threads, timeout):
        self.files = files
        self.threads = threads
        self.timeout = timeout
        self.folder = folder
        self.command = shlex.split(command) if command else None
        self.binary = None

    def build(self):
        # The model runs for a few thousand cycles, so the compiler does not optimise it.
        command = ["verilator", "--binary", "--timing", "-j", str(self.threads), "--timescale", "1ns/1ps",
                   "--output-groups", "32", "-CFLAGS", "-O0",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "bas_scan_tb",
                   "-Mdir", str(self.folder / "obj"), "-o", "sim", "-f", str(self.files)]
        if run(command, self.folder / "build.log") != 0:
            fail(f"build failed, see {self.folder / 'build.log'}")
        self.binary = self.folder / "obj" / "sim"

    def run(self, name, plusargs):
        if self.command:
            command = self.command + ["-f", str(self.files)] + plusargs
        else:
            if not self.binary:
                self.build()
            command = [str(self.binary)] + plusargs + ["+verilator+rand+reset+2"]
        (self.folder / f"{name}.cmd").write_text(shlex.join(command) + "\n")
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=self.timeout)
        except OSError as error:
            fail(f"{command[0]} did not start: {error}")
        except subprocess.TimeoutExpired:
            fail(f"{name} simulation still running after {self.timeout} s")
        (self.folder / f"{name}.log").write_text(result.stdout + result.stderr)
        return result.returncode, result.stdout + result.stderr


def read_samples(output, word, cycles, check, log):
    samples = {}
    for line in output.splitlines():
        match = re.fullmatch(word + r" (\d+) ([01xzXZ]{16})", line.strip())
        if match:
            bits = match.group(2).lower()
            samples[int(match.group(1))] = [bits[CHAINS - 1 - k] for k in range(CHAINS)]
    if sorted(samples) != list(cycles):
        fail(f"simulation reported {len(samples)} of {len(cycles)} {word} cycles, see {log}", check)
    return [[samples[cycle][k] for cycle in cycles] for k in range(CHAINS)]


def first_difference(observed, expected):
    return next((i for i, (seen, bit) in enumerate(zip(observed, expected)) if seen != str(bit)), None)


# ============================================================================
# Shift
# ============================================================================

def shift_test(simulator, chains, args, rng):
    lengths = [len(flops) for flops, _ in chains]
    cycles = max(lengths) + args.extra
    patterns = [[rng.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern = args.build / "shift_in.hex"
    write_hex(pattern, [sum(patterns[k][cycle] << k for k in range(CHAINS)) for cycle in range(cycles)])
    status, output = simulator.run("shift", ["+test=shift", f"+shift_ns={args.shift_ns}",
                                             f"+cycles={cycles}", f"+pattern={pattern}"])
    log = args.build / "shift.log"
    if status != 0:
        fail(f"shift simulation ended with status {status}, see {log}")
    outputs = read_samples(output, "SHIFT", range(cycles), "SCAN", log)

    # Each output repeats its input after exactly the chain's length
    bad = []
    for k, (length, (_, parity)) in enumerate(zip(lengths, chains)):
        expected = [bit ^ parity for bit in patterns[k][:cycles - length]]
        first = first_difference(outputs[k][length:], expected)
        if first is not None:
            seen = outputs[k][length + first]
            bad.append(f"chain {k} from cycle {length + first} (scan_out {seen}, expected {expected[first]})")
    if bad:
        fail(f"scan_out differs on {', '.join(bad)}")
    print(f"SCAN PASS {CHAINS} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{cycles} shift cycles at {args.shift_ns:g} ns")


# ============================================================================
# Capture
# ============================================================================

def capture_test(simulator, chains, args, rng):
    lengths = [len(flops) for flops, _ in chains]
    load = max(lengths) + 2
    cycles = max(lengths) + args.extra
    loaded = [[rng.getrandbits(1) for _ in range(load)] for _ in range(CHAINS)]
    flushed = [[rng.getrandbits(1) for _ in range(cycles + 1)] for _ in range(CHAINS)]
    pattern = args.build / "capture_load.hex"
    flush = args.build / "capture_flush.hex"
    write_hex(pattern, [sum(loaded[k][cycle] << k for k in range(CHAINS)) for cycle in range(load)])
    write_hex(flush, [sum(flushed[k][cycle] << k for k in range(CHAINS)) for cycle in range(cycles + 1)])
    plusargs = ["+test=capture", f"+shift_ns={args.shift_ns}", f"+load={load}",
                f"+cycles={cycles}", f"+pattern={pattern}", f"+flush={flush}"]
    if args.disturb:
        plusargs.append(f"+disturb={args.disturb}")
    status, output = simulator.run("capture", plusargs)
    log = args.build / "capture.log"

    # Assertions in the testbench
    broken = [line.strip() for line in output.splitlines() if "CAPTURE FAIL" in line]
    if broken:
        fail(re.sub(r".*CAPTURE FAIL ", "", broken[0]) + (f" ({len(broken)} failures)" if len(broken) > 1 else "")
             + f", see {log}", "CAPTURE")
    if status != 0:
        fail(f"simulation ended with status {status}, see {log}", "CAPTURE")
    outputs = read_samples(output, "UNLOAD", range(cycles + 1), "CAPTURE", log)

    # Had the launch and capture edges shifted, the chain would have taken
    # the last load value twice more, and the first unload edge takes flush[0].
    bad = []
    unknown = 0
    captured = 0
    for k, (length, (_, parity)) in enumerate(zip(lengths, chains)):
        stream = [0] + loaded[k] + [loaded[k][-1]] + flushed[k]
        edges = load + 1
        shifted = [stream[edges + i - length + 1] ^ parity for i in range(cycles + 1)]
        first = first_difference(outputs[k][length:], shifted[length:])
        if first is not None:
            seen = outputs[k][length + first]
            what = "X" if seen in "xz" else f"{seen} where the flush gives {shifted[length + first]}"
            bad.append(f"chain {k} at unload cycle {length + first} ({what}, chain length {length})")
            continue
        unknown += sum(bit in "xz" for bit in outputs[k][:length])
        if first_difference(outputs[k][:length], shifted[:length]) is None:
            bad.append(f"chain {k} unloads a plain shift of its load, so no flop captured")
        captured += sum(seen != str(bit) for seen, bit in zip(outputs[k][:length], shifted))
    if bad:
        fail("unload " + "; ".join(bad), "CAPTURE")
    print(f"CAPTURE PASS {CHAINS} chains unloaded at lengths {min(lengths)} to {max(lengths)} after one "
          f"launch and capture at 1.111 ns, resets and scan_en steady, {captured} of {sum(lengths)} "
          f"captured bits differ from a plain shift, {unknown} unknown")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift and capture through every scan chain of a layout DEF")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", type=Path, help="placed or routed DEF")
    source.add_argument("--netlist", type=Path, help="netlist written from it")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "checks" / "scan")
    parser.add_argument("--simulator", default="",
                        help="command that compiles and runs the testbench given -f FILES and plusargs "
                             "(default: build with Verilator, then run)")
    parser.add_argument("--tests", default="shift,capture", help="shift, capture or both")
    parser.add_argument("--shift-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--extra", type=int, default=256, help="cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each simulation")
    parser.add_argument("--cut-chain", type=int, metavar="K",
                        help="tie low the scan input of the middle flop of chain K in the simulated copy")
    parser.add_argument("--disturb", choices=RESET_PINS,
                        help="pulse this pin between launch and capture")
    args = parser.parse_args()
    tests = args.tests.split(",")
    if not tests or set(tests) - {"shift", "capture"}:
        fail(f"unknown tests {args.tests}")
    if args.cut_chain is not None and not 0 <= args.cut_chain < CHAINS:
        fail(f"no chain {args.cut_chain}")
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)

    # Netlist from the DEF
    if args.def_file:
        lefs = [PLATFORM / "lef" / name for name in CELL_LEFS]
        tech = PLATFORM / "lef" / "asap7_tech_1x_201209.lef"
        for path in [args.def_file, tech, *lefs]:
            if not path.is_file():
                fail(f"missing input {path}")
        netlist = args.build / "bas_layout.v"
        script = args.build / "write_netlist.tcl"
        script.write_text(NETLIST_TCL.format(tech=tech, lefs=" ".join(map(str, lefs)),
                                             def_file=args.def_file.resolve(), netlist=netlist))
        if netlist.exists():
            netlist.unlink()
        if run(["openroad", "-exit", "-no_splash", "-threads", str(args.threads), str(script)],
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
    missing = [str(path) for path in models + [ROOT / name for name in MACRO_MODELS + [TESTBENCH]]
               if not path.is_file()]
    if missing:
        fail(f"missing input {' '.join(missing)}")
    chains = trace_chains(cells, aliases, output_pins(models))
    lengths = [len(chain) for chain, _ in chains]
    for k, (chain, parity) in enumerate(chains):
        print(f"chain {k:2d}: {len(chain)} flops, {'inverted' if parity else 'true'}")
    if sum(lengths) != flops:
        fail(f"chains hold {sum(lengths)} of {flops} scan flops")
    if max(lengths) > 1.05 * min(lengths):
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")

    # Simulated copy
    cut = None
    if args.cut_chain is not None:
        chain = chains[args.cut_chain][0]
        cut = chain[len(chain) // 2]
        print(f"chain {args.cut_chain} cut before flop {len(chain) // 2} ({cut}) in the simulated copy")
    simulator = Simulator(write_simulation(netlist, args.build, cut), args.build, args.simulator,
                          args.threads, args.timeout)

    rng = random.Random(args.seed)
    if "shift" in tests:
        shift_test(simulator, chains, args, rng)
    if "capture" in tests:
        capture_test(simulator, chains, args, rng)


if __name__ == "__main__":
    main()
