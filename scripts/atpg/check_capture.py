#!/usr/bin/env python3
# ============================================================================
# check_capture.py    Simulated capture against prediction and responses
# ============================================================================

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

CHECK = "CAPTURE MATCH"
SHIFT_NS = 10.0
FRAMES = 2

# Primary inputs as the testbench drives them from launch to capture
CLOCKS = {"core_clk", "pclk"}
BENCH_INPUTS = {
    "rst_n":      1,
    "presetn":    1,
    "test_mode":  1,
    "scan_en":    0,
    "bist_mode":  0,
    "bist_start": 0,
    "obs_tdata":  0,
    "obs_tvalid": 0,
    "obs_tlast":  0,
    "inc_tready": 0,
    "paddr":      0,
    "psel":       0,
    "penable":    0,
    "pwrite":     0,
    "pwdata":     0,
}

# Packing of the testbench's +inputs and STROBE words, most significant first
BENCH_PACKED = [("rst_n", 1), ("presetn", 1), ("bist_start", 1), ("obs_tdata", 128), ("obs_tvalid", 1),
                ("obs_tlast", 1), ("inc_tready", 1), ("paddr", 12), ("psel", 1), ("penable", 1), ("pwrite", 1),
                ("pwdata", 32)]
BENCH_STROBED = [("inc_tdata", 128), ("inc_tvalid", 1), ("inc_tlast", 1), ("obs_tready", 1), ("prdata", 32),
                 ("pready", 1), ("pslverr", 1), ("irq", 1), ("scan_out", 16), ("bist_done", 1), ("bist_fail", 1)]


def bit_names(ports):
    return [port if width == 1 else f"{port}[{bit}]" for port, width in ports for bit in reversed(range(width))]


def fail(message):
    print(f"{CHECK} FAIL {message}")
    sys.exit(1)


# Failures inside the scan check's functions end with this check's FAIL line
scan_shift.fail = lambda message, check=None: fail(message)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# ============================================================================
# Chain parities
# ============================================================================

# Inversions from scan_in to the SI pin of every flop, through the same
# buffers, inverters and aliases that the chain tracer follows.
def scan_in_parities(cells, aliases, outputs, chains):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        driving = outputs.get(re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", master), set())
        for pin, net in pins.items():
            if pin not in driving:
                loads[net].append((name, master, pin))
    following = defaultdict(list)
    for source, target in aliases:
        following[source].append(target)

    def reach(net, target, depth=0):
        if depth > 1000:
            fail(f"scan path from {net} does not end")
        if net == target:
            return 0
        for alias in following[net]:
            found = reach(alias, target, depth + 1)
            if found is not None:
                return found
        for name, master, pin in loads[net]:
            if name == target and pin == "SI":
                return 0
            if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and "Y" in cells[name][1]:
                found = reach(cells[name][1]["Y"], target, depth + 1)
                if found is not None:
                    return found ^ master.startswith(("INV", "CKINV"))
        return None

    parity = {}
    finals = []
    for k, (flops, traced) in enumerate(chains):
        net = f"scan_in[{k}]"
        level = 0
        for flop in flops:
            link = reach(net, flop)
            if link is None:
                fail(f"no scan path from {net} to {flop}")
            parity[flop] = level ^ link
            level = parity[flop] ^ 1
            net = cells[flop][1]["QN"]
        link = reach(net, f"scan_out[{k}]")
        if link is None or level ^ link != traced:
            fail(f"chain {k} parity does not agree with the chain trace")
        finals.append(level ^ link)
    return parity, finals


# ============================================================================
# Loads
# ============================================================================

def pattern_states(folder, number, flop_of_net):
    names = folder / "pattern_inputs.txt"
    patterns = folder / "patterns.txt"
    for path in (names, patterns):
        if not path.is_file():
            fail(f"missing input {path}")
    columns = {}
    for line in names.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            fail(f"unparsed line in {names}: {line}")
        columns[int(fields[0])] = fields[1]
    bits = None
    with patterns.open() as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            if number == "last" or line.startswith(f"{number} "):
                found, bits = line.split()
                if number != "last":
                    break
    if bits is None:
        fail(f"no pattern {number} in {patterns}")
    if len(bits) != len(columns):
        fail(f"pattern {number} has {len(bits)} bits for {len(columns)} columns")
    states = {}
    inputs = {}
    for column, name in columns.items():
        if name in flop_of_net:
            states[flop_of_net[name]] = int(bits[column])
        else:
            inputs[name] = int(bits[column])
    return int(found), states, inputs


# ============================================================================
# Responses
# ============================================================================

def read_responses(path, numbers):
    if not path.is_file():
        fail(f"missing input {path}")
    cycles = None
    outputs = []
    found = {}
    current = None
    with path.open() as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chains":
                cycles = int(fields[3])
            elif fields[0] == "outputs":
                outputs = fields[1:]
            elif fields[0] == "pattern":
                number = int(fields[1])
                current = {"load": {}, "unload": {}} if number in numbers else None
                if current is not None:
                    found[number] = current
            elif current is not None and fields[0] in ("load", "unload"):
                current[fields[0]][int(fields[1])] = fields[2]
            elif current is not None and fields[0] == "strobe":
                current["strobe"] = dict(zip(outputs, fields[1]))
                if len(fields[1]) != len(outputs):
                    fail(f"{path} pattern {number} strobes {len(fields[1])} of {len(outputs)} outputs")
    for number in numbers:
        if number not in found:
            fail(f"no pattern {number} in {path}")
        response = found[number]
        if sorted(response["load"]) != list(range(scan_shift.CHAINS)) or \
                sorted(response["unload"]) != list(range(scan_shift.CHAINS)) or "strobe" not in response:
            fail(f"{path} pattern {number} lacks a stream or the strobe")
        if any(len(stream) != cycles for kind in ("load", "unload") for stream in response[kind].values()):
            fail(f"{path} pattern {number} has a stream of other than {cycles} bits")
    return cycles, found


def write_values(path, values, title):
    path.write_text(f"# Generated by scripts/atpg/check_capture.py. {title}\n"
                    + "".join(f"{name} {value}\n" for name, value in values.items()))


def predict(args, folder, states, inputs, frames):
    state_file = folder / "states.txt"
    input_file = folder / "inputs.txt"
    write_values(state_file, {plain(name): value for name, value in states.items()}, "QN of every flop at launch")
    write_values(input_file, inputs, "Primary inputs from launch to capture")
    command = [str(args.atpg), "--netlist", str(args.netlist), "--out", str(folder), "--respond", str(state_file),
               "--inputs", str(input_file), "--frames", str(frames), "--threads", "1"]
    if args.corrupt_cell:
        command += ["--corrupt-cell", args.corrupt_cell]
    if args.macro_unknown:
        command.append("--macro-unknown")
    if args.ignore_clock_gates:
        command.append("--ignore-clock-gates")
    log = folder / "respond.log"
    with log.open("w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"generator did not run: {error}")
    response = folder / "response.txt"
    if status != 0 or not response.is_file():
        fail(f"generator response failed with status {status}, see {log}")
    predicted = {}
    for line in response.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[1] not in ("0", "1", "X"):
            fail(f"unparsed line in {response}: {line}")
        predicted[fields[0]] = fields[1]
    return predicted


# ============================================================================
# Simulation
# ============================================================================

def simulate(simulator, folder, name, chains, parity, finals, states, rng, pattern_inputs=None):
    lengths = [len(flops) for flops, _ in chains]
    load = max(lengths) + 2
    cycles = max(lengths) + 16

    # Edge e of the load takes stream[e], the bench driving 0 before the first
    # edge, so flop p of a chain takes stream[load - 1 - p].
    loaded = []
    for k, (flops, _) in enumerate(chains):
        stream = [rng.getrandbits(1) for _ in range(load + 1)]
        stream[0] = 0
        for p, flop in enumerate(flops):
            stream[load - 1 - p] = states[flop] ^ 1 ^ parity[flop]
        if pattern_inputs:
            stream[load] = pattern_inputs[f"scan_in[{k}]"]
        loaded.append(stream[1:])
    flushed = [[rng.getrandbits(1) for _ in range(cycles + 1)] for _ in range(scan_shift.CHAINS)]
    pattern = folder / "load.hex"
    flush = folder / "flush.hex"
    scan_shift.write_hex(pattern, [sum(loaded[k][cycle] << k for k in range(scan_shift.CHAINS))
                                   for cycle in range(load)])
    scan_shift.write_hex(flush, [sum(flushed[k][cycle] << k for k in range(scan_shift.CHAINS))
                                 for cycle in range(cycles + 1)])

    plusargs = ["+test=capture", f"+shift_ns={SHIFT_NS:g}", f"+load={load}", f"+cycles={cycles}",
                f"+pattern={pattern}", f"+flush={flush}"]
    if pattern_inputs:
        names = bit_names(BENCH_PACKED)
        unknown = set(pattern_inputs) - set(names) - {f"scan_in[{k}]" for k in range(scan_shift.CHAINS)}
        if unknown:
            fail(f"no testbench pin for input {' '.join(sorted(unknown))}")
        word = 0
        for bit in names:
            word = word << 1 | pattern_inputs[bit]
        plusargs += ["+captures=1", f"+inputs={word:x}"]
    status, output = simulator.run(name, plusargs)
    log = simulator.folder / f"{name}.log"
    broken = [line.strip() for line in output.splitlines() if "CAPTURE FAIL" in line]
    if broken:
        fail(f"testbench reports {broken[0]}, see {log}")
    if status != 0:
        fail(f"simulation ended with status {status}, see {log}")
    outputs = scan_shift.read_samples(output, "UNLOAD", range(cycles + 1), CHECK, log)

    # Unload cycle i shows flop length - 1 - i, then the flush
    captured = {}
    for k, (flops, _) in enumerate(chains):
        length = len(flops)
        for i in range(length, cycles + 1):
            if outputs[k][i] != str(flushed[k][i - length] ^ finals[k]):
                fail(f"chain {k} unload cycle {i} is {outputs[k][i]}, not the flush bit, see {log}")
        for i in range(length):
            flop = flops[length - 1 - i]
            seen = outputs[k][i]
            captured[flop] = str(int(seen) ^ parity[flop] ^ 1 ^ finals[k]) if seen in "01" else "X"
    strobes = re.findall(r"(?m)^\s*STROBE ([01xzXZ]+)\s*$", output)
    if len(strobes) != 1 or len(strobes[0]) != len(bit_names(BENCH_STROBED)):
        fail(f"simulation reported {len(strobes)} STROBE lines of the expected width, see {log}")
    strobe = dict(zip(bit_names(BENCH_STROBED), strobes[0].upper()))
    scan_in = {f"scan_in[{k}]": loaded[k][load - 1] for k in range(scan_shift.CHAINS)}
    return captured, scan_in, outputs, strobe


# Load and unload streams and the strobe of one pattern against its written
# response. The load streams are those the simulation shifted in.
def compare_response(name, chains, parity, states, outputs, strobe, cycles, response):
    differences = []
    for k, (flops, _) in enumerate(chains):
        length = len(flops)
        load, unload = response["load"][k], response["unload"][k]
        if load[:cycles - length] != "0" * (cycles - length):
            differences.append(f"{name} chain {k} load starts {load[:cycles - length]}, not {cycles - length} zeros")
        for p, flop in enumerate(flops):
            expected = str(states[flop] ^ 1 ^ parity[flop])
            if load[cycles - 1 - p] != expected:
                differences.append(f"{name} chain {k} load bit {cycles - 1 - p} is {load[cycles - 1 - p]}, "
                                   f"shifted {expected}")
        for i in range(cycles):
            expected = outputs[k][i] if i < length else "X"
            if unload[i] != expected or expected not in "01X":
                differences.append(f"{name} chain {k} unload bit {i} simulated {expected} response {unload[i]}")
    if set(strobe) != set(response["strobe"]):
        fail("response outputs differ from the strobed outputs of the testbench")
    for output, seen in strobe.items():
        if seen != response["strobe"][output] or seen not in "01":
            differences.append(f"{name} output {output} simulated {seen} response {response['strobe'][output]}")
    return differences


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Compare simulated capture with the pattern generator's response")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--atpg", type=Path, required=True, help="generator binary")
    parser.add_argument("--patterns", type=Path, required=True, help="folder of patterns.txt")
    parser.add_argument("--responses", type=Path, help="default: responses.txt in the pattern folder")
    parser.add_argument("--loads", default="random,0,last",
                        help="comma-separated loads: random, a pattern number or last")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="compile-and-run command of the scan check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--corrupt-cell", help="invert this cell's outputs in the prediction")
    parser.add_argument("--macro-unknown", action="store_true",
                        help="predict X for flops whose value follows random macro outputs")
    parser.add_argument("--ignore-clock-gates", action="store_true",
                        help="predict with every flop clocked, as the first model did")
    parser.add_argument("--show", type=int, default=10, help="differences listed")
    args = parser.parse_args()
    args.build = args.build.resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    loads = args.loads.split(",")
    if any(load not in ("random", "last") and not load.isdigit() for load in loads):
        fail(f"unknown load in {args.loads}")

    # Chains
    models = [scan_shift.PLATFORM / "verilog" / "stdcell" / name for name in scan_shift.CELL_MODELS]
    missing = [str(path) for path in [args.netlist, args.atpg] + models
               + [ROOT / name for name in scan_shift.MACRO_MODELS + [scan_shift.TESTBENCH]] if not path.is_file()]
    if missing:
        fail(f"missing input {' '.join(missing)}")
    cells, aliases = scan_shift.read_netlist(args.netlist)
    outputs = scan_shift.output_pins(models)
    chains = scan_shift.trace_chains(cells, aliases, outputs)
    parity, finals = scan_in_parities(cells, aliases, outputs, chains)
    flops = [flop for chain, _ in chains for flop in chain]
    flop_of_net = {plain(cells[flop][1]["QN"]): flop for flop in flops}
    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDF"))
    if len(flops) != scan_flops:
        fail(f"chains hold {len(flops)} of {scan_flops} scan flops")

    # Primary inputs of the netlist
    inputs = {}
    text = args.netlist.read_text()
    for msb, lsb, port in re.findall(r"(?m)^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text):
        if port in CLOCKS or port == "scan_in":
            continue
        if port not in BENCH_INPUTS:
            fail(f"no testbench value for input {port}")
        bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1) if msb else [None]
        for bit in bits:
            inputs[port if bit is None else f"{port}[{bit}]"] = BENCH_INPUTS[port] if bit is None \
                else (BENCH_INPUTS[port] >> bit) & 1

    command = args.simulator
    simulator = scan_shift.Simulator(scan_shift.write_simulation(args.netlist, args.build, None), args.build,
                                     command, args.threads, args.timeout)

    # Pattern loads with their written responses
    applied = {}
    for load in loads:
        if load != "random":
            number, states, pattern_inputs = pattern_states(args.patterns, load, flop_of_net)
            if len(states) != len(flops):
                fail(f"pattern {load} sets {len(states)} of {len(flops)} flops")
            applied[load] = (number, states, pattern_inputs)
    if applied:
        cycles, responses = read_responses(args.responses or args.patterns / "responses.txt",
                                           {number for number, _, _ in applied.values()})
        if cycles != max(len(chain) for chain, _ in chains):
            fail(f"responses run {cycles} shift cycles, the longest chain holds {max(len(c) for c, _ in chains)}")

    # A random load takes the testbench's launch and capture edges with its
    # fixed inputs, and a pattern takes its own inputs and one capture edge.
    rng = random.Random(args.seed)
    differences = []
    unknown = 0
    compared = 0
    for number, load in enumerate(loads):
        name = f"load{number}_{load}"
        folder = args.build / name
        folder.mkdir(exist_ok=True)
        if load == "random":
            states = {flop: rng.getrandbits(1) for flop in flops}
            captured, scan_in, _, _ = simulate(simulator, args.build, name, chains, parity, finals, states, rng)
            predicted = predict(args, folder, states, {**inputs, **scan_in}, FRAMES)
        else:
            pattern, states, pattern_inputs = applied[load]
            captured, scan_in, outputs, strobe = simulate(simulator, args.build, name, chains, parity, finals,
                                                          states, rng, pattern_inputs)
            predicted = predict(args, folder, states, {**inputs, **pattern_inputs}, 1)
            found = compare_response(name, chains, parity, states, outputs, strobe, cycles, responses[pattern])
            differences += found
            compared += 1
            print(f"{name}: pattern {pattern}, {len(found)} differences from the written response")
        if set(predicted) != {plain(flop) for flop in flops}:
            fail(f"response of load {name} does not list every flop")
        same = 0
        for k, (chain, _) in enumerate(chains):
            for p, flop in enumerate(chain):
                seen, expected = captured[flop], predicted[plain(flop)]
                if "X" in (seen, expected):
                    unknown += 1
                if seen != expected or seen == "X":
                    differences.append(f"{name} {plain(flop)} (chain {k} flop {p}) simulated {seen} "
                                       f"predicted {expected}")
                same += seen == str(states[flop])
        print(f"{name}: {len(flops) - same} of {len(flops)} flops changed in the simulation, "
              f"{sum(d.startswith(name + ' ') for d in differences)} differences")
        sys.stdout.flush()

    with (args.build / "differences.txt").open("w") as handle:
        handle.write("# Generated by scripts/atpg/check_capture.py. Captured flop values and response\n"
                     "# bits that differ.\n")
        handle.write("".join(line + "\n" for line in differences))
    if differences:
        print(f"{CHECK} FAIL {len(loads)} loads, {len(flops)} flops each, {len(differences)} differences "
              f"({unknown} with X), first: " + "; ".join(differences[:args.show]))
        sys.exit(1)
    print(f"{CHECK} PASS {len(loads)} loads, {len(flops)} flops each, 0 differences; "
          f"{compared} pattern loads equal their written load, unload and strobe responses bit for bit")


if __name__ == "__main__":
    main()
