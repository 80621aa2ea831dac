#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py  Global-route demand and overflow over the floorplan
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# ============================================================================
# Routing layers
# ============================================================================

# Direction and the share of tracks that global routing may fill, as the
# flow's routing stage reserves them. The memories block M1 to M4.
LAYERS = {
    "M2": ("horizontal", 0.75), "M3": ("vertical", 0.75),
    "M4": ("horizontal", 0.85), "M5": ("vertical", 0.85),
    "M6": ("horizontal", 0.85), "M7": ("vertical", 0.85),
}
MEMORY_BLOCKS = {"M2", "M3", "M4"}

# Demand over capacity: lower bound of each shade
SHADES = [(0.6, 0xfff3b0), (0.75, 0xffd166), (0.9, 0xf4845f), (1.0, 0xc0392b)]

PLACED = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)")
OVERFLOW = re.compile(r"violation type: (\w+) congestion.*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def fail(message):
    sys.exit(f"congestion_picture: {message}")


# ============================================================================
# Readers
# ============================================================================

def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units, die, memories, steps = 1000, None, [], defaultdict(list)
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("TRACKS"):
            axis, _, _, step, layer = TRACKS.match(line).groups()
            steps[layer].append((axis, int(step)))
        elif "fakeram" in line:
            match = PLACED.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = (round(v * units) for v in sizes[master])
                memories.append((int(x), int(y), int(x) + width, int(y) + height))
    if die is None or not memories:
        fail(f"no die or memories in {path}")
    return units, die, memories, steps


# Demand of every gcell by direction: the nets whose guides run through it
# on a layer of that direction. Guides of one gcell only are the access to
# pins and vias, and count for nothing.
def read_guides(path, gcell, origin):
    demand = {"horizontal": Counter(), "vertical": Counter()}
    spans = set()

    def flush():
        for _, direction, i, j in spans:
            demand[direction][(i, j)] += 1
        spans.clear()

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                flush()
            if len(words) != 5 or words[4] not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            direction = LAYERS[words[4]][0]
            along = x1 - x0 if direction == "horizontal" else y1 - y0
            if along <= gcell:
                continue
            for i in range((x0 - origin[0]) // gcell, (x1 - origin[0] - 1) // gcell + 1):
                for j in range((y0 - origin[1]) // gcell, (y1 - origin[1] - 1) // gcell + 1):
                    spans.add((words[4], direction, i, j))
    flush()
    return demand


def gcell_grid(path):
    sizes = Counter()
    origin = [None, None]
    with open(path) as handle:
        for count, line in enumerate(handle):
            words = line.split()
            if len(words) == 5:
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                sizes[min(x1 - x0, y1 - y0)] += 1
                origin = [min(v for v in (origin[0], x0) if v is not None),
                          min(v for v in (origin[1], y0) if v is not None)]
            if count > 200000:
                break
    if not sizes:
        fail(f"no guides in {path}")
    gcell = sizes.most_common(1)[0][0]
    return gcell, (origin[0] % gcell, origin[1] % gcell)


# ============================================================================
# Picture
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Draw global-route demand over capacity and the overflow.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, for the die and memories")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guide", required=True, help="route guides of global routing")
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    units, die, memories, steps = read_def(args.def_path, sizes)
    gcell, origin = gcell_grid(args.guide)
    demand = read_guides(args.guide, gcell, origin)

    # tracks of each direction in one gcell, with and without the memories
    open_tracks = {"horizontal": 0.0, "vertical": 0.0}
    low_tracks = {"horizontal": 0.0, "vertical": 0.0}
    for layer, (direction, share) in LAYERS.items():
        axis = "Y" if direction == "horizontal" else "X"
        pitches = [step for a, step in steps[layer] if a == axis]
        if not pitches:
            fail(f"no {axis} tracks of {layer}")
        # several offsets on one step stand for a finer pitch
        tracks = len(pitches) * gcell / max(pitches) * share
        open_tracks[direction] += tracks
        if layer not in MEMORY_BLOCKS:
            low_tracks[direction] += tracks

    def under_memory(i, j):
        x = origin[0] + (i + 0.5) * gcell
        y = origin[1] + (j + 0.5) * gcell
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in memories)

    ratio = {}
    for direction in demand:
        for cell, count in demand[direction].items():
            capacity = low_tracks[direction] if under_memory(*cell) else open_tracks[direction]
            ratio[cell] = max(ratio.get(cell, 0.0), count / capacity)

    # Global routing writes the report only where edges overflow, and the
    # flow deletes the last run's reports before it routes.
    try:
        report = open(args.report).read()
    except FileNotFoundError:
        print(f"no congestion report {args.report}: no overflow marked")
        report = ""
    overflows = [tuple(round(float(v) * units) for v in match[1:]) for match in OVERFLOW.findall(report)]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("congestion")
    shade_layers = [layout.layer(index, 0) for index in range(len(SHADES))]
    outline = layout.layer(100, 0)
    marks = layout.layer(101, 0)
    for (i, j), value in ratio.items():
        level = max((k for k, (bound, _) in enumerate(SHADES) if value >= bound), default=None)
        if level is not None:
            x, y = origin[0] + i * gcell, origin[1] + j * gcell
            top.shapes(shade_layers[level]).insert(db.Box(x, y, x + gcell, y + gcell))
    for box in memories:
        top.shapes(outline).insert(db.Box(*box))
    top.shapes(outline).insert(db.Box(*die))
    mark = 2 * gcell
    for x0, y0, x1, y1 in overflows:
        cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
        top.shapes(marks).insert(db.Box(cx - mark, cy - mark, cx + mark, cy + mark))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for index, (_, colour) in enumerate(SHADES):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0"
        node.fill_color = node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour, dither, line in (("100/0", 0x000000, 1, 2), ("101/0", 0x1f3fff, 0, 1)):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.fill_color = node.frame_color = colour
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    target = top.dbbox().enlarged(0.01 * (die[2] - die[0]) / units, 0.01 * (die[2] - die[0]) / units)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, target, False)

    hot = Counter(min(len(SHADES) - 1, max((k for k, (b, _) in enumerate(SHADES) if v >= b), default=-1))
                  for v in ratio.values())
    print(f"gcell {gcell / units:g} um, tracks per gcell {open_tracks['horizontal']:.1f} horizontal, "
          f"{open_tracks['vertical']:.1f} vertical")
    for k, (bound, _) in enumerate(SHADES):
        print(f"gcells at {bound:.2f} of capacity or more: {sum(n for level, n in hot.items() if level >= k)}")
    print(f"overflow entries marked: {len(overflows)}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
