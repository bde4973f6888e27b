#!/usr/bin/env python3
"""Timer error of the recovery stage against sign-off, by check and endpoint class."""

import argparse
import csv
import sys

CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"guards: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def signoff_slacks(path):
    """Endpoint slacks in ps from a sign-off timing facts table."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if fields[2] == "output":
                value, end, start = fields[5], fields[6], fields[7] if len(fields) > 7 else ""
            elif len(fields) >= 6:
                value, end, start = fields[4], fields[5], fields[6] if len(fields) > 6 else ""
            else:
                fail(f"{path}: cannot read slack line {line.strip()!r}")
            key = (fields[1], end)
            if float(value) * 1000.0 < slacks.get(key, (float("inf"), ""))[0]:
                slacks[key] = (float(value) * 1000.0, start)
    if not slacks:
        fail(f"{path} holds no endpoint slack")
    return slacks


def stage_slacks(path):
    with open(path) as table:
        return {row["pin"]: row for row in csv.DictReader(table, delimiter="\t")}


def endpoint_class(end, start):
    if "/" not in end:
        return "outputs"
    if start and "/" not in start:
        return "data inputs"
    if "u_sram/" in end:
        return "SRAM inputs"
    if end.endswith("/SI"):
        return "scan inputs"
    return "registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", action="append", required=True, nargs=2, metavar=("STAGE_DIR", "SIGNOFF_TIMING"),
                        help="folder of the stage's slack tables and the sign-off run's timing folder")
    parser.add_argument("--near-setup", type=float, default=50.0, help="sign-off setup slack counted as near (ps)")
    parser.add_argument("--near-hold", type=float, default=30.0, help="sign-off hold slack counted as near (ps)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Compare endpoint by endpoint, optimism positive
    worst = {}
    for stage_dir, timing in args.layout:
        for mode in ("func", "shift"):
            for corner, process in CORNERS.items():
                print(f"guards: {stage_dir} {mode} {process}", file=sys.stderr)
                reference = signoff_slacks(f"{timing}/{mode}/{process}/sta.tsv")
                stage = stage_slacks(f"{stage_dir}/pins_{mode}_{corner}.tsv")
                for (delay, end), (value, start) in reference.items():
                    check = "setup" if delay == "max" else "hold"
                    row = stage.get(end)
                    if row is None:
                        fail(f"the stage's table has no pin {end}")
                    column = "setup_ps" if check == "setup" else "hold_ps"
                    if row[column] == "INF":
                        fail(f"the stage does not time {end}, which sign-off times")
                    error = float(row[column]) - value
                    near = value < (args.near_setup if check == "setup" else args.near_hold)
                    for scope in ("near", "all") if near else ("all",):
                        key = (check, process, endpoint_class(end, start), mode, scope)
                        entry = worst.setdefault(key, [0, -1e9, "", 1e9])
                        entry[0] += 1
                        if error > entry[1]:
                            entry[1], entry[2] = error, f"{end} ({mode}, sign-off {value:.1f} ps)"
                        entry[3] = min(entry[3], error)

    # Write the largest optimism of each class
    with open(args.out, "w") as out:
        out.write("check\tcorner\tclass\tmode\tscope\tendpoints\toptimism_ps\tpessimism_ps\tat\n")
        for key in sorted(worst):
            count, high, where, low = worst[key]
            out.write("\t".join(key) + f"\t{count}\t{high:.2f}\t{-low:.2f}\t{where}\n")
    print(f"guards: {len(worst)} classes written to {args.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
