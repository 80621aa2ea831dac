#!/usr/bin/env python3
# ============================================================================
# compare_abstract.py   LEF and Liberty of two releases, pin by pin
# ============================================================================
"""Compare the abstract and timing views of two hand-offs.

The LEF comparison takes every pin's direction, use, layers and rectangles,
the macro's size, and the supply pins. The Liberty comparison takes the
timing arcs of the ports named by --ports, keyed by related pin, timing type
and sense, and the largest change of each table. The script exits 1 when a
signal or supply pin differs in name, direction, use, layer or rectangle, or
when an arc exists in one view only. Changes of arc values are listed but
are expected after a new layout. With --new-outline, for a release whose
outline changed, the macro size and each pin's rectangle may change, and
the script instead fails when a signal pin changes its edge or layer, or
when the order of the pins along an edge changes.
"""

import argparse
import fnmatch
import re
import sys

# ============================================================================
# LEF
# ============================================================================


def read_lef(path):
    macro = {"size": None, "pins": {}, "obs_layers": {}}
    pin = None
    port_layer = None
    in_obs = False
    obs_layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and pin is None and not in_obs:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                pin["shapes"].sort()
                macro["pins"][pin["name"]] = pin
                pin = None
                port_layer = None
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                port_layer = words[1]
            elif pin is not None and key == "RECT":
                if port_layer is None:
                    raise ValueError(f"{path}: RECT without LAYER in pin {pin['name']}")
                values = [v for v in words[1:] if v != ";"]
                box = tuple(round(float(v), 4) for v in values[-4:])
                pin["shapes"].append((port_layer, box))
            elif key == "OBS" and pin is None:
                in_obs = True
            elif in_obs and key == "LAYER":
                obs_layer = words[1]
            elif in_obs and key == "RECT":
                macro["obs_layers"][obs_layer] = macro["obs_layers"].get(obs_layer, 0) + 1
            elif in_obs and key == "END" and len(words) == 1:
                in_obs = False
    if macro["size"] is None or not macro["pins"]:
        raise ValueError(f"{path}: no macro size or no pins read")
    return macro


def pin_edge(pin, size):
    """Edge of the outline that a signal pin's first shape touches."""
    layer, (x0, y0, x1, y1) = pin["shapes"][0]
    width, height = size
    touches = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}
    edges = [edge for edge, hit in touches.items() if hit]
    if len(edges) != 1:
        raise ValueError(f"pin {pin['name']} touches {len(edges)} edges of the outline")
    along = (x0 + x1) / 2 if edges[0] in ("south", "north") else (y0 + y1) / 2
    return edges[0], along, layer


def compare_edges(old, new, lines):
    """Signal pins on the same edge, layer and order along it, for a new outline."""
    failures = 0
    order = {}
    for label, macro in (("old", old), ("new", new)):
        edges = {}
        for name, pin in macro["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            edge, along, layer = pin_edge(pin, macro["size"])
            edges.setdefault(edge, []).append((along, name, layer))
        order[label] = {edge: sorted(pins) for edge, pins in edges.items()}
    for edge in sorted(set(order["old"]) | set(order["new"])):
        before = order["old"].get(edge, [])
        after = order["new"].get(edge, [])
        names_before = [name for _, name, _ in before]
        names_after = [name for _, name, _ in after]
        layers_before = {name: layer for _, name, layer in before}
        layers_after = {name: layer for _, name, layer in after}
        if names_before != names_after:
            moved = [a for a, b in zip(names_before, names_after) if a != b]
            lines.append(f"LEF {edge} edge: order differs, {len(names_before)} against {len(names_after)} pins, "
                         f"first difference at {moved[:1]}")
            failures += 1
        changed = [n for n in names_after if n in layers_before and layers_before[n] != layers_after[n]]
        if changed:
            lines.append(f"LEF {edge} edge: {len(changed)} pins change layer, first {changed[0]}")
            failures += 1
        if after:
            lines.append(f"LEF {edge} edge: {len(after)} pins, from {after[0][1]} at {after[0][0]:.3f} "
                         f"to {after[-1][1]} at {after[-1][0]:.3f} um (old {before[0][0]:.3f} to "
                         f"{before[-1][0]:.3f} um)" if before else f"LEF {edge} edge: {len(after)} new pins")
    return failures


def compare_lef(old, new, lines, new_outline=False):
    failures = 0
    if old["size"] != new["size"]:
        lines.append(f"LEF size differs: {old['size']} against {new['size']}")
        failures += 0 if new_outline else 1
    if new_outline:
        failures += compare_edges(old, new, lines)
    names = sorted(set(old["pins"]) | set(new["pins"]))
    for name in names:
        before = old["pins"].get(name)
        after = new["pins"].get(name)
        if before is None or after is None:
            lines.append(f"LEF pin {name}: only in {'new' if before is None else 'old'}")
            failures += 1
            continue
        for field in ("direction", "use"):
            if before[field] != after[field]:
                lines.append(f"LEF pin {name}: {field} {before[field]} against {after[field]}")
                failures += 1
        if new_outline:
            if sorted({l for l, _ in before["shapes"]}) != sorted({l for l, _ in after["shapes"]}):
                lines.append(f"LEF pin {name}: layers {sorted({l for l, _ in before['shapes']})} against "
                             f"{sorted({l for l, _ in after['shapes']})}")
                failures += 1
            continue
        if before["shapes"] != after["shapes"]:
            gone = [s for s in before["shapes"] if s not in after["shapes"]]
            added = [s for s in after["shapes"] if s not in before["shapes"]]
            lines.append(f"LEF pin {name}: {len(gone)} shapes removed, {len(added)} added"
                         f" (first removed {gone[:1]}, first added {added[:1]})")
            failures += 1
    supply = [n for n in names if old["pins"].get(n, new["pins"].get(n))["use"] in ("POWER", "GROUND")]
    signal = len(names) - len(supply)
    for name in supply:
        shapes = new["pins"][name]["shapes"] if name in new["pins"] else []
        layers = sorted({layer for layer, _ in shapes})
        lines.append(f"LEF supply pin {name}: {len(shapes)} shapes on {', '.join(layers)}")
    obs_old = old["obs_layers"]
    obs_new = new["obs_layers"]
    if sorted(obs_old) != sorted(obs_new):
        lines.append(f"LEF obstruction layers: {sorted(obs_old)} against {sorted(obs_new)}")
    lines.append(f"LEF: {signal} signal pins and {len(supply)} supply pins compared, "
                 f"{failures} differences")
    return failures

# ============================================================================
# Liberty
# ============================================================================


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position):
    """Parse the body of a group after its '{'. Returns (group, next index)."""
    attributes = {}
    children = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return {"attributes": attributes, "children": children}, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1].strip('"')
            position += 2
            if tokens[position] == ";":
                position += 1
            attributes[name] = value
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = parse_group(tokens, position + 1)
                body["kind"] = name
                body["arguments"] = arguments
                children.append(body)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(name, []).append(arguments)
        else:
            raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
    raise ValueError("unterminated group")


def read_liberty(path):
    tokens = tokenize(path)
    if len(tokens) < 4 or tokens[0] != "library":
        raise ValueError(f"{path}: not a Liberty library")
    close = tokens.index("{")
    library, _ = parse_group(tokens, close + 1)
    templates = {c["arguments"][0]: c for c in library["children"] if c["kind"] == "lu_table_template"}
    cells = [c for c in library["children"] if c["kind"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}

    def collect(group):
        for child in group["children"]:
            if child["kind"] in ("bus", "bundle"):
                collect(child)
            elif child["kind"] == "pin":
                for name in child["arguments"]:
                    pins[name] = child

    collect(cells[0])
    if not pins:
        raise ValueError(f"{path}: no pins read")
    return pins, templates


def numbers(attribute):
    """Flatten an attribute's argument lists and comma-separated strings."""
    if isinstance(attribute, str):
        return [float(v) for v in attribute.replace(",", " ").split()]
    values = []
    for item in attribute:
        values.extend(numbers(item))
    return values


def read_table(group, templates):
    """Return (index_1, index_2, rows) of a table, taking missing indices
    from its template."""
    template = templates.get(group["arguments"][0]) if group["arguments"] else None
    axes = []
    for name in ("index_1", "index_2"):
        if name in group["attributes"]:
            axes.append(numbers(group["attributes"][name]))
        elif template is not None and name in template["attributes"]:
            axes.append(numbers(template["attributes"][name]))
        else:
            axes.append([0.0])
    rows = [numbers(row) for row in group["attributes"].get("values", [[]])[0]]
    if len(axes[1]) == 1 and len(rows) == 1 and len(axes[0]) == len(rows[0]):
        rows = [[value] for value in rows[0]]
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        if len(rows) == 1 and len(axes[0]) == 1:
            axes[1] = axes[1][:len(rows[0])]
        else:
            raise ValueError(f"table {group['kind']}: {len(rows)} rows against its indices")
    return axes[0], axes[1], rows


def interpolate(table, x, y):
    index_1, index_2, rows = table

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        value = min(max(value, axis[0]), axis[-1])
        for i in range(len(axis) - 1):
            if value <= axis[i + 1]:
                span = axis[i + 1] - axis[i]
                return i, i + 1, (value - axis[i]) / span if span else 0.0
        return len(axis) - 2, len(axis) - 1, 1.0

    i0, i1, fx = bracket(index_1, x)
    j0, j1, fy = bracket(index_2, y)
    low = rows[i0][j0] * (1 - fy) + rows[i0][j1] * fy
    high = rows[i1][j0] * (1 - fy) + rows[i1][j1] * fy
    return low * (1 - fx) + high * fx


def inside(axis, value):
    return len(axis) == 1 or axis[0] - 1e-9 <= value <= axis[-1] + 1e-9


def pin_arcs(pin, templates):
    arcs = {}
    for child in pin["children"]:
        if child["kind"] != "timing":
            continue
        attributes = child["attributes"]
        key = [attributes.get("related_pin", "?"), attributes.get("timing_type", "combinational"),
               attributes.get("timing_sense", "-"), attributes.get("sdf_cond", attributes.get("when", "-"))]
        while tuple(key) in arcs:
            key[3] += "'"
        tables = {}
        for table in child["children"]:
            tables[table["kind"]] = read_table(table, templates)
        arcs[tuple(key)] = tables
    return arcs


def compare_liberty(label, old_view, new_view, patterns, lines, load=None):
    """Each common arc's tables are compared at the old table's grid points
    that lie inside the new table's indices, with the new table interpolated
    there, since the writer chooses its own indices for each view."""
    old, old_templates = old_view
    new, new_templates = new_view
    failures = 0
    selected = sorted(n for n in set(old) | set(new)
                      if any(fnmatch.fnmatchcase(n, p) for p in patterns))
    groups = {}
    for name in selected:
        if name not in old or name not in new:
            lines.append(f"{label} pin {name}: only in {'new' if name not in old else 'old'}")
            failures += 1
            continue
        group = re.sub(r"\[\d+\]$", "", name)
        summary = groups.setdefault(group, {"pins": 0, "arcs": 0, "capacitance": 0.0,
                                            "delay": (0.0, ""), "transition": (0.0, "")})
        summary["pins"] += 1
        before = float(old[name]["attributes"].get("capacitance", 0.0))
        after = float(new[name]["attributes"].get("capacitance", 0.0))
        summary["capacitance"] = max(summary["capacitance"], abs(after - before))
        arcs_old = pin_arcs(old[name], old_templates)
        arcs_new = pin_arcs(new[name], new_templates)
        for key in sorted(set(arcs_old) | set(arcs_new)):
            if key not in arcs_old or key not in arcs_new:
                lines.append(f"{label} pin {name}: arc {key[:3]} only in "
                             f"{'new' if key not in arcs_old else 'old'}")
                failures += 1
                continue
            summary["arcs"] += 1
            for table in sorted(set(arcs_old[key]) | set(arcs_new[key])):
                if table not in arcs_old[key] or table not in arcs_new[key]:
                    lines.append(f"{label} pin {name}: arc {key[:3]} table {table} in one view only")
                    failures += 1
                    continue
                reference = arcs_old[key][table]
                target = arcs_new[key][table]
                change = 0.0
                for i, x in enumerate(reference[0]):
                    for j, y in enumerate(reference[1]):
                        if not (inside(target[0], x) and inside(target[1], y)):
                            continue
                        value = interpolate(target, x, y)
                        change = max(change, abs(value - reference[2][i][j]))
                kind = "transition" if table.endswith("transition") else "delay"
                if change > summary[kind][0]:
                    summary[kind] = (change, f"{name} {key[1]} {table}")
    if load is not None:
        worst = {}
        for view, tag in ((old_view, "old"), (new_view, "new")):
            view_pins, view_templates = view
            for name in selected:
                if name not in view_pins:
                    continue
                group = re.sub(r"\[\d+\]$", "", name)
                for key, tables in pin_arcs(view_pins[name], view_templates).items():
                    for table_name, table in tables.items():
                        if table_name.endswith("transition"):
                            continue
                        kind = "clock to output" if table_name.startswith("cell_") else key[1]
                        point = load if len(table[1]) > 1 else table[1][0]
                        value = interpolate(table, table[0][0], point)
                        entry = worst.setdefault((group, kind), {})
                        entry[tag] = max(entry.get(tag, value), value)
        for (group, kind), entry in sorted(worst.items()):
            if "old" in entry and "new" in entry:
                lines.append(f"{label} {group} {kind} at {load:g} fF: worst {entry['old']:.1f} before, "
                             f"{entry['new']:.1f} now ({entry['new'] - entry['old']:+.1f})")
    for group, summary in groups.items():
        delay, delay_where = summary["delay"]
        transition, transition_where = summary["transition"]
        lines.append(f"{label} {group}: {summary['pins']} pins, {summary['arcs']} arcs, largest change "
                     f"of a delay or constraint {delay:.1f} ({delay_where or 'none'}), of a "
                     f"transition {transition:.1f} ({transition_where or 'none'}), of pin "
                     f"capacitance {summary['capacitance']:.2f}")
    return failures


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old-lef", required=True)
    parser.add_argument("--new-lef", required=True)
    parser.add_argument("--old-lib", action="append", default=[], help="old Liberty, one per corner")
    parser.add_argument("--new-lib", action="append", default=[], help="new Liberty, same order")
    parser.add_argument("--ports", nargs="+", required=True, help="port name patterns")
    parser.add_argument("--new-outline", action="store_true",
                        help="the outline changed: compare each signal pin's edge, layer and order along "
                             "its edge in place of its rectangle")
    parser.add_argument("--load", type=float, help="also list each group's worst delay and constraint "
                        "at the smallest input slew and this output load (fF)")
    arguments = parser.parse_args()

    if len(arguments.old_lib) != len(arguments.new_lib) or not arguments.old_lib:
        parser.error("give one --new-lib for each --old-lib, at least one")

    lines = []
    try:
        failures = compare_lef(read_lef(arguments.old_lef), read_lef(arguments.new_lef), lines,
                               arguments.new_outline)
        for old_path, new_path in zip(arguments.old_lib, arguments.new_lib):
            label = f"Liberty {new_path.rsplit('/', 1)[-1]}"
            failures += compare_liberty(label, read_liberty(old_path), read_liberty(new_path),
                                        arguments.ports, lines, arguments.load)
    except (OSError, ValueError, IndexError) as error:
        print(f"ABSTRACT COMPARE FAIL cannot read: {error}")
        return 1

    for line in lines:
        print(line)
    if failures:
        print(f"ABSTRACT COMPARE FAIL {failures} pin or arc differences")
        return 1
    if arguments.new_outline:
        print("ABSTRACT COMPARE PASS new outline: pins on the same edges, layers and order, the same arcs; "
              "arc values as listed")
    else:
        print("ABSTRACT COMPARE PASS pins, layers and rectangles equal, the same arcs; arc values as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
