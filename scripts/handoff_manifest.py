#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py Manifest of the hand-off views and their read-backs
# ============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

GENERATOR = "scripts/handoff_manifest.py"
MODES = ("func", "shift", "capture", "bist")
CORNERS = ("slow", "fast")

# View, file, generator, read-backs
VIEWS = [
    ("GDS", "bas.gds", "final stage of the flow (6_final.gds)", ["gds"]),
    ("Netlist, every cell", "bas.v", "flow/handoff_layout.tcl", ["netlist"]),
    ("Netlist, logic only", "bas_logic.v", "flow/handoff_layout.tcl", ["logic"]),
    ("LEF abstract", "bas.lef", "flow/handoff_layout.tcl", [f"abstract_{corner}" for corner in CORNERS]),
    *[(f"Liberty, {corner}", f"bas_{corner}.lib", "flow/handoff_timing.tcl", [f"abstract_{corner}"])
      for corner in CORNERS],
    *[(f"SPEF, {corner}", f"bas_{corner}.spef", "flow/handoff_timing.tcl", [f"spef_{corner}"])
      for corner in CORNERS],
    *[(f"SDC, {mode}", f"bas_{mode}.sdc", "flow/handoff_sdc.tcl", [f"sdc_{mode}"]) for mode in MODES],
    ("Scan chains", "bas_scan.json", "scripts/write_scan_view.py", ["scan"]),
]

# What each read-back does
READ_BACKS = {
    "gds": "top cell and die box against the abstract (KLayout)",
    "netlist": "linked against the cells' LEFs",
    "logic": "linked, every cell with a timing view",
    "scan": "chains traced again in the logic netlist",
    **{f"abstract_{corner}": f"LEF and {corner} Liberty under a top that holds the block" for corner in CORNERS},
    **{f"spef_{corner}": f"read on the logic netlist at {corner}" for corner in CORNERS},
    **{f"sdc_{mode}": "read on the logic netlist, no warning allowed" for mode in MODES},
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(root, *words):
    result = subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"HANDOFF FAIL git {' '.join(words)}: {result.stderr.strip()}")
        sys.exit(1)
    return result.stdout


def verdict(logs, name):
    """PASS or FAIL of one read-back, with its last line of our own."""
    result = logs / f"readback_{name}.result"
    log = logs / f"readback_{name}.log"
    state = result.read_text().strip() if result.is_file() else "FAIL"
    if state not in ("PASS", "FAIL"):
        state = "FAIL"
    detail = ""
    if log.is_file():
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines()
                 if re.match(r"(READBACK (FAULT|FAIL)|GDS (PASS|FAIL)|SCAN VIEW (PASS|FAIL)|netlist cells|"
                             r"abstract |parasitics:|constraints:)", line.strip())]
        detail = "; ".join(lines[-3:])
    else:
        detail = "no log"
    return state, detail


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Write MANIFEST.rst of a hand-off folder and fail on a "
                                                 "missing view or a failed read-back")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--database", type=Path, required=True, help="final layout database")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent)
    args = parser.parse_args()
    logs = args.handoff / "logs"

    commit = git(args.root, "rev-parse", "HEAD").strip()
    status = git(args.root, "status", "--porcelain").splitlines()
    changed = [line for line in status if not line.startswith("??")]
    untracked = [line for line in status if line.startswith("??")]
    if status:
        tree = f"not clean ({len(changed)} changed and {len(untracked)} untracked files)"
    else:
        tree = "clean"

    faults = []
    views = [("View", "File", "Bytes", "SHA-256", "Generator", "Read-back", "Result")]
    checks = [("Read-back", "What is read", "Result", "Last lines")]
    results = {name: verdict(logs, name) for name in READ_BACKS}
    for view, name, generator, read_backs in VIEWS:
        path = args.handoff / name
        if path.is_file() and path.stat().st_size > 0:
            size, sha = f"{path.stat().st_size:,}", digest(path)[:12]
        else:
            size, sha = "missing", "-"
            faults.append(f"{name} missing or empty")
        passed = all(results[read_back][0] == "PASS" for read_back in read_backs) and size != "missing"
        if not passed:
            faults.append(f"{name}: read-back {' '.join(read_backs)} failed")
        views.append((view, name, size, sha, generator, ", ".join(read_backs), "PASS" if passed else "FAIL"))
    for name, (state, detail) in results.items():
        checks.append((name, READ_BACKS[name], state, detail))

    # The logic netlist is the physical one less its fill, decap and tap cells.
    counts = {}
    for name in ("netlist", "logic"):
        log = logs / f"readback_{name}.log"
        match = re.search(r"^netlist cells (\d+) physical (\d+)$", log.read_text(), re.M) if log.is_file() else None
        counts[name] = tuple(map(int, match.groups())) if match else None
    if None in counts.values() or counts["netlist"][0] - counts["netlist"][1] != counts["logic"][0]:
        faults.append(f"cell counts of the netlists disagree: {counts}")

    gds_line = results["gds"][1]
    empty = re.search(r"empty cells: (.*)$", gds_line)
    lines = [
        "=====================",
        "bas hand-off views",
        "=====================",
        "",
        f"Generated by ``{GENERATOR}`` from ``{args.database.name}`` "
        f"(SHA-256 {digest(args.database)[:12]}) at commit ``{commit}``, work tree {tree}.",
        "",
        "1 Views",
        "=======",
        "",
        "Every view was written from the final layout database and is listed in the next table.",
        "",
        *table(views),
        "",
        "The memories are fakeram macros, which are abstract views and not real memories. In the GDS "
        f"their cells are empty ({empty.group(1) if empty else 'not read'}), and integration must replace "
        "them with the memories' own layouts. Their timing views are typical only.",
        "",
        "The kit gives one set of extraction rules, so the slow and the fast SPEF come from the same rules "
        "and hold the same parasitics. Each timing model was written in a session with only its corner's "
        "libraries, from the func constraints without set_driving_cell.",
        "",
        "2 Read-backs",
        "============",
        "",
        "Each view was read back once by a tool that uses it, as the next table shows.",
        "",
        *table(checks),
        "",
    ]
    if faults:
        lines += ["3 Faults", "========", "", "The following faults fail the hand-off.", ""]
        lines += [f"* {fault}" for fault in faults] + [""]
    (args.handoff / "MANIFEST.rst").write_text("\n".join(lines))

    for fault in faults:
        print(f"HANDOFF FAULT {fault}")
    if faults:
        print(f"HANDOFF FAIL {len(faults)} faults, see {args.handoff / 'MANIFEST.rst'}")
        sys.exit(1)
    print(f"HANDOFF PASS {len(VIEWS)} views, {len(READ_BACKS)} read-backs, commit {commit[:12]}, tree {tree}")


if __name__ == "__main__":
    main()
