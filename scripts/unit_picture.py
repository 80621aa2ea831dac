#!/usr/bin/env python3
# ============================================================================
# unit_picture.py     Placed cells shaded by design unit
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# ============================================================================
# Units and banks
# ============================================================================

UNITS = [
    ("ingress",               "#1f77b4", r"u_ingress\."),
    ("lanes",                 "#ff7f0e", r"u_lane_sched\.g_lane\["),
    ("lane schedule",         "#ffbb78", r"u_lane_sched\.(?!u_schur\.)"),
    ("Schur",                 "#d62728", r"u_lane_sched\.u_schur\."),
    ("pixel buffer wrappers", "#9467bd", r"u_pixbuf\."),
    ("pose accumulator",      "#8c564b", r"u_pose_acc\."),
    ("pose store wrappers",   "#c49c94", r"u_pose_store\."),
    ("Cholesky",              "#2ca02c", r"u_cholesky\."),
    ("back-substitution",     "#98df8a", r"u_backsub\."),
    ("egress",                "#17becf", r"u_egress\."),
    ("APB/control",           "#e377c2", r"(u_apb|u_ctrl|u_core_reset_sync|u_apb_reset_sync)\."),
    ("BIST",                  "#bcbd22", r"(u_bist\.|u_bist_start_sync\.)"),
    ("clock tree",            "#000000", None),
    ("other",                 "#c7c7c7", None),
]
NAMES = [name for name, _, _ in UNITS]
CLOCK_TREE = NAMES.index("clock tree")
OTHER = NAMES.index("other")

BANKS = [
    ("bank 0",     r"u_pixbuf\.u_bank0_"),
    ("bank 1",     r"u_pixbuf\.u_bank1_"),
    ("bank 2",     r"u_pixbuf\.u_bank2_"),
    ("pose store", r"u_pose_store\."),
]

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACED = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
PAIR = re.compile(r"\( (\S+) (\S+) \)")


def unit_of_name(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if pattern and re.match(pattern, name):
            return index
    return None


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = pin = None
    return sizes, outputs


def read_def(path):
    units, die, cells, nets = 1000, None, {}, []
    section, statement, net, in_pins = None, "", None, False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", text)]
                elif text.startswith(("COMPONENTS ", "NETS ")):
                    section = text.split()[0]
                continue
            if text.startswith("END "):
                section = None
                continue

            # components, one statement each
            if section == "COMPONENTS":
                statement += " " + text
                if text.endswith(";"):
                    match = PLACED.search(statement.strip())
                    if match:
                        name, master, x, y, orient = match.groups()
                        cells[name] = (master, int(x), int(y), orient)
                    statement = ""
                continue

            # nets: the connections come before the first option
            if text.startswith("- "):
                net = {"pins": [], "clock": False}
                nets.append(net)
                in_pins = True
                text = text[2:]
            if in_pins:
                head, plus, _ = text.partition("+")
                net["pins"] += PAIR.findall(head)
                in_pins = not plus
            if "USE CLOCK" in text:
                net["clock"] = True
    if die is None or not cells or not nets:
        sys.exit(f"unit_picture: no die, components or nets in {path}")
    return units, die, cells, nets


# ============================================================================
# Unit of every cell
# ============================================================================

def assign_units(cells, nets, outputs):
    kind, unit = {}, {}
    for name, (master, *_) in cells.items():
        if PHYSICAL.match(master):
            continue
        storage = REGISTER.match(master) or master.startswith("fakeram")
        kind[name] = "endpoint" if storage else "logic"

    # fanout of every driver; drivers of clock nets form the tree
    fanout = defaultdict(list)
    for net in nets:
        pins = [(cell, pin) for cell, pin in net["pins"] if cell in kind]
        drivers = [cell for cell, pin in pins if pin in outputs[cells[cell][0]]]
        sinks = [cell for cell, pin in pins if pin not in outputs[cells[cell][0]]]
        for driver in drivers:
            fanout[driver] += sinks
            if net["clock"] and kind[driver] == "logic":
                kind[driver] = "clock"

    for name, role in kind.items():
        if role == "clock":
            unit[name] = CLOCK_TREE
        else:
            found = unit_of_name(name.replace("\\", ""))
            if found is not None or role == "endpoint":
                unit[name] = OTHER if found is None else found

    # Endpoints are numbered unit by unit, so one mask per unit counts votes.
    endpoints = sorted((unit[name], name) for name, role in kind.items() if role == "endpoint")
    bit = {name: index for index, (_, name) in enumerate(endpoints)}
    masks = [0] * len(UNITS)
    for index, (owner, _) in enumerate(endpoints):
        masks[owner] |= 1 << index

    # Walk forward to the first endpoints, without recursion, since cones
    # of arithmetic run far deeper than Python's stack. A loop back into a
    # cell still being walked adds nothing.
    reach, active = {}, set()
    for start in kind:
        if kind[start] != "logic" or start in reach:
            continue
        stack = [start]
        while stack:
            cell = stack[-1]
            if cell in reach:
                stack.pop()
                continue
            pending = [sink for sink in fanout[cell] if kind[sink] == "logic"
                       and sink not in reach and sink not in active]
            if pending and cell not in active:
                active.add(cell)
                stack += pending
                continue
            mask = 0
            for sink in fanout[cell]:
                if sink in bit:
                    mask |= 1 << bit[sink]
                else:
                    mask |= reach.get(sink, 0)
            reach[cell] = mask
            active.discard(cell)
            stack.pop()

    # majority vote of the endpoints reached
    for cell, mask in reach.items():
        if cell in unit:
            continue
        votes = [(mask & unit_mask).bit_count() for unit_mask in masks]
        best = max(votes)
        unit[cell] = votes.index(best) if best and votes.count(best) == 1 else OTHER
    return unit


# ============================================================================
# Drawing
# ============================================================================

def text(string, x, y, height, dbu, centred=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, dbu, height / generator.dheight())
    if centred:
        x -= region.bbox().width() * dbu / 2
    return region.moved(round(x / dbu), round(y / dbu))


def draw(path, width, units, die, cells, sizes, unit, counts):
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    layers = [layout.layer(index, 0) for index in range(len(UNITS))]
    outline = layout.layer(100, 0)
    label = layout.layer(101, 0)
    backing = layout.layer(102, 0)

    # cells and macros
    groups = defaultdict(db.Box)
    for name, (master, x, y, orient) in cells.items():
        w, h = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.Box(x, y, x + w, y + h)
        if master.startswith("fakeram"):
            top.shapes(outline).insert(box)
            bank = next((text for text, pattern in BANKS if re.match(pattern, name)), "macro")
            groups[bank] += box
        elif name in unit:
            top.shapes(layers[unit[name]]).insert(box)
    top.shapes(outline).insert(db.Box(*die))

    # bank labels, sized to the width of their group
    for bank, box in groups.items():
        span = box.width() / units
        height = min(6.0, 0.8 * span / (0.75 * len(bank)))
        region = text(bank, box.center().x / units, box.center().y / units - height / 2,
                      height, layout.dbu, centred=True)
        top.shapes(label).insert(region)
        top.shapes(backing).insert(region.bbox().enlarged(round(0.4 * height * units)))

    # legend right of the die
    die_w, die_h = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    pitch = die_h / len(UNITS)
    swatch = 0.6 * pitch
    left = die_w + 0.03 * die_w
    for index, name in enumerate(NAMES):
        y = die_h - (index + 1) * pitch + (pitch - swatch) / 2
        top.shapes(layers[index]).insert(db.DBox(left, y, left + swatch, y + swatch).to_itype(layout.dbu))
        top.shapes(label).insert(text(f"{name} ({counts[index]})", left + 1.5 * swatch,
                                      y + 0.15 * swatch, 0.7 * swatch, layout.dbu))

    # render
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (_, colour, _) in enumerate(UNITS):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    # Later layers are painted over earlier ones.
    for source, colour, dither, line in (("100/0", 0x000000, 1, 2), ("102/0", 0xffffff, 0, 1),
                                         ("101/0", 0x000000, 0, 0)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = colour
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    target = top.dbbox().enlarged(0.01 * die_w, 0.01 * die_w)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(path, width, height, 0, 2, 0, target, False)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF shaded by unit.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes, outputs = read_lef(args.lef)
    units, die, cells, nets = read_def(args.def_path)
    missing = sorted({master for master, *_ in cells.values() if master not in sizes})
    if missing:
        sys.exit(f"unit_picture: masters without a LEF size: {' '.join(missing)}")

    unit = assign_units(cells, nets, outputs)
    counts = Counter(unit[name] for name, (master, *_) in cells.items()
                     if name in unit and not master.startswith("fakeram"))
    draw(args.out, args.width, units, die, cells, sizes, unit, counts)

    print(f"{'unit':<24}{'cells':>8}")
    for index, name in enumerate(NAMES):
        print(f"{name:<24}{counts[index]:>8}")
    print(f"{'total':<24}{sum(counts.values()):>8}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
