#!/usr/bin/env python3
# ============================================================================
# pin_map.py          Signal pin order from a final DEF
# ============================================================================
"""Write the order of the signal pins of a DEF along their edge ranges.

Each pin is listed with its group, layer and size, and with its place as a
share of its group's range, so that the floorplan can spread the pins over
another outline in the same order. Supply pins are left to the power grid.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import PIN_GROUPS, pin_group  # noqa: E402

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
REGION = re.compile(r"-region\s+(left|right|bottom|top):([\d.]+)-([\d.]+)\s*\\?\s*-pin_names\s+\[get_ports\s+\{([^}]*)\}\]")


def read_pins(path):
    units = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                start = PIN_START.match(line)
                if start:
                    current = {"name": start.group(1).replace("\\", ""), "use": None, "shapes": [], "location": None}
                    pins.append(current)
                if current is None:
                    continue
                if "+ USE " in line:
                    current["use"] = line.split("+ USE ")[1].split()[0]
                for match in LAYER.finditer(line):
                    current["shapes"].append((match.group(1), *map(int, match.groups()[1:])))
                location = LOCATION.search(line)
                if location:
                    current["location"] = (int(location.group(2)), int(location.group(3)), location.group(4))
    if units is None or not pins:
        raise ValueError(f"{path}: no units or no PINS section")
    return units, pins


# Ranges of the layout's own pin constraints, by group
def read_ranges(path):
    text = Path(path).read_text().replace("\\\n", " ")
    ranges = {}
    for edge, low, high, ports in REGION.findall(text):
        names = [name for name, group_edge, group_ports in PIN_GROUPS if group_ports == ports.strip()]
        if len(names) != 1 or dict((n, e) for n, e, _ in PIN_GROUPS)[names[0]] != edge:
            raise ValueError(f"{path}: range {edge}:{low}-{high} matches no pin group")
        ranges[names[0]] = (float(low), float(high))
    missing = [name for name, _, _ in PIN_GROUPS if name not in ranges]
    if missing:
        raise ValueError(f"{path}: no range for {' '.join(missing)}")
    return ranges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ranges", required=True, help="pin constraints of the same layout (pins.tcl)")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, pins = read_pins(arguments.def_file)
    ranges = read_ranges(arguments.ranges)
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1 or pin["location"] is None or pin["location"][2] != "N":
            print(f"PIN MAP FAIL {pin['name']}: expected one shape, placed, orientation N")
            return 1
        group = pin_group(pin["name"])
        if group is None:
            print(f"PIN MAP FAIL {pin['name']}: in no pin group")
            return 1
        edge = dict((n, e) for n, e, _ in PIN_GROUPS)[group]
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x, y, _ = pin["location"]
        centre = ((x + (x1 + x2) / 2) / units, (y + (y1 + y2) / 2) / units)
        along = centre[1] if edge in ("left", "right") else centre[0]
        low, high = ranges[group]
        share = (along - low) / (high - low)
        if not 0.0 <= share <= 1.0:
            print(f"PIN MAP FAIL {pin['name']}: at {along:g} um, outside its range {low:g}-{high:g}")
            return 1
        rows.append((group, share, pin["name"], layer, (x2 - x1) / units, (y2 - y1) / units))

    order = {name: index for index, (name, _, _) in enumerate(PIN_GROUPS)}
    rows.sort(key=lambda row: (order[row[0]], row[1], row[2]))
    lines = [
        "# " + "=" * 76,
        "# pin_map.txt         Signal pin order by group",
        "# " + "=" * 76,
        "",
        f"# Generated by scripts/pin_map.py from {arguments.source}. Do not edit.",
        "",
        "# group  share of the group's range  pin  layer  width  height",
    ]
    for group, share, name, layer, width, height in rows:
        lines.append(f"{group:6s} {share:.7f}  {name:18s} {layer}  {width:g}  {height:g}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"PIN MAP PASS {len(rows)} signal pins in {len(ranges)} groups written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
