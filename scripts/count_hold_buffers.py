#!/usr/bin/env python3
# ============================================================================
# count_hold_buffers.py   Hold buffers of a layout by class
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEFS = [PLATFORM / "lef" / name for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]

HOLD_BUFFER = re.compile(r"^hold\d+$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")
TREE_CELL = re.compile(r"^(BUF|CKINV|INV|HB)")
SYNCHRONISER = re.compile(r"(^|[./])meta(\\?\[|$|\$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLASSES = ("scan", "memory", "crossing", "functional")


def fail(message):
    raise SystemExit(f"count_hold_buffers: {message}")


# ============================================================================
# Library pins
# ============================================================================

def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing LEF {path}")
        name = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                masters[name] = {"block": False, "pins": {}, "clocks": set()}
            elif name is None:
                continue
            elif fields[0] == "CLASS" and pin is None:
                masters[name]["block"] = fields[1] == "BLOCK"
            elif fields[0] == "PIN":
                pin = fields[1]
                masters[name]["pins"][pin] = "INPUT"
                if pin in ("CLK", "clk"):
                    masters[name]["clocks"].add(pin)
            elif fields[0] == "DIRECTION" and pin:
                masters[name]["pins"][pin] = fields[1]
            elif fields[0] == "USE" and pin and fields[1] == "CLOCK":
                masters[name]["clocks"].add(pin)
            elif fields[0] == "END" and len(fields) > 1:
                if fields[1] == pin:
                    pin = None
                elif fields[1] == name:
                    name = None
    if not masters:
        fail("no macros in the LEF files")
    return masters


# ============================================================================
# Layout connectivity
# ============================================================================

def read_def(path):
    if not Path(path).is_file():
        fail(f"missing DEF {path}")
    components = {}
    nets = {}
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not section:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    if len(fields) < 3:
                        fail(f"unreadable component line: {stripped}")
                    components[fields[1]] = fields[2]
                continue
            if stripped.startswith("- "):
                fields = stripped.split()
                net = fields[1]
                nets[net] = []
                collecting = True
                stripped = stripped[2 + len(net):]
            if collecting:
                head = stripped.split("+", 1)
                nets[net].extend(CONNECTION.findall(head[0]))
                if len(head) > 1 or ";" in head[0]:
                    collecting = False
    if not components:
        fail(f"no COMPONENTS in {path}")
    if not nets:
        fail(f"no NETS in {path}")
    return components, nets


class Layout:
    def __init__(self, components, nets, masters):
        self.components = components
        self.masters = masters
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        ports = []
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    ports.append((net, pin))
                    continue
                master = components.get(inst)
                if master is None:
                    fail(f"net {net} names unknown instance {inst}")
                if master not in masters:
                    fail(f"instance {inst} has master {master} without LEF")
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    fail(f"master {master} has no pin {pin}")
                self.pin_net[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for net, port in ports:
            if net in self.drivers:
                self.loads[net].append(("PIN", port))
            else:
                self.drivers[net] = ("PIN", port)
        self.domains = {}
        self.sources = {}

    def master(self, inst):
        return self.masters[self.components[inst]]

    def is_register(self, inst):
        master = self.components[inst]
        return bool(SEQUENTIAL.match(master)) or self.masters[master]["block"]

    def inputs(self, inst):
        pins = self.master(inst)["pins"]
        return [pin for pin, direction in pins.items()
                if direction == "INPUT" and (inst, pin) in self.pin_net]

    # Clock ports that reach a clock pin through the tree, the gates and
    # the test clock mux.
    def clock_ports(self, inst):
        if inst in self.domains:
            return self.domains[inst]
        ports = set()
        pending = [self.pin_net.get((inst, pin)) for pin in self.master(inst)["clocks"]]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                continue
            cell, pin = driver
            if cell == "PIN":
                ports.add(pin)
                continue
            master = self.components[cell]
            if master.startswith("ICG"):
                pending.append(self.pin_net.get((cell, "CLK")))
            elif TREE_CELL.match(master):
                pending.append(self.pin_net.get((cell, "A")))
            else:
                pending.extend(self.pin_net.get((cell, name)) for name in self.inputs(cell))
        self.domains[inst] = frozenset(ports)
        return self.domains[inst]

    def domain(self, inst):
        ports = self.clock_ports(inst)
        return "pclk" if "pclk" in ports else ("core_clk" if ports else None)

    # Clock domains of the registers in the fan-in of a net. A loop through
    # logic adds nothing on its way back.
    def source_domains(self, start):
        stack = [start]
        open_nets = set()
        while stack:
            net = stack[-1]
            if net in self.sources:
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                self.sources[net] = frozenset()
                stack.pop()
                continue
            cell = driver[0]
            if self.is_register(cell):
                domain = self.domain(cell)
                self.sources[net] = frozenset([domain] if domain else [])
                stack.pop()
                continue
            fanin = [self.pin_net[(cell, pin)] for pin in self.inputs(cell)]
            if net not in open_nets:
                open_nets.add(net)
                stack.extend(n for n in fanin if n not in self.sources and n not in open_nets)
                continue
            self.sources[net] = frozenset().union(*(self.sources.get(n, frozenset()) for n in fanin))
            stack.pop()
        return self.sources[start]


# ============================================================================
# Classes
# ============================================================================

def sinks(layout, buffer):
    found = []
    pending = [buffer]
    while pending:
        cell = pending.pop()
        net = layout.pin_net.get((cell, "Y"))
        if net is None:
            fail(f"hold buffer {cell} drives nothing")
        for inst, pin in layout.loads[net]:
            if HOLD_BUFFER.match(inst):
                pending.append(inst)
            else:
                found.append((inst, pin))
    return found


def sink_class(layout, inst, pin, domains):
    if inst == "PIN":
        return "functional"
    master = layout.components[inst]
    if master.startswith("SDF") and pin == "SI":
        return "scan"
    if layout.masters[master]["block"]:
        return "memory"
    if layout.is_register(inst):
        if SYNCHRONISER.search(inst):
            return "crossing"
        own = layout.domain(inst)
        if own and any(domain != own for domain in domains):
            return "crossing"
    return "functional"


def classify(layout, buffer):
    first = buffer
    while True:
        net = layout.pin_net.get((first, "A"))
        driver = layout.drivers.get(net)
        if driver and HOLD_BUFFER.match(driver[0]):
            first = driver[0]
        else:
            break
    domains = layout.source_domains(layout.pin_net[(first, "A")])
    found = sinks(layout, buffer)
    if not found:
        fail(f"hold buffer {buffer} reaches no pin")
    classes = {sink_class(layout, inst, pin, domains) for inst, pin in found}
    for name in CLASSES:
        if name in classes:
            return name, len(classes) > 1, found
    return "functional", False, found


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a layout by what they drive.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[str(path) for path in LEFS])
    parser.add_argument("--list", help="file for one line per hold buffer")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    components, nets = read_def(args.def_file)
    layout = Layout(components, nets, masters)

    buffers = sorted(inst for inst in components if HOLD_BUFFER.match(inst))
    counts = Counter()
    mixed = Counter()
    lines = []
    for buffer in buffers:
        if (buffer, "A") not in layout.pin_net:
            fail(f"hold buffer {buffer} has no input net")
        name, is_mixed, found = classify(layout, buffer)
        counts[name] += 1
        mixed[name] += is_mixed
        lines.append(f"{buffer} {name} {' '.join(f'{inst}/{pin}' for inst, pin in found)}")
    if args.list:
        header = f"# Generated by scripts/count_hold_buffers.py from {args.def_file}\n"
        Path(args.list).write_text(header + "".join(line + "\n" for line in lines))

    print(f"hold buffers in {args.def_file}: {len(buffers)}")
    print(f"{'class':12s} {'buffers':>8s} {'share':>7s} {'mixed':>6s}")
    for name in CLASSES:
        share = 100.0 * counts[name] / len(buffers) if buffers else 0.0
        print(f"{name:12s} {counts[name]:8d} {share:6.1f}% {mixed[name]:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
