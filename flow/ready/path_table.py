#!/usr/bin/env python3
# Paths from fill_addr_ready before and after release 1.6

import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="path folder of release 1.4")
parser.add_argument("--after", required=True, help="path folder of release 1.6")
parser.add_argument("--setup-aim", type=float, required=True, help="ps of setup that every endpoint keeps at SS")
parser.add_argument("--out", required=True)
args = parser.parse_args()

RUNS = [("func", "slow", "setup at SS"), ("func", "fast", "hold at FF"),
        ("shift", "slow", "setup at SS"), ("shift", "fast", "hold at FF")]


def endpoints(folder, mode, corner):
    path = os.path.join(folder, f"endpoints_{mode}_{corner}.tsv")
    if not os.path.isfile(path):
        print(f"ready: FAIL {path} is missing")
        sys.exit(1)
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print(f"ready: FAIL {path} lists no endpoint")
        sys.exit(1)
    return {row["endpoint"]: float(row["slack_ps"]) for row in rows}


def short(pin):
    return pin.replace("$_SDFFE_PP0P_", "").replace("$_SDFF_PP0_", "").replace("u_cache.", "")


lines = ["Paths from fill_addr_ready", "", "Slack in ps, each layout from its own extraction, fill_addr_ready at 515 ps.", ""]
failed = False
for mode, corner, check in RUNS:
    before = endpoints(args.before, mode, corner)
    after = endpoints(args.after, mode, corner)
    if set(before) != set(after):
        print(f"ready: FAIL the endpoints of {mode} at {corner} differ between the layouts")
        sys.exit(1)
    lines += [f"{mode}, {check}", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Endpoint", "     - Release 1.4", "     - Release 1.6"]
    for pin in sorted(before, key=lambda name: before[name]):
        lines += [f"   * - ``{short(pin)}``", f"     - {before[pin]:+.1f}", f"     - {after[pin]:+.1f}"]
    lines.append("")
    worst_before = min(before.values())
    worst_after = min(after.values())
    print(f"ready: {mode} {check}, {len(after)} endpoints, worst {worst_before:+.1f} -> {worst_after:+.1f} ps")
    if mode == "func" and corner == "slow" and worst_after < args.setup_aim:
        print(f"ready: FAIL worst setup {worst_after:+.1f} ps is under the aim of {args.setup_aim:+.1f} ps")
        failed = True
    if worst_after < 0:
        print(f"ready: FAIL {mode} {check} misses by {worst_after:.1f} ps")
        failed = True

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"ready: table in {args.out}")
sys.exit(1 if failed else 0)
