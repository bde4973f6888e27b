"""Cells and connections of a placed DEF."""

import re
import sys


def fail(tool, message):
    print(f"{tool}: FAIL {message}", flush=True)
    sys.exit(1)


def read_def(path, tool):
    """Units, components (master, place, orientation) and net connections of a DEF."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(tool, f"{path}: {error}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text[start:end], re.M):
        cells[name.replace("\\", "")] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    nets = {}
    pin_net = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", text[start:end], re.M | re.S):
        name = name.replace("\\", "")
        head = body.split("+", 1)[0]
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = connections
        for connection in connections:
            pin_net[connection] = name
    return units, cells, nets, pin_net


def read_table(path, tool):
    """Rows of a tab-separated table with a header line; lines that start with # are notes."""
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(tool, f"{path}: {error}")
    if not lines:
        fail(tool, f"{path}: empty")
    header = lines[0]
    return [dict(zip(header, row)) for row in lines[1:]]
