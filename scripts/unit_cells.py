#!/usr/bin/env python3
# ============================================================================
# unit_cells.py       Cells and flip-flops by unit and structure
# ============================================================================

import argparse
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

FLIP_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
CONSTANT = re.compile(r"^TIE(HI|LO)")
VARIANT = re.compile(r"(__[0-9a-f]+)?(\$\d+)?$")
REGISTER_SUFFIX = re.compile(r"\$_\w+$")

TOKEN = re.compile(r"""
    \s+ | /\*.*?\*/ | //[^\n]*
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<based>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"unit_cells: {message}", file=sys.stderr)
    sys.exit(1)


def module_of(name):
    return VARIANT.sub("", name)


# ============================================================================
# LEF
# ============================================================================

def read_lef(paths):
    pins, blocks = {}, set()
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise NetlistError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = pin = None
    if not pins:
        raise NetlistError("no MACRO in the LEF files")
    return pins, blocks


# ============================================================================
# Netlist
# ============================================================================

def tokens(text):
    position, size = 0, len(text)
    while position < size:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: unexpected {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "escaped":
            yield "id", match.group(kind)[1:]
        elif kind == "name":
            yield "id", match.group(kind)
        elif kind in ("based", "number", "symbol"):
            yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.port_order = []
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0
        self.modules = {}

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        if self.index >= len(self.items):
            raise NetlistError("netlist ends inside a statement")
        kind, text = self.items[self.index]
        if value is not None and text != value:
            raise NetlistError(f"expected {value!r}, found {text!r} (token {self.index})")
        self.index += 1
        return kind, text

    def name(self):
        kind, text = self.take()
        if kind != "id":
            raise NetlistError(f"expected a name, found {text!r} (token {self.index})")
        return text

    def number(self):
        kind, text = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found {text!r} (token {self.index})")
        return int(text)

    def parse(self):
        while self.peek()[0] is not None:
            if self.take()[1] != "module":
                raise NetlistError(f"expected module (token {self.index - 1})")
            self.module()
        if not self.modules:
            raise NetlistError("no module in the netlist")
        return self.modules

    def module(self):
        module = Module(self.name())
        if module.name in self.modules:
            raise NetlistError(f"module {module.name} defined twice")
        self.modules[module.name] = module
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.name()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            net = self.name()
            module.ranges.setdefault(net, bounds)
            if word != "wire":
                module.directions[net] = word
            if self.take()[1] == ";":
                return

    def instance(self, module, cell):
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # An expression is kept as a list of terms, expanded to bits once the
    # ranges of every module are known.
    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            terms = []
            while True:
                terms.extend(self.expression())
                if self.take()[1] == "}":
                    return terms
        if kind == "based":
            self.take()
            return [("constant", text)]
        net = self.name()
        if self.peek()[1] != "[":
            return [("net", net, None, None)]
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return [("net", net, high, low)]


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base != "b" or not width:
        raise NetlistError(f"constant {text} is not a sized binary constant")
    return [("constant", digit) for digit in digits.rjust(int(width), "0")[-int(width):]]


def expand(module, terms):
    bits = []
    for term in terms:
        if term[0] == "constant":
            bits.extend(constant_bits(term[1]))
            continue
        _, net, high, low = term
        bounds = module.ranges.get(net)
        if high is None:
            if bounds is None:
                bits.append((net, None))
                continue
            high, low = bounds
        step = -1 if high >= low else 1
        bits.extend((net, index) for index in range(high, low + step, step))
    return bits


def bit_name(bit):
    net, index = bit
    return net if index is None else f"{net}[{index}]"


# ============================================================================
# Graph of one module
# ============================================================================

class Graph:
    """Cells of one module with the nets between them. Nets joined by an
    assign are one net. Sources and sinks are registers, latches, clock
    gates, macros, ports and the pins of kept instances."""

    def __init__(self, module, modules, lef_pins, blocks):
        self.module = module
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for a, b in zip(left_bits, right_bits):
                if a[0] == "constant":
                    a, b = b, a
                ra, rb = find(a), find(b)
                if ra != rb:
                    if rb[0] == "constant":
                        parent[ra] = rb
                    else:
                        parent[rb] = ra

        self.cells = []
        self.drivers = {}
        self.readers = defaultdict(list)
        self.sources = {}
        self.sinks = defaultdict(list)

        for port in module.port_order:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"{module.name}: port {port} has no direction")
            for bit in expand(module, [("net", port, None, None)]):
                if direction == "input":
                    self.sources[find(bit)] = bit_name(bit)
                else:
                    self.sinks[find(bit)].append(bit_name(bit))

        self.children = []
        for kind, name, pins in module.instances:
            if kind in lef_pins:
                directions = lef_pins[kind]
                child = None
            elif kind in modules:
                child = modules[kind]
                directions = child.directions
                self.children.append((kind, name))
            else:
                raise NetlistError(f"{module.name}: cell {name} of unknown type {kind}")
            if child is not None:
                for pin, terms in pins.items():
                    if pin not in directions:
                        raise NetlistError(f"{module.name}: {name} has no port {pin}")
                    bits = expand(module, terms)
                    width = len(expand(child, [("net", pin, None, None)]))
                    if len(bits) != width:
                        raise NetlistError(f"{module.name}: {name}.{pin} joins {len(bits)} bits to {width}")
                    port_bits = expand(child, [("net", pin, None, None)])
                    for bit, port_bit in zip(bits, port_bits):
                        label = f"{name}/{bit_name(port_bit)}"
                        if directions[pin] == "input":
                            if bit[0] != "constant":
                                self.sinks[find(bit)].append(label)
                        else:
                            self.sources[find(bit)] = label
                continue

            index = len(self.cells)
            sequential = bool(SEQUENTIAL.match(kind)) or kind in blocks
            cell = {"type": kind, "name": name, "inputs": [], "outputs": [],
                    "sequential": sequential, "flip_flop": bool(FLIP_FLOP.match(kind)),
                    "constant": bool(CONSTANT.match(kind))}
            for pin, terms in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {kind} has no pin {pin}")
                for bit in expand(module, terms):
                    net = find(bit)
                    if net[0] == "constant":
                        continue
                    if direction == "output":
                        cell["outputs"].append(net)
                        self.drivers[net] = index
                    else:
                        cell["inputs"].append(net)
                        self.readers[net].append(index)
            self.cells.append(cell)

    def register_name(self, cell):
        return REGISTER_SUFFIX.sub("", cell["name"])

    def labels(self):
        """Names of registers, source nets and sink pins."""
        for index, cell in enumerate(self.cells):
            if cell["sequential"]:
                yield "register", index, self.register_name(cell)
        for net, label in self.sources.items():
            yield "source", net, label
        for net, labels in self.sinks.items():
            for label in labels:
                yield "sink", (net, label), label

    def anchors(self, patterns, group=None):
        """Registers, source nets and sink pins whose names match. Given a
        group value, only patterns with a group count, and only names whose
        group has that value."""
        found = {"register": set(), "source": set(), "sink": set()}
        matched = Counter()
        for kind, key, label in self.labels():
            for pattern in patterns:
                if group is not None and not pattern.groups:
                    continue
                match = pattern.fullmatch(label)
                if match and (group is None or match.group(1) == group):
                    found[kind].add(key)
                    matched[pattern.pattern] += 1
        return found["register"], found["source"], found["sink"], matched

    def groups(self, patterns):
        values = set()
        for _, _, label in self.labels():
            for pattern in patterns:
                match = pattern.fullmatch(label) if pattern.groups else None
                if match:
                    values.add(match.group(1))
        return values

    def order(self):
        """Combinational cells, each after the cells that drive it."""
        if hasattr(self, "_order"):
            return self._order
        pending = {}
        ready = []
        for index, cell in enumerate(self.cells):
            if cell["sequential"]:
                continue
            count = sum(1 for net in cell["inputs"]
                        if net in self.drivers and not self.cells[self.drivers[net]]["sequential"])
            pending[index] = count
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for net in self.cells[index]["outputs"]:
                for reader in self.readers.get(net, ()):
                    if reader in pending:
                        pending[reader] -= 1
                        if pending[reader] == 0:
                            ready.append(reader)
        if len(order) != len(pending):
            raise NetlistError(f"{self.module.name}: combinational loop")
        self._order = order
        return order

    def structure(self, anchor_patterns, select_patterns, group=None):
        registers, sources, sink_pins, matched = self.anchors(anchor_patterns, group)
        select_registers, select_sources, _, select_matched = self.anchors(select_patterns)
        matched.update(select_matched)

        # Read side: fan-in of anchors, selects and constants alone, with
        # at least one anchor
        anchored, foreign = set(), set()

        def source_class(net):
            driver = self.drivers.get(net)
            if driver is not None and not self.cells[driver]["sequential"]:
                return ("cell", driver)
            if driver is not None:
                if driver in registers:
                    return ("anchor", None)
                if driver in select_registers:
                    return ("select", None)
                return ("foreign", None)
            if net in sources:
                return ("anchor", None)
            if net in select_sources:
                return ("select", None)
            if net in self.sources:
                return ("foreign", None)
            return ("constant", None)

        for index in self.order():
            cell = self.cells[index]
            if cell["constant"]:
                continue
            has_anchor = has_foreign = False
            for net in cell["inputs"]:
                kind, driver = source_class(net)
                if kind == "cell":
                    has_anchor |= driver in anchored
                    has_foreign |= driver in foreign
                else:
                    has_anchor |= kind == "anchor"
                    has_foreign |= kind == "foreign"
            if has_anchor:
                anchored.add(index)
            if has_foreign:
                foreign.add(index)
        read = anchored - foreign

        # Load side: every reader is an anchor or already counted, to a
        # fixed point, so decoders that serve only the reads join too
        members = set(registers) | read
        outstanding = {}
        queue = []
        for index in self.order():
            if index in members:
                continue
            cell = self.cells[index]
            count = 0
            readers = 0
            for net in cell["outputs"]:
                for reader in self.readers.get(net, ()):
                    readers += 1
                    if reader not in members:
                        count += 1
                for label in self.sinks.get(net, ()):
                    readers += 1
                    if (net, label) not in sink_pins:
                        count += 1
            if readers == 0:
                continue
            outstanding[index] = count
            if count == 0:
                queue.append(index)
        load = set()
        while queue:
            index = queue.pop()
            load.add(index)
            members.add(index)
            for net in self.cells[index]["inputs"]:
                driver = self.drivers.get(net)
                if driver in outstanding and driver not in members:
                    outstanding[driver] -= 1
                    if outstanding[driver] == 0:
                        queue.append(driver)
        return {"registers": registers, "read": read, "load": load, "matched": matched}


# ============================================================================
# Report
# ============================================================================

def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                    for column, (text, width) in enumerate(zip(header, widths))))
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))))
    print(rule)
    print()


def figure(value):
    return f"{value:,}"


def main():
    parser = argparse.ArgumentParser(description="Cells and flip-flops of each unit and structure")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--structures", type=Path, required=True)
    parser.add_argument("--top", default="bas")
    args = parser.parse_args()

    try:
        with open(args.structures, "rb") as handle:
            definitions = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {args.structures}: {error}")
    units = definitions.get("units")
    structures = definitions.get("structure", [])
    unit_selects = definitions.get("selects", {})
    if not units:
        fail(f"{args.structures} lists no units")

    if not args.netlist.is_file() or args.netlist.stat().st_size == 0:
        fail(f"netlist {args.netlist} is missing or empty")
    try:
        lef_pins, blocks = read_lef(args.lef)
    except NetlistError as error:
        fail(str(error))
    try:
        modules = Parser(args.netlist.read_text()).parse()
        if args.top not in modules:
            raise NetlistError(f"no top module {args.top}")
        graphs = {name: Graph(module, modules, lef_pins, blocks) for name, module in modules.items()}
    except (NetlistError, UnicodeDecodeError, IndexError, ValueError) as error:
        fail(f"netlist {args.netlist} is unparsable: {error}")

    # Instances from the top
    places = []

    def walk(module, path):
        places.append((path, module))
        for kind, name in graphs[module].children:
            walk(kind, f"{path}/{name}" if path else name)

    walk(args.top, "")
    own = {}
    for name, graph in graphs.items():
        own[name] = (len(graph.cells), sum(cell["flip_flop"] for cell in graph.cells))

    absent = [unit for unit in units if not any(module_of(module) == unit for _, module in places)]
    if absent:
        fail(f"unit not in the netlist: {' '.join(absent)}")
    unknown = sorted({module_of(module) for _, module in places} - set(units) - {args.top})
    if unknown:
        fail(f"kept modules missing from the unit list: {' '.join(unknown)}")

    total_cells = sum(own[module][0] for _, module in places)
    total_flops = sum(own[module][1] for _, module in places)
    print(f"netlist {args.netlist}: {figure(total_cells)} cells, {figure(total_flops)} flip-flops, "
          f"{len(places) - 1} unit instances\n")

    rows = [(path or "(top)", module, figure(own[module][0]), figure(own[module][1]))
            for path, module in places]
    table("Unit instances (own cells, without kept instances below)",
          ("Instance", "Module", "Cells", "Flip-flops"), rows)

    summed = defaultdict(lambda: [0, 0, 0])
    for _, module in places:
        entry = summed[module_of(module)]
        entry[0] += 1
        entry[1] += own[module][0]
        entry[2] += own[module][1]
    rows = [(unit, entry[0], figure(entry[1]), figure(entry[2]))
            for unit in [args.top] + units for entry in [summed[unit]]]
    rows.append(("Total", len(places), figure(total_cells), figure(total_flops)))
    table("Unit modules (instances summed)", ("Module", "Instances", "Cells", "Flip-flops"), rows)

    # Structures
    rows = []
    problems = []
    attributed = defaultdict(lambda: defaultdict(list))
    for definition in structures:
        try:
            name, unit = definition["name"], definition["unit"]
            anchors = [re.compile(text) for text in definition["anchors"]]
            selects = [re.compile(text) for text in
                       unit_selects.get(unit, []) + definition.get("selects", [])]
        except (KeyError, TypeError, re.error) as error:
            fail(f"bad structure definition {definition}: {error!r}")
        variants = sorted({module for _, module in places if module_of(module) == unit})
        if not variants:
            fail(f"structure {name}: unit {unit} not in the netlist")
        split = [pattern for pattern in anchors if pattern.groups]
        totals = defaultdict(Counter)
        for variant in variants:
            graph = graphs[variant]
            instances = sum(1 for _, module in places if module == variant)
            values = sorted(graph.groups(split), key=lambda text: (len(text), text)) if split else []
            for value in [None] + values:
                result = graph.structure(anchors, selects, value)
                if value is None:
                    for pattern in anchors + selects:
                        if result["matched"][pattern.pattern] == 0:
                            problems.append(f"structure {name}: pattern {pattern.pattern} "
                                            f"matches nothing in {variant}")
                    for index in result["registers"] | result["read"] | result["load"]:
                        attributed[variant][index].append(name)
                totals[value] += Counter({
                    "flops": instances * sum(graph.cells[i]["flip_flop"] for i in result["registers"]),
                    "registers": instances * len(result["registers"]),
                    "load": instances * len(result["load"]),
                    "read": instances * len(result["read"])})
        for value in sorted(totals, key=lambda text: (text is not None, len(text or ""), text or "")):
            count = totals[value]
            label = name if value is None else f"{name} [{value}]"
            cells = count["registers"] + count["load"] + count["read"]
            rows.append((label, unit, figure(count["flops"]), figure(count["load"]), figure(count["read"]),
                         figure(cells)))
    if problems:
        for problem in problems:
            print(f"unit_cells: {problem}", file=sys.stderr)
        fail(f"{len(problems)} structure patterns match nothing")
    if rows:
        table("Structures (registers, load side, read side)",
              ("Structure", "Unit", "Flip-flops", "Load", "Read", "Cells"), rows)
        shared = Counter()
        for variant, cells in attributed.items():
            for index, names in cells.items():
                if len(set(names)) > 1:
                    shared[" and ".join(sorted(set(names)))] += 1
        for names, count in sorted(shared.items()):
            print(f"cells counted in more than one structure: {figure(count)} in {names}")


if __name__ == "__main__":
    main()
