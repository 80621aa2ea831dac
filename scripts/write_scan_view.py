#!/usr/bin/env python3
# ============================================================================
# write_scan_view.py  Scan chain view of the final layout
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

GENERATOR = "scripts/write_scan_view.py"


def fail(message):
    print(f"SCAN VIEW FAIL {message}")
    sys.exit(1)


# ============================================================================
# Connectivity
# ============================================================================

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    """Cells with their pin nets, and the net of each port, from a DEF."""
    cells = {}
    ports = {}
    section = None
    skipping = False
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                if line.split()[1] == section.upper():
                    section = None
                continue
            if section == "components":
                tokens = line.split()
                if tokens and tokens[0] == "-":
                    cells[unescape(tokens[1])] = (tokens[2], {})
                continue

            # Routing follows the first '+' of a net and is skipped.
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            tokens = line.split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "-":
                    net = unescape(tokens[index + 1])
                    index += 2
                elif token == "(":
                    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                        fail(f"unparsed connection on net {net}: {line.strip()[:80]}")
                    owner, pin = tokens[index + 1], tokens[index + 2]
                    if owner == "PIN":
                        ports[unescape(pin)] = net
                    elif owner != "*":
                        name = unescape(owner)
                        if name not in cells:
                            fail(f"net {net} names an unknown cell {name}")
                        cells[name][1][pin] = net
                    index += 4
                elif token == "+":
                    skipping = not line.rstrip().endswith(";")
                    break
                elif token == ";":
                    index += 1
                else:
                    fail(f"unparsed net line: {line.strip()[:80]}")
    if not cells or not ports:
        fail(f"no components or pins in {path}")
    return cells, ports


def from_netlist(path):
    """The same form from a netlist: escaped names lose their backslash, and
    each port's net carries the port's name."""
    parsed, aliases = scan_shift.read_netlist(path)
    name = lambda text: text[1:] if text.startswith("\\") else text
    same = {name(target): name(source) for source, target in aliases}
    cells = {}
    for cell, (master, pins) in parsed.items():
        cells[name(cell)] = (master, {pin: same.get(name(net), name(net)) for pin, net in pins.items()})
    ports = {f"{kind}[{k}]": same.get(f"{kind}[{k}]", f"{kind}[{k}]")
             for kind in ("scan_in", "scan_out") for k in range(scan_shift.CHAINS)}
    return cells, ports


# ============================================================================
# Chains
# ============================================================================

def trace(cells, ports):
    """Each chain from scan_in[k]: flops in shift order, each with the
    inversion between scan_in and its SI pin, and the inversion at
    scan_out[k]. Links pass buffers and inverters only."""
    models = [scan_shift.PLATFORM / "verilog" / "stdcell" / model for model in scan_shift.CELL_MODELS]
    missing = [str(model) for model in models if not model.is_file()]
    if missing:
        fail(f"missing cell models {' '.join(missing)}")
    outputs = scan_shift.output_pins(models)

    loads = defaultdict(list)
    drivers = defaultdict(list)
    for name, (master, pins) in cells.items():
        driving = outputs.get(re.sub(r"_ASAP7_75t_(SL|L)$", "_ASAP7_75t_R", master), set())
        for pin, net in pins.items():
            (drivers if pin in driving else loads)[net].append((name, master, pin))
    port_of = defaultdict(list)
    for port, net in ports.items():
        port_of[net].append(port)

    inputs = {ports[port] for port in ports if port.startswith("scan_in[")}

    def successors(net, parity, depth=0):
        if depth > 64:
            fail(f"buffer path from net {net} is too deep")
        if net not in inputs and len(drivers[net]) != 1:
            fail(f"scan net {net} has {len(drivers[net])} drivers")
        found = [(port, None, parity) for port in port_of[net] if port.startswith("scan_out[")]
        for name, master, pin in loads[net]:
            if master.startswith("SDFH") and pin == "SI":
                found.append((name, cells[name][1].get("QN"), parity))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and "Y" in cells[name][1]:
                inverting = master.startswith(("INV", "CKINV"))
                found += successors(cells[name][1]["Y"], parity ^ inverting, depth + 1)
        return found

    chains = []
    for k in range(scan_shift.CHAINS):
        scan_in = f"scan_in[{k}]"
        if scan_in not in ports:
            fail(f"no port {scan_in}")
        net = ports[scan_in]
        parity = 0
        flops = []
        while True:
            found = successors(net, parity)
            if len(found) != 1:
                fail(f"chain {k} has {len(found)} successors after {len(flops)} flops (net {net})")
            name, net, parity = found[0]
            if net is None:
                break
            if name.startswith("scan_out["):
                fail(f"chain {k} passes {name}")
            flops.append({"instance": name, "inverted": bool(parity)})
            # The flop drives its QN, the complement of what it holds.
            parity ^= 1
            if len(flops) > len(cells):
                fail(f"chain {k} loops")
        if name != f"scan_out[{k}]":
            fail(f"chain {k} ends at {name}")
        chains.append({"chain": k, "scan_in": scan_in, "scan_out": name, "length": len(flops),
                       "scan_out_inverted": bool(parity), "flops": flops})
    return chains


def scan_flops(cells):
    return {name for name, (master, _) in cells.items() if master.startswith("SDFH")}


# ============================================================================
# Write and check
# ============================================================================

def dump(view):
    """JSON with one line for each flop, so that the file reads and diffs by line."""
    lines = ["{"]
    for key, value in view.items():
        if key != "chains":
            lines.append(f" {json.dumps(key)}: {json.dumps(value)},")
    lines.append(' "chains": [')
    for number, chain in enumerate(view["chains"]):
        head = {key: value for key, value in chain.items() if key != "flops"}
        lines.append("  " + json.dumps(head)[:-1] + ', "flops": [')
        lines += [f"   {json.dumps(flop)}," for flop in chain["flops"]]
        lines[-1] = lines[-1].rstrip(",")
        lines.append("  ]}" + ("," if number < len(view["chains"]) - 1 else ""))
    lines += [" ]", "}"]
    return "\n".join(lines) + "\n"


def write(args):
    if not args.def_file.is_file():
        fail(f"missing input {args.def_file}")
    cells, ports = read_def(args.def_file)
    chains = trace(cells, ports)
    held = [flop["instance"] for chain in chains for flop in chain["flops"]]
    if len(set(held)) != len(held) or set(held) != scan_flops(cells):
        fail(f"chains hold {len(set(held))} of {len(scan_flops(cells))} scan flops")
    view = {
        "design": "bas",
        "generated_by": GENERATOR,
        "source": args.def_file.name,
        "order": "flops[0] is next to scan_in, the last flop drives scan_out",
        "inverted": "the flop holds the complement of the bit shifted in at scan_in",
        "chains": chains,
    }
    args.out.write_text(dump(view))
    lengths = [chain["length"] for chain in chains]
    print(f"SCAN VIEW written: {len(chains)} chains, {len(held)} flops, "
          f"lengths {min(lengths)} to {max(lengths)}")


def check(args):
    for path in (args.check, args.netlist):
        if not path.is_file():
            fail(f"missing input {path}")
    try:
        view = json.loads(args.check.read_text())
        chains = view["chains"]
        written = [(chain["chain"], chain["scan_in"], chain["scan_out"], chain["length"],
                    chain["scan_out_inverted"], [(flop["instance"], flop["inverted"]) for flop in chain["flops"]])
                   for chain in chains]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"unreadable view {args.check}: {error!r}")
    if len(written) != scan_shift.CHAINS:
        fail(f"view holds {len(written)} chains, not {scan_shift.CHAINS}")
    for number, _, _, length, _, flops in written:
        if length != len(flops):
            fail(f"chain {number}: length {length} for {len(flops)} flops")

    # Order and inversion at scan_out by the shift check's own tracing
    parsed, aliases = scan_shift.read_netlist(args.netlist)
    models = [scan_shift.PLATFORM / "verilog" / "stdcell" / model for model in scan_shift.CELL_MODELS]
    traced = scan_shift.trace_chains(parsed, aliases, scan_shift.output_pins(models))
    for (number, _, _, _, inverted, flops), (names, parity) in zip(written, traced):
        names = [name[1:] if name.startswith("\\") else name for name in names]
        if names != [name for name, _ in flops] or inverted != bool(parity):
            fail(f"chain {number}: view {len(flops)} flops, inverted {inverted}; "
                 f"netlist {len(names)} flops, inverted {bool(parity)}, "
                 f"{'same' if names == [name for name, _ in flops] else 'other'} order")

    # Ports and the inversion at every flop
    cells, ports = from_netlist(args.netlist)
    for chain, expected in zip(trace(cells, ports), written):
        found = (chain["chain"], chain["scan_in"], chain["scan_out"], chain["length"], chain["scan_out_inverted"],
                 [(flop["instance"], flop["inverted"]) for flop in chain["flops"]])
        if found != expected:
            at = next((i for i, (a, b) in enumerate(zip(found[5], expected[5])) if a != b), None)
            fail(f"chain {expected[0]} differs from the netlist"
                 + (f" at flop {at}: view {expected[5][at]}, netlist {found[5][at]}" if at is not None else ""))
    flops = sum(length for _, _, _, length, _, _ in written)
    if flops != len(scan_flops(cells)):
        fail(f"view holds {flops} of the netlist's {len(scan_flops(cells))} scan flops")
    print(f"SCAN VIEW PASS {len(written)} chains, {flops} flops, order and inversion as in {args.netlist.name}")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain view from the final DEF, or check one "
                                                 "against a netlist")
    parser.add_argument("--def", dest="def_file", type=Path, help="final DEF")
    parser.add_argument("--out", type=Path, help="view to write (JSON)")
    parser.add_argument("--check", type=Path, help="view to check")
    parser.add_argument("--netlist", type=Path, help="netlist to check the view against")
    args = parser.parse_args()
    if args.check:
        if not args.netlist:
            parser.error("--check needs --netlist")
        check(args)
    elif args.def_file and args.out:
        write(args)
    else:
        parser.error("give --def and --out, or --check and --netlist")


if __name__ == "__main__":
    main()
