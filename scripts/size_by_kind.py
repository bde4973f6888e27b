#!/usr/bin/env python3
"""Placed instances of a final DEF sorted by kind, with registers by unit."""

import argparse
import collections
import re
import sys

# Kinds by instance name, in order of precedence
NAME_KINDS = [
    ("clock tree buffers", r"^clk(buf|load)"),
    ("hold buffers", r"^hold\d"),
    ("port buffers", r"^(input|output|port_buffer)\d"),
    ("repair buffers", r"^(rebuffer|split|wire|load_slew|max_cap|max_length)\d"),
]
REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE_MASTER = re.compile(r"^ICG")
MACRO_MASTER = re.compile(r"^fakeram")
TAP_MASTER = re.compile(r"^TAPCELL")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")


def components(path):
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1).replace("\\", ""), match.group(2)
    sys.exit(f"size_by_kind: {path} has no COMPONENTS section")


def unit_of(name, depth):
    parts = [part for part in re.split(r"\.", name) if part.startswith(("u_", "g_"))]
    return ".".join(parts[:depth]) if parts else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--unit-depth", type=int, default=2, help="hierarchy levels that name a unit")
    arguments = parser.parse_args()

    kinds = collections.Counter()
    registers = collections.Counter()
    for name, master in components(arguments.def_file):
        kind = next((kind for kind, pattern in NAME_KINDS if re.match(pattern, name)), None)
        if TAP_MASTER.match(master):
            kind = "taps"
        elif FILL_MASTER.match(master):
            kind = "fill and decap"
        elif kind is None:
            if MACRO_MASTER.match(master):
                kind = "macros"
            elif GATE_MASTER.match(master):
                kind = "clock gates"
            elif REGISTER_MASTER.match(master):
                kind = "registers"
                registers[unit_of(name, arguments.unit_depth)] += 1
            else:
                kind = "combinational logic"
        kinds[kind] += 1

    if not kinds["registers"] or not kinds["macros"]:
        sys.exit(f"size_by_kind: no registers or no macros found in {arguments.def_file}")

    print(f"size_by_kind: {arguments.def_file}")
    print("  registers by unit")
    for unit, count in sorted(registers.items(), key=lambda item: -item[1]):
        print(f"    {unit:<40} {count:7d}")
    order = ["registers", "clock gates", "combinational logic", "clock tree buffers", "hold buffers",
             "repair buffers", "port buffers", "taps", "macros", "fill and decap"]
    for kind in order:
        print(f"  {kind:<42} {kinds[kind]:7d}")
    standard = sum(count for kind, count in kinds.items() if kind not in ("taps", "macros", "fill and decap"))
    print(f"  {'standard cells (taps, fill and decap left out)':<42} {standard:7d}")


if __name__ == "__main__":
    main()
