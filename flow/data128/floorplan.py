#!/usr/bin/env python3
# Floorplan of the derivative with 256x128 data SRAMs
import argparse
import json
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("--aspect", type=float, default=1.6)
parser.add_argument("--channel", type=float, default=10.0)
parser.add_argument("--fill-channel", type=float, default=49.9)
parser.add_argument("--column-gap", type=float, default=1.0)
parser.add_argument("--band-density", type=float, default=60.0)
parser.add_argument("--channel-density", type=float, default=0.0)
parser.add_argument("--fill-density", type=float, default=0.0)
args = parser.parse_args()

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Macro origins on a 0.432 um grid keep the sites (0.054), the M5 tracks (0.048) and, in y, the M4
# tracks of the macro pins (0.048) aligned.
MACRO_GRID = 0.432
CORE_MARGIN = 2.16
TAG, DATA = "fakeram7_256x32", "fakeram_256x128"


def snap(value, grid, mode=round):
    return mode(round(value / grid, 6)) * grid


# Read cell and macro sizes
masters = {}
for path in args.lef:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
        masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
print(f"floorplan: {len(masters)} masters read from {len(args.lef)} LEF files")

# Read the netlist: ports and macros
text = open(args.netlist).read()
module = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
if not module:
    sys.exit(f"floorplan: no module in {args.netlist}")
body = module.group(3)
ports = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
    for name in (n.strip() for n in names.split(",")):
        if width:
            high, low = (int(v) for v in width[1:-1].split(":"))
            ports[name] = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
        else:
            ports[name] = [name]

banks = {}
cell_area = 0.0
for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
    if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
        continue
    if master not in masters:
        sys.exit(f"floorplan: instance {name} has master {master}, which no LEF defines")
    if masters[master][2] != "BLOCK":
        cell_area += masters[master][0] * masters[master][1]
        continue
    bank = re.search(r"bank_?\[?(\d+)", name)
    if not bank or master not in (TAG, DATA):
        sys.exit(f"floorplan: macro {name} ({master}) is not a bank's tag or data SRAM")
    entry = banks.setdefault(int(bank.group(1)), {})
    kind = "tag" if master == TAG else "data"
    if kind in entry:
        sys.exit(f"floorplan: bank {bank.group(1)} has two {kind} SRAMs")
    entry[kind] = name.lstrip("\\")
if sorted(banks) != [0, 1, 2, 3] or any(sorted(b) != ["data", "tag"] for b in banks.values()):
    sys.exit(f"floorplan: expected banks 0 to 3 with one tag and one data SRAM each, found {banks}")

# Size the die from the frozen row count
core_height = args.rows * ROW_HEIGHT
die_height = round(core_height + 2 * CORE_MARGIN, 3)
die_width = round(args.aspect * die_height, 3)
core_width = snap(die_width - 2 * CORE_MARGIN, SITE_WIDTH, math.floor)
core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 3), round(CORE_MARGIN + core_height, 3))
macro_area = sum(masters[m][0] * masters[m][1] for m in (TAG, DATA)) * 4
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
      f"cells {cell_area:.0f} um2 before scan, macros {macro_area:.0f} um2")

# Place the row: west group, fill channel, east group
# Each group holds a facing data pair and a column of two tags at its inner end, pins toward the
# fill channel. The tags of a column stand one grid step apart, because abutting tags would put
# their M4 supply stripes 0.048 um apart, under the spacing of wide M4 wires.
tag_width, tag_height = masters[TAG][:2]
data_width, data_height = masters[DATA][:2]
centre_x = (core[0] + core[2]) / 2
top = core[3]
data_y = round(top - data_height, 3)
upper_tag_y = round(top - tag_height, 3)
lower_tag_y = round(upper_tag_y - MACRO_GRID - tag_height, 3)
placements = []


def place(bank, kind, x, y, orient):
    size = masters[TAG if kind == "tag" else DATA]
    placements.append((banks[bank][kind], bank, kind, round(x, 3), y, orient, size))


# The west group: bank 0 outside, bank 1 beside its tags
west_tag_x = snap(centre_x - args.fill_channel / 2 - tag_width, MACRO_GRID, math.floor)
west_inner_x = snap(west_tag_x - args.column_gap - data_width, MACRO_GRID, math.floor)
west_outer_x = snap(west_inner_x - args.channel - data_width, MACRO_GRID)
place(0, "data", west_outer_x, data_y, "MY")
place(1, "data", west_inner_x, data_y, "R0")
place(0, "tag", west_tag_x, upper_tag_y, "MY")
place(1, "tag", west_tag_x, lower_tag_y, "MY")

# The east group mirrors it: bank 2 beside its tags, bank 3 outside
east_tag_x = snap(centre_x + args.fill_channel / 2, MACRO_GRID, math.ceil)
east_inner_x = snap(east_tag_x + tag_width + args.column_gap, MACRO_GRID, math.ceil)
east_outer_x = snap(east_inner_x + data_width + args.channel, MACRO_GRID)
place(3, "tag", east_tag_x, upper_tag_y, "R0")
place(2, "tag", east_tag_x, lower_tag_y, "R0")
place(2, "data", east_inner_x, data_y, "MY")
place(3, "data", east_outer_x, data_y, "R0")

row_left = min(p[3] for p in placements)
row_right = max(p[3] + p[6][0] for p in placements)
fill_channel = (round(west_tag_x + tag_width, 3), lower_tag_y, east_tag_x, top)
channels = [(round(west_outer_x + data_width, 3), data_y, west_inner_x, top),
            (round(east_inner_x + data_width, 3), data_y, east_outer_x, top)]
band = (core[0], core[1], core[2], lower_tag_y)
offset = (row_left + row_right) / 2 - centre_x
print(f"floorplan: row {row_left:.3f} to {row_right:.3f} um ({offset:+.3f} um off centre), "
      f"fill channel {fill_channel[0]:.3f} to {fill_channel[2]:.3f} um, "
      f"data channels {channels[0][2] - channels[0][0]:.3f} and {channels[1][2] - channels[1][0]:.3f} um")
print(f"floorplan: band {band[3] - band[1]:.3f} um tall, strips {row_left - core[0]:.3f} um (west) and "
      f"{core[2] - row_right:.3f} um (east)")
if row_left < core[0] + 20 or row_right > core[2] - 20:
    sys.exit("floorplan: a strip beside the row is under 20 um")

# Write the die and core
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
    out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    out.write(f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

# Write the macros and the density limits
with open(os.path.join(args.out, "macros.tcl"), "w") as out:
    out.write(f"# Macro row, written by floorplan.py from {os.path.basename(args.netlist)}\n\n")
    out.write("proc find_macro { name } {\n")
    out.write("  set inst [[ord::get_db_block] findInst $name]\n")
    out.write("  if { $inst == \"NULL\" } {\n")
    out.write("    set inst [[ord::get_db_block] findInst [string map {. \\\\.} $name]]\n")
    out.write("  }\n")
    out.write("  if { $inst == \"NULL\" } { utl::error FLW 901 \"macro $name not found\" }\n")
    out.write("  return $inst\n")
    out.write("}\n\n")
    out.write("# Place each macro and fix it\n")
    for name, _, _, x, y, orient, _ in placements:
        out.write(f"set inst [find_macro {{{name}}}]\n")
        out.write(f"place_macro -macro_name [$inst getName] -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact\n")
        out.write("$inst setPlacementStatus FIRM\n")
    out.write("\n# Limit the band's density\n")
    out.write(f"create_blockage -region {{{band[0]:.3f} {band[1]:.3f} {band[2]:.3f} {band[3]:.3f}}} "
              f"-max_density {args.band_density:.0f}\n")
    out.write(f"puts \"floorplan: {len(placements)} macros placed, band at {args.band_density:.0f}%\"\n")
    if args.channel_density > 0:
        out.write("\n# Limit the density of the data channels\n")
        for box in channels:
            out.write(f"create_blockage -region {{{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}}} "
                      f"-max_density {args.channel_density:.0f}\n")
        out.write(f"puts \"floorplan: 2 data channels at {args.channel_density:.0f}%\"\n")
    if args.fill_density > 0:
        out.write("\n# Limit the density of the fill channel\n")
        out.write(f"create_blockage -region {{{fill_channel[0]:.3f} {fill_channel[1]:.3f} {fill_channel[2]:.3f} {fill_channel[3]:.3f}}} "
                  f"-max_density {args.fill_density:.0f}\n")
        out.write(f"puts \"floorplan: fill channel at {args.fill_density:.0f}%\"\n")

# Write pin groups for the first global placement
# The pins are then placed where release 1.0 has them, and these regions enclose those places.
groups = {
    "request": ["req_"], "result": ["res_"], "fill": ["fill_"], "register": ["reg_"],
    "scan": ["scan_"], "clock": ["tex_clk", "tex_rst_n", "cfg_clk", "cfg_rst_n"],
}
members = {group: [] for group in groups}
for port, port_bits in ports.items():
    for group, prefixes in groups.items():
        if any(port == p or (p.endswith("_") and port.startswith(p)) for p in prefixes):
            members[group] += port_bits
            break
    else:
        sys.exit(f"floorplan: port {port} belongs to no pin group")
middle_y = (core[1] + core[3]) / 2
regions = {
    "request": ("left", middle_y - 30, middle_y + 30),
    "result": ("right", middle_y - 30, middle_y + 30),
    "fill": ("top", fill_channel[0], fill_channel[2]),
    "clock": ("bottom", centre_x - 4, centre_x + 4),
    "scan": ("bottom", centre_x - 35, centre_x - 10),
    "register": ("bottom", core[0] + 4, centre_x - 60),
}
with open(os.path.join(args.out, "pins.tcl"), "w") as out:
    out.write("# Pin groups\n")
    for group, (edge, low, high) in regions.items():
        out.write(f"\n# Keep the {group} pins together\n")
        names = " ".join("{" + b + "}" for b in members[group])
        out.write(f"set_io_pin_constraint -region {edge}:{low:.3f}-{high:.3f} -pin_names {{{names}}}\n")

with open(os.path.join(args.out, "floorplan.json"), "w") as out:
    json.dump({
        "die": [0, 0, die_width, die_height], "core": list(core), "band": list(band),
        "fill_channel": list(fill_channel), "data_channels": [list(c) for c in channels],
        "west": [core[0], band[3], row_left, core[3]], "east": [row_right, band[3], core[2], core[3]],
        "band_density": args.band_density, "channel_density": args.channel_density, "fill_density": args.fill_density,
        "macros": [{"name": n, "bank": b, "kind": k, "x": x, "y": y, "orient": o, "width": s[0], "height": s[1]}
                   for n, b, k, x, y, o, s in placements],
        "pins": {g: {"edge": regions[g][0], "low": regions[g][1], "high": regions[g][2], "names": members[g]} for g in regions},
    }, out, indent=1)
print(f"floorplan: wrote floorplan.mk, macros.tcl, pins.tcl and floorplan.json in {args.out}")
