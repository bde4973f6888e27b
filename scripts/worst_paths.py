#!/usr/bin/env python3
"""Worst paths of a sign-off run, read from its timing reports."""

import argparse
import collections
import pathlib
import re
import sys

INTERFACES = {
    "request": "req_",
    "result": "res_",
    "fill address": "fill_addr",
    "fill data": "fill_data",
    "register": "reg_",
}
ROW = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
STEP = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library (?:setup|hold) time)$")


def fail(message):
    print(f"worst_paths: FAIL {message}", flush=True)
    sys.exit(1)


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text()


def paths_of(path):
    """Split an OpenSTA report_checks report into its paths."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", read(path)):
        if not block.startswith("Startpoint: "):
            continue
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        if not (slack and start and end and group):
            fail(f"{path}: a path without start, end, group or slack")
        found.append({"slack": float(slack.group(1)), "start": start.group(1), "end": end.group(1),
                      "group": group.group(1), "text": block})
    if not found:
        fail(f"{path}: no path found")
    return found


def breakdown(path, report):
    """Clock, cell and check figures of one full_clock_expanded path, in ps."""
    lines = path["text"].splitlines()
    try:
        arrival_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
        required_at = next(i for i, line in enumerate(lines) if line.strip().endswith("data required time"))
    except StopIteration:
        fail(f"{report}: no arrival or required time in the path to {path['end']}")
    rows = [ROW.match(line) for line in lines[:arrival_at]]
    rows = [row for row in rows if row]

    # Launch: the start's clock pin, or the external delay of a port
    launch = next((i for i, row in enumerate(rows)
                   if row.group(4) == path["start"] + "/CLK" or row.group(4) == path["start"]), None)
    if launch is None:
        fail(f"{report}: cannot find the start {path['start']} in its path")
    external = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+input external delay", path["text"], re.M)
    figures = {}
    if external:
        figures["launch clock"] = float(external.group(2)) - float(external.group(1))
        figures["input delay"] = float(external.group(1))
        data = rows[launch + 1:]
    else:
        figures["launch clock"] = float(rows[launch].group(2))
        figures["clock to output"] = float(rows[launch + 1].group(1))
        data = rows[launch + 2:]
    arrival = float(lines[arrival_at].split()[0])
    figures["data path"] = arrival - (float(external.group(2)) if external else float(rows[launch + 1].group(2)))
    cells = collections.OrderedDict()
    for row in data[:-1]:
        if row.group(5):
            cells[row.group(4).rsplit("/", 1)[0]] = row.group(5)
    figures["cells"] = len(cells)
    figures["cell types"] = dict(collections.Counter(master.split("_")[0] for master in cells.values()).most_common())
    figures["threshold voltages"] = dict(collections.Counter(master.rsplit("_", 1)[1] for master in cells.values()))

    # Capture: the end's clock pin and the checks after it
    capture = [ROW.match(line) for line in lines[arrival_at:required_at]]
    capture = [row for row in capture if row and row.group(4) == path["end"] + "/CLK"]
    edge = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", "\n".join(lines[arrival_at:]), re.M)
    if not (capture and edge):
        fail(f"{report}: cannot find the capture clock of {path['end']}")
    figures["capture clock"] = float(capture[0].group(2)) - float(edge.group(2))
    for line in lines[arrival_at:required_at]:
        step = STEP.match(line)
        if step:
            figures[step.group(3)] = float(step.group(1))
    if "clock uncertainty" not in figures or not any(name.startswith("library") for name in figures):
        fail(f"{report}: no uncertainty or library check time in the path to {path['end']}")
    return {name: round(value * 1000, 1) if isinstance(value, float) else value for name, value in figures.items()}


def worst(report):
    return min(paths_of(report), key=lambda path: path["slack"])


def show(title, report, path):
    print(f"{title}: {path['slack'] * 1000:+.1f} ps, {path['start']} to {path['end']} ({report})", flush=True)
    for name, value in breakdown(path, report).items():
        print(f"  {name}: {value}")


def interface_paths(corner_dir, kinds, bound):
    """Worst slack of each interface from the per-endpoint slack list and the constraints as read."""
    facts = corner_dir / "sta.tsv"
    budgets = {}
    for line in read(corner_dir / "effective.sdc").splitlines():
        match = re.match(rf"set_(input|output)_delay (\S+) .*{bound} .*\[get_ports \{{(\S+)\}}\]$", line)
        if match:
            budgets[match.group(3)] = float(match.group(2))
    worst_of = {}
    for line in read(facts).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] not in kinds:
            continue
        if len(fields) != 7:
            fail(f"{facts}: cannot read the slack line '{line}'")
        slack, end, start = float(fields[4]), fields[5], fields[6]
        port = end if fields[2].startswith("output") else start if "/" not in start else None
        if port is None:
            continue
        for interface, prefix in INTERFACES.items():
            if port.startswith(prefix):
                key = (interface, "output" if port == end else "input")
                if key not in worst_of or slack < worst_of[key][0]:
                    worst_of[key] = (slack, port, start, end)
    for interface in INTERFACES:
        for direction in ("input", "output"):
            if (interface, direction) not in worst_of:
                fail(f"{facts}: no {direction} path of the {interface} interface")
            slack, port, start, end = worst_of[(interface, direction)]
            if port not in budgets:
                fail(f"{corner_dir / 'effective.sdc'}: no external delay on {port}")
            print(f"  {interface} {direction}: {slack * 1000:+.1f} ps with {budgets[port] * 1000:.1f} ps outside ({bound}), "
                  f"{start} to {end}", flush=True)


def worst_between_registers(corner_dir, kind):
    facts = corner_dir / "sta.tsv"
    found = []
    for line in read(facts).splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[2] == kind and "/" in fields[-1]:
            if len(fields) != 7:
                fail(f"{facts}: cannot read the slack line '{line}'")
            found.append((float(fields[4]), fields[6], fields[5]))
    if not found:
        fail(f"{facts}: no {kind} path between registers")
    slack, start, end = min(found)
    print(f"  {slack * 1000:+.1f} ps, {start} to {end}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="the run's timing folder, build/signoff/full/timing")
    args = parser.parse_args()

    show("setup func SS", "func/SS/setup.rpt", worst(args.timing / "func/SS/setup.rpt"))
    show("hold func FF", "func/FF/hold.rpt", worst(args.timing / "func/FF/hold.rpt"))
    show("hold shift FF", "shift/FF/hold.rpt", worst(args.timing / "shift/FF/hold.rpt"))
    for mode in ("func", "shift"):
        print(f"hold {mode} FF between registers ({mode}/FF/sta.tsv):", flush=True)
        worst_between_registers(args.timing / mode / "FF", "hold")
    print("interfaces, setup func SS (func/SS/sta.tsv):", flush=True)
    interface_paths(args.timing / "func/SS", ("setup", "output setup"), "-max")
    print("interfaces, hold func FF (func/FF/sta.tsv):", flush=True)
    interface_paths(args.timing / "func/FF", ("hold", "output hold"), "-min")
    print("worst_paths: done")


if __name__ == "__main__":
    main()
