#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# ============================================================================
# Targets
# ============================================================================

UTILISATION      = 0.53
UTILISATION_TOL  = 0.015
PLACED_MAX       = 0.70
ASPECT           = 2.5
ASPECT_TOL       = 0.1
HALO             = 1.5
CHANNEL          = (9.0, 11.0)
EDGE_REACH       = 5.0
ENCLOSED_GAP     = 1.0
CHAINS           = 16
CHAIN_SPREAD     = 0.05
SCAN_EN_FANOUT   = 64
SIGNAL_LAYERS    = ("M2", "M7")
MESH_LAYERS      = ("M8", "M9")
MACROS           = ("fakeram_256x64", "fakeram_256x128")

EDGES = [
    (r"^(obs_)", "west"),
    (r"^(inc_)", "east"),
    (r".", "south"),
]

FLIPPED = {"FN", "S"}
PLAIN = {"N", "FS"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def passed(message):
    print(f"pass  {message}")


def unescape(name):
    return name.replace("\\", "")


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, nx, ny, sx, sy = match.groups()
        rows.append((int(x) / units, int(y) / units, int(nx) * int(sx) / units))
    parts = sections(text)

    components = {}
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = (master, status, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components[unescape(name)] = (None, "UNPLACED", 0, 0, "N")

    pins = {}
    for entry in parts.get("PINS", "").split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        name = unescape(match.group(1))
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)

    nets = {}
    for entry in parts.get("NETS", "").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]

    special = defaultdict(set)
    for entry in parts.get("SPECIALNETS", "").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            special[match.group(1)].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return die, rows, components, pins, nets, special


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = float(words[1])
    return figures


# ============================================================================
# Checks
# ============================================================================

def box(component, masters):
    master, status, x, y, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_area(die, rows, components, masters, figures):
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    macro_area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1]
                     for c in components.values() if c[0] in MACROS)
    # Fill and decap cells of a routed layout take the free rows, not logic
    placed_area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1]
                      for c in components.values()
                      if c[0] in masters and not re.match(r"(FILLER|DECAP)", c[0]))

    aspect = width / height
    if abs(aspect - ASPECT) > ASPECT_TOL:
        fail(f"core aspect {aspect:.2f}, target {ASPECT}")
    else:
        passed(f"core {width:.1f} x {height:.1f} um, aspect {aspect:.2f}")

    tap_area = sum(masters[c[0]]["size"][0] * masters[c[0]]["size"][1]
                   for c in components.values() if c[0] and c[0].startswith("TAPCELL"))
    sized = (figures["cell_area_um2"] + tap_area + macro_area) / core_area
    if abs(sized - UTILISATION) > UTILISATION_TOL:
        fail(f"core sized for {100 * sized:.1f}% utilisation, target {100 * UTILISATION:.0f}%")
    else:
        passed(f"core sized for {100 * sized:.1f}% utilisation of the synthesised cells, taps and memories")

    placed = placed_area / core_area
    if placed > PLACED_MAX:
        fail(f"placed utilisation {100 * placed:.1f}%, above {100 * PLACED_MAX:.0f}%")
    else:
        passed(f"placed utilisation {100 * placed:.1f}% (cells, taps and memories)")
    return core


def check_macros(components, masters, core):
    memories = {name: c for name, c in components.items() if c[0] in MACROS}
    if len(memories) != 20:
        fail(f"{len(memories)} memories, expected 20")
        return
    boxes = {name: box(c, masters) for name, c in memories.items()}
    for name, c in memories.items():
        if c[1] not in ("FIXED", "PLACED"):
            fail(f"{name} is not placed")
        x0, y0, x1, y1 = boxes[name]
        if x0 - HALO < core[0] - 1e-3 or y0 - HALO < core[1] - 1e-3 or \
           x1 + HALO > core[2] + 1e-3 or y1 + HALO > core[3] + 1e-3:
            fail(f"{name}: halo leaves the core")

    # keep-outs: no cell within the halo of a memory
    halos = [(x0 - HALO + 1e-3, y0 - HALO + 1e-3, x1 + HALO - 1e-3, y1 + HALO - 1e-3) for x0, y0, x1, y1 in boxes.values()]
    intruders = 0
    for name, c in components.items():
        if c[0] in MACROS or c[0] not in masters or c[1] == "UNPLACED":
            continue
        x0, y0, x1, y1 = box(c, masters)
        for hx0, hy0, hx1, hy1 in halos:
            if x0 < hx1 and x1 > hx0 and y0 < hy1 and y1 > hy0:
                intruders += 1
                if intruders <= 5:
                    fail(f"{name} lies in a memory halo")
                break
    if intruders == 0:
        passed(f"no cell within {HALO} um of a memory")

    # facing pairs
    def slot(name):
        bank = re.search(r"bank(\d+)_col(\d+)", name)
        if bank:
            return ("bank", int(bank.group(1)), int(bank.group(2)))
        store = re.search(r"store(\d+)", name)
        return ("store", 0, int(store.group(1))) if store else None

    by_slot = {slot(name): name for name in memories}
    middle_y = (core[1] + core[3]) / 2
    middle_x = (core[0] + core[2]) / 2
    for (kind, index, column), name in sorted(by_slot.items(), key=lambda item: str(item[0])):
        if column % 2:
            continue
        partner = by_slot.get((kind, index, column + 1))
        if partner is None:
            fail(f"{name} has no partner")
            continue
        left, right = sorted([name, partner], key=lambda n: boxes[n][0])
        if memories[left][4] not in FLIPPED or memories[right][4] not in PLAIN:
            fail(f"pair {left} ({memories[left][4]}), {right} ({memories[right][4]}): pin edges do not face")
            continue
        gap = boxes[right][0] - boxes[left][2]
        if not CHANNEL[0] <= gap <= CHANNEL[1]:
            fail(f"pair {left}, {right}: channel {gap:.2f} um")
        else:
            passed(f"pair {kind}{index} columns {column}-{column + 1}: pins face across {gap:.2f} um")

    # regions by data flow
    def centre(name):
        x0, y0, x1, y1 = boxes[name]
        return (x0 + x1) / 2, (y0 + y1) / 2

    store_west = min(boxes[n][0] for (k, i, c), n in by_slot.items() if k == "store")
    rules = [
        ("bank", 0, lambda x, y: y > middle_y and x < store_west, "north, west of the pose store"),
        ("bank", 1, lambda x, y: y > middle_y and x < store_west, "north, west of the pose store"),
        ("store", 0, lambda x, y: y > middle_y - 20 and x > core[2] - 60, "north-east corner"),
        ("bank", 2, lambda x, y: y < middle_y and abs(x - middle_x) < 80, "south, centre"),
    ]
    for kind, index, rule, where in rules:
        names = [n for (k, i, c), n in by_slot.items() if k == kind and i == index]
        wrong = [n for n in names if not rule(*centre(n))]
        if wrong:
            fail(f"{kind} {index} not {where}: {wrong[0]}")
        else:
            passed(f"{kind} {index}: {len(names)} memories {where}")

    # Along each edge the memories stand in one group: a gap wider than
    # their halos, other than a pair's own channel, would shut rows of logic
    # in between them.
    pair_of = {name: (kind, index, column // 2) for (kind, index, column), name in by_slot.items()}
    edges = {
        "north": (lambda b: core[3] - b[3] < EDGE_REACH, 0),
        "south": (lambda b: b[1] - core[1] < EDGE_REACH, 0),
        "west":  (lambda b: b[0] - core[0] < EDGE_REACH, 1),
        "east":  (lambda b: core[2] - b[2] < EDGE_REACH, 1),
    }
    for edge, (touches, axis) in edges.items():
        row = sorted((b[axis], b[axis + 2], n) for n, b in boxes.items() if touches(b))
        gaps = [(low[1], high[0], low[2], high[2]) for low, high in zip(row, row[1:])
                if high[0] - low[1] > 2 * HALO + ENCLOSED_GAP and pair_of[low[2]] != pair_of[high[2]]]
        for end, start, low, high in gaps:
            fail(f"{edge} edge: {start - end:.1f} um of rows enclosed between {low} and {high}")
        if row and not gaps:
            passed(f"{edge} edge: {len(row)} {'memory' if len(row) == 1 else 'memories'} in one group")


def check_pins(die, pins):
    wrong = 0
    for name, (layer, place) in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if place is None:
            fail(f"pin {name} is not placed")
            wrong += 1
            continue
        x, y = place
        side = {"west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0,
                "south": abs(y - die[1]) < 1.0, "north": abs(y - die[3]) < 1.0}
        wanted = next(edge for pattern, edge in EDGES if re.search(pattern, name))
        if not side[wanted]:
            wrong += 1
            if wrong <= 5:
                fail(f"pin {name} not on the {wanted} edge")
    if wrong == 0:
        passed(f"{len(pins) - 2} pins on their edges (obs west, inc east, others south)")


# The pins of each edge stand in the order of the pin map, whose lines run
# along every edge from its low end.
def check_pin_order(pins, path):
    expected = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            name = words[2]
            expected[next(edge for pattern, edge in EDGES if re.search(pattern, name))].append(name)
    for edge, names in sorted(expected.items()):
        missing = [name for name in names if pins.get(name, (None, None))[1] is None]
        if missing:
            fail(f"pin {missing[0]} of the pin map is not placed")
            continue
        axis = 0 if edge == "south" else 1
        placed = sorted(names, key=lambda name: pins[name][1][axis])
        wrong = next((k for k, (a, b) in enumerate(zip(placed, names)) if a != b), None)
        if wrong is not None:
            fail(f"{edge} edge: pin {placed[wrong]} stands where the pin map has {names[wrong]}")
        else:
            passed(f"{edge} edge: {len(names)} pins in the order of the pin map")


def check_scan(components, nets):
    pin_net = {}
    loads = defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))

    flops = {name for name, c in components.items() if c[0] and c[0].startswith("SDFH")}
    unscanned = [name for name, c in components.items() if c[0] and re.match(r"DFF|DHL|DLL", c[0])]
    if unscanned:
        fail(f"{len(unscanned)} flops are no scan flops, such as {unscanned[0]}")

    def is_buffer(inst):
        master = components.get(inst, (None,))[0]
        return master is not None and re.match(r"(BUF|INV|HB|CKINV)", master)

    # The next link of a chain: the SI pin or scan_out behind the net,
    # through any buffers that repair put in.
    def next_link(net, port):
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            terms = loads[current]
            if ("PIN", port) in terms:
                return "PIN", None
            for inst, pin in terms:
                if pin == "SI" and inst in flops:
                    return inst, pin_net.get((inst, "QN"))
            for inst, pin in terms:
                if pin == "A" and is_buffer(inst) and (inst, "Y") in pin_net:
                    queue.append(pin_net[(inst, "Y")])
        return None, None

    lengths = []
    seen = set()
    for k in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{k}]"))
        length = 0
        last = None
        reached = False
        while net is not None:
            inst, net = next_link(net, f"scan_out[{k}]")
            if inst == "PIN":
                reached = True
                break
            if inst is None or inst in seen:
                break
            seen.add(inst)
            last = inst
            length += 1
        if not reached or length == 0:
            fail(f"chain {k} does not reach scan_out[{k}]")
            continue
        if re.search(r"(^|[./])meta(\[|$|\$)", last):
            fail(f"chain {k} ends on the synchroniser stage {last}")
        lengths.append(length)

    if len(lengths) == CHAINS:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_SPREAD:
            fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
        else:
            passed(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({100 * spread:.1f}%)")
    if len(seen) != len(flops):
        fail(f"{len(flops) - len(seen)} scan flops are in no chain")

    # scan_en must reach the flops through buffers
    direct = [t for t in loads[pin_net.get(("PIN", "scan_en"), "")] if t[1] == "SE"]
    if len(loads[pin_net.get(("PIN", "scan_en"), "")]) > SCAN_EN_FANOUT or len(direct) > SCAN_EN_FANOUT:
        fail(f"scan_en drives {len(loads[pin_net.get(('PIN', 'scan_en'), '')])} pins unbuffered")
    else:
        passed("scan_en is buffered")


def check_layers(settings, pins, special):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if (low, high) != SIGNAL_LAYERS:
        fail(f"signal layers {low} to {high}, expected {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    else:
        passed(f"signals routed on {low} to {high}")
    high_pins = [n for n, (layer, place) in pins.items() if layer and n not in ("VDD", "VSS") and int(layer[1:]) > 7]
    if high_pins:
        fail(f"signal pin {high_pins[0]} above M7")
    for net in ("VDD", "VSS"):
        missing = [layer for layer in MESH_LAYERS if layer not in special.get(net, set())]
        if missing:
            fail(f"{net} has no mesh on {' '.join(missing)}")
        else:
            passed(f"{net} mesh on {' and '.join(MESH_LAYERS)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-map", help="signal pin order (flow/pin_map.txt)")
    args = parser.parse_args()

    for path in [args.def_file, args.floorplan, args.config, *args.lef] + ([args.pin_map] if args.pin_map else []):
        if not Path(path).is_file():
            print(f"FAIL  missing input {path}")
            return 1

    masters = read_lef(args.lef)
    die, rows, components, pins, nets, special = read_def(args.def_file)
    if not rows or not components:
        print(f"FAIL  {args.def_file} has no rows or components")
        return 1
    figures = read_figures(args.floorplan)
    settings = read_config(args.config)

    unknown = {c[0] for c in components.values() if c[0] and c[0] not in masters}
    if unknown:
        fail(f"no LEF for {sorted(unknown)[0]}")
    core = check_area(die, rows, components, masters, figures)
    check_macros(components, masters, core)
    check_pins(die, pins)
    if args.pin_map:
        check_pin_order(pins, args.pin_map)
    check_scan(components, nets)
    check_layers(settings, pins, special)

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
