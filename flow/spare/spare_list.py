#!/usr/bin/env python3
"""Spare cell list of the final layout."""

import argparse
import collections
import re

from layout import fail, read_def, read_table

TOOL = "spare_list"
CLOCKS = ("tex_clk", "cfg_clk")
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|HB)")


def clock_leaves(nets, pin_net, cells, clock):
    """Nets of a clock's tree that reach register clock pins, and whether a clock gate lies above them."""
    leaves = {}
    queue = [(pin_net.get(("PIN", clock)), False)]
    seen = set()
    while queue:
        net, gated = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in nets.get(net, []):
            master = cells.get(inst, {}).get("master", "")
            if pin == "CLK" and master.startswith("SDF"):
                leaves[net] = gated
            elif pin in ("A", "CLK") and CLOCK_CELL.match(master):
                output = "GCLK" if master.startswith("ICG") else "Y"
                queue.append((pin_net.get((inst, output)), gated or master.startswith("ICG")))
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--edits", help="edits of a metal-only change, whose used spares are marked")
    parser.add_argument("--release", default="", help="release that the edits belong to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Spares that a change has taken, by the gate that each now is
    used = {}
    kept_tied = set()
    if args.edits:
        with open(args.edits) as edits:
            for line in edits:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "use":
                    used[fields[1]] = fields[2]
                elif fields[0] == "keep_tied":
                    kept_tied.add(fields[1])
        print(f"{TOOL}: {len(used)} spares used by release {args.release}", flush=True)

    # Read the layout and the plan
    print(f"{TOOL}: reading {args.def_path}", flush=True)
    units, cells, nets, pin_net = read_def(args.def_path, TOOL)
    plan = read_table(args.placement, TOOL)
    scale = float(units)

    # Find the leaf nets of each clock with their register clock pins
    sinks = {}
    for clock in CLOCKS:
        leaves = clock_leaves(nets, pin_net, cells, clock)
        if not leaves:
            fail(TOOL, f"no leaf nets of {clock}")
        for net, gated in leaves.items():
            points = [(cells[i]["x"] / scale, cells[i]["y"] / scale) for i, p in nets[net]
                      if p == "CLK" and i in cells and not i.startswith("spare_")]
            sinks.setdefault(clock, []).append((net, gated, points))
        print(f"{TOOL}: {clock}: {len(leaves)} leaf nets, {sum(gated for gated in leaves.values())} behind clock gates", flush=True)

    def nearest(clock, x, y, gated):
        best = None
        for net, is_gated, points in sinks[clock]:
            if is_gated != gated:
                continue
            for px, py in points:
                distance = abs(px - x) + abs(py - y)
                if best is None or distance < best[0]:
                    best = (distance, net)
        return best

    # Write one row for every spare cell
    counts = collections.Counter()
    with open(args.out, "w") as out:
        out.write("name\tgroup\tcell\tx_um\ty_um\torientation\tinputs_tied_to\tclock\t"
                  "tex_clk_leaf\ttex_clk_um\ttex_clk_gated_leaf\ttex_clk_gated_um\tcfg_clk_leaf\tcfg_clk_um\tuse\n")
        for row in plan:
            name = row["name"]
            cell = cells.get(name)
            if cell is None:
                fail(TOOL, f"{name} of the plan is not in the layout")
            x, y = cell["x"] / scale, cell["y"] / scale
            is_tie = name == row["tie"]
            is_flop = cell["master"].startswith("SDF")
            fields = [name, row["group"], cell["master"], f"{x:.3f}", f"{y:.3f}", cell["orient"],
                      "-" if is_tie or (name in used and name not in kept_tied) else f"{row['tie']}_low", "none, CLK tied low" if is_flop else "-"]
            if is_flop:
                for clock, gated in (("tex_clk", False), ("tex_clk", True), ("cfg_clk", False)):
                    found = nearest(clock, x, y, gated)
                    fields += [found[1], f"{found[0]:.1f}"] if found else ["-", "-"]
            else:
                fields += ["-"] * 6
            fields.append(f"release {args.release}: {used[name]}" if name in used else "free")
            out.write("\t".join(fields) + "\n")
            counts[cell["master"]] += 1
    print(f"{TOOL}: {sum(counts.values())} spare cells written to {args.out}", flush=True)
    for master, count in sorted(counts.items()):
        print(f"{TOOL}: {master} {count}", flush=True)


if __name__ == "__main__":
    main()
