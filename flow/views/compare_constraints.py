"""Hand-off port slacks against the project's constraints."""

import argparse
import csv
import sys
from pathlib import Path

INTERFACES = ["request", "result", "fill_address", "fill_data", "register", "scan"]
CHECKS = ["setup", "hold"]


def read_slacks(path):
    if not path.is_file():
        sys.exit(f"views_compare: FAIL {path} is missing")
    with path.open() as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit(f"views_compare: FAIL {path} holds no port")
    slacks = {}
    for row in rows:
        for check in CHECKS:
            value = row[check]
            slacks[row["port"], check] = (row["interface"], None if value == "none" else float(value))
    return slacks


def number(value):
    return "-" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the per-session port slack tables")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.5, help="largest optimism allowed, ps")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    header = ["mode", "corner", "interface", "check", "project", "hand-off", "worst diff", "lowest diff", "highest diff",
              "at port"]
    lines = []
    failures = []
    largest = None
    lowest = None
    for mode in arguments.modes:
        for corner in arguments.corners:
            project = read_slacks(arguments.folder / f"project_{mode}_{corner}.tsv")
            handoff = read_slacks(arguments.folder / f"handoff_{mode}_{corner}.tsv")
            if project.keys() != handoff.keys():
                failures.append(f"{mode} {corner}: the two sessions timed different ports")
                continue
            print(f"views_compare: {mode} {corner}, {len(project) // 2} ports compared")

            # Compare every port, then keep the worst of each interface
            for interface in INTERFACES:
                for check in CHECKS:
                    keys = [key for key, (name, _) in project.items() if name == interface and key[1] == check]
                    if not keys:
                        failures.append(f"{mode} {corner}: no port of {interface}")
                        continue
                    timed = [key for key in keys if project[key][1] is not None]
                    lost = [key[0] for key in timed if handoff[key][1] is None]
                    if lost:
                        failures.append(f"{mode} {corner} {interface} {check}: the hand-off SDC leaves {lost[0]} "
                                        f"and {len(lost) - 1} more ports untimed")
                    both = [key for key in timed if handoff[key][1] is not None]
                    project_worst = min((project[key][1] for key in timed), default=None)
                    handoff_worst = min((handoff[key][1] for key in keys if handoff[key][1] is not None), default=None)
                    row = [mode, corner, interface, check, number(project_worst), number(handoff_worst)]
                    if not both:
                        lines.append(row + ["-", "-", "-", "no timed path"])
                        continue
                    differences = sorted((handoff[key][1] - project[key][1], key[0]) for key in both)
                    difference, port = differences[-1]
                    row += [number(handoff_worst - project_worst), number(differences[0][0]), number(difference), port]
                    lines.append(row)
                    if largest is None or difference > largest[0]:
                        largest = (difference, f"{port} {check} in {mode} at {corner}")
                    if lowest is None or differences[0][0] < lowest[0]:
                        lowest = (differences[0][0], f"{differences[0][1]} {check} in {mode} at {corner}")
                    if difference > arguments.limit:
                        failures.append(f"{mode} {corner} {interface} {check}: hand-off slack {difference:.2f} ps "
                                        f"above the project's at {port}")

    # Write the table with aligned columns
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    with arguments.out.open("w") as file:
        for row in [header] + lines:
            file.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    print(f"views_compare: table in {arguments.out}")
    if largest is not None:
        print(f"views_compare: hand-off minus project, highest {largest[0]:+.2f} ps ({largest[1]}), "
              f"lowest {lowest[0]:+.2f} ps ({lowest[1]})")
    for failure in failures:
        print(f"views_compare: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"views_compare: no hand-off port slack exceeds the project's by more than {arguments.limit} ps")


if __name__ == "__main__":
    main()
