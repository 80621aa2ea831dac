#!/usr/bin/env python3
# ============================================================================
# check_cells.py      Cell truth tables against the Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(\S))")


def fail(message):
    print(f"CELLS FAIL {message}")
    sys.exit(1)


# (cell, output) to the Liberty expression, and (cell, "next_state") for a
# flip-flop
def read_functions(lib_dir):
    functions = {}
    files = sorted(p for p in Path(lib_dir).iterdir()
                   if (p.name.startswith("asap7sc7p5t_") and "VT_SS_" in p.name)
                   or (p.name.startswith("fakeram_") and p.name.endswith(".lib")))
    if not files:
        fail(f"no Liberty files in {lib_dir}")
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    next_pattern = re.compile(r"^\s*next_state\s*:\s*\"([^\"]*)\"")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        seen = set()
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell and pin and (cell, pin) not in seen:
                    functions.setdefault((cell, pin), match.group(1))
                    seen.add((cell, pin))
                    continue
                match = next_pattern.match(line)
                if match and cell:
                    functions.setdefault((cell, "next_state"), match.group(1))
    return functions


# Each '!' becomes a bracketed 1-x, so that Python's precedence of & over |
# matches Liberty's '*' over '+'
def to_python(expression):
    tokens = []
    for name, constant, symbol in TOKEN.findall(expression):
        tokens.append(name or constant or symbol)
    out = []
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        if token == "!":
            position += 1
            return f"(1-{primary()})"
        if token == "(":
            depth, start = 0, position
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                position += 1
                if depth == 0:
                    break
            return "(" + to_python(" ".join(tokens[start + 1:position - 1])) + ")"
        if re.fullmatch(r"[A-Za-z_]\w*|[01]", token):
            position += 1
            return f"v['{token}']" if token not in "01" else token
        fail(f"unsupported token '{token}' in \"{expression}\"")

    while position < len(tokens):
        token = tokens[position]
        if token == "*":
            out.append("&")
            position += 1
        elif token == "+":
            out.append("|")
            position += 1
        else:
            if out and out[-1] not in "&|":
                fail(f"implicit operator in \"{expression}\"")
            out.append(primary())
    return " ".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", help="truth tables written by the pattern generator")
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    args = parser.parse_args()

    functions = read_functions(args.lib_dir)
    checked = 0
    if not Path(args.tables).is_file():
        fail(f"{args.tables} is missing")
    with open(args.tables) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                fail(f"{args.tables}:{number}: unparsed line")
            cell, output, inputs, table = fields
            pins = [] if inputs == "-" else inputs.split(",")
            if len(table) != 1 << len(pins):
                fail(f"{cell} {output}: table of {len(table)} rows for {len(pins)} inputs")
            expression = functions.get((cell, output))
            if expression is None:
                fail(f"{cell} {output}: no function in the Liberty files")
            code = compile(to_python(expression), cell, "eval")
            for row in range(len(table)):
                values = {pin: (row >> k) & 1 for k, pin in enumerate(pins)}
                try:
                    expected = eval(code, {}, {"v": values}) & 1
                except KeyError as error:
                    fail(f"{cell} {output}: pin {error} is not an input")
                if expected != int(table[row]):
                    fail(f"{cell} {output}: row {row} ({values}) is {table[row]}, Liberty gives {expected}")
            checked += 1
    if not checked:
        fail("no truth tables")
    print(f"CELLS PASS {checked} cell outputs agree with the Liberty functions")


if __name__ == "__main__":
    main()
