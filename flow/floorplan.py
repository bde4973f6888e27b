#!/usr/bin/env python3
# Floorplan of cube_gather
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
parser.add_argument("--utilization", type=float, default=0.52)
parser.add_argument("--rows", type=int, default=0)
parser.add_argument("--aspect", type=float, default=1.6)
parser.add_argument("--channel", type=float, default=10.0)
parser.add_argument("--band-density", type=float, default=60.0)
parser.add_argument("--channel-density", type=float, default=0.0)
parser.add_argument("--tap-distance", type=float, default=25.0)
args = parser.parse_args()

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Macro origins on a 0.432 um grid keep the sites (0.054) and the M5 tracks (0.048) aligned.
MACRO_X_GRID = 0.432
# Core edges on a 2.16 um grid put the rows (0.27) and the M4 tracks of the macro pins (0.048) in step.
CORE_Y_GRID = 2.16
CORE_MARGIN = 2.16
TAP_MASTER = "TAPCELL_ASAP7_75t_R"


def snap(value, grid, mode=round):
    return mode(value / grid - 1e-9 if mode is math.ceil else value / grid) * grid


# Read cell and macro sizes
masters = {}
for path in args.lef:
    text = open(path).read()
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
        masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
print(f"floorplan: {len(masters)} masters read from {len(args.lef)} LEF files")

# Read the netlist: ports, instances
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

instances = []
for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
    if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
        continue
    if master not in masters:
        sys.exit(f"floorplan: instance {name} has master {master}, which no LEF defines")
    instances.append((master, name.lstrip("\\")))
print(f"floorplan: {len(instances)} instances and {sum(len(b) for b in ports.values())} port bits in {args.netlist}")

# Count each plain flop at the size of its scan twin, which replaces it after the floorplan
def scan_size(master):
    twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
    return masters[twin] if twin in masters else masters[master]


scan_flops = sum(1 for m, _ in instances if scan_size(m) is not masters[m])
cell_area = sum(scan_size(m)[0] * scan_size(m)[1] for m, _ in instances if masters[m][2] != "BLOCK")
macros = [(m, n) for m, n in instances if masters[m][2] == "BLOCK"]
macro_area = sum(masters[m][0] * masters[m][1] for m, _ in macros)

# Sort macros into banks: tag by master, bank and data half by instance name
TAG, DATA = "fakeram7_256x32", "fakeram_256x64"
banks = {}
for master, name in macros:
    bank = re.search(r"bank_?\[?(\d+)", name)
    if not bank or master not in (TAG, DATA):
        sys.exit(f"floorplan: macro {name} ({master}) is not a bank's tag or data SRAM")
    entry = banks.setdefault(int(bank.group(1)), {"tag": [], "data": []})
    entry["tag" if master == TAG else "data"].append(name)
if sorted(banks) != [0, 1, 2, 3] or any(len(b["tag"]) != 1 or len(b["data"]) != 2 for b in banks.values()):
    sys.exit(f"floorplan: expected banks 0 to 3 with one tag and two data SRAMs each, found {banks}")
for entry in banks.values():
    entry["data"].sort(key=lambda n: (1 if re.search(r"high|hi\b|upper", n) else 0, n))

# Size the core: cells, taps and macros at the starting utilization
tap_width, tap_height = masters[TAP_MASTER][:2]
macro_height = max(masters[m][1] for m, _ in macros)


# Estimate the taps: one every other tap distance along a row, and end caps on the eight row pieces
# that the macro rows leave.
def tap_area(width, height):
    rows = height / ROW_HEIGHT
    return rows * (width / args.tap_distance / 2 + 8) * tap_width * tap_height


def outline(rows):
    core_height = rows * ROW_HEIGHT
    die_height = round(core_height + 2 * CORE_MARGIN, 3)
    die_width = round(args.aspect * die_height, 3)
    core_width = snap(die_width - 2 * CORE_MARGIN, SITE_WIDTH, math.floor)
    used = cell_area + macro_area + tap_area(core_width, core_height)
    return core_width, core_height, die_width, die_height, used / (core_width * core_height)


# Take the row count (a multiple of 8) whose utilization comes nearest the target
step = round(CORE_Y_GRID / ROW_HEIGHT)
rows = step * math.ceil((2 * macro_height + 20) / CORE_Y_GRID)
while outline(rows + step)[4] > args.utilization:
    rows += step
if abs(outline(rows + step)[4] - args.utilization) < abs(outline(rows)[4] - args.utilization):
    rows += step

# Keep the outline fixed at RTL freeze: the row count then comes from the flow's settings
if args.rows:
    print(f"floorplan: outline frozen at {args.rows} rows, the netlist alone would give {rows}")
    rows = args.rows
core_width, core_height, die_width, die_height, utilization = outline(rows)
core = (CORE_MARGIN, CORE_MARGIN, round(CORE_MARGIN + core_width, 3), round(CORE_MARGIN + core_height, 3))
taps = tap_area(core_width, core_height)
print(f"floorplan: {scan_flops} flops counted as scan flops")
print(f"floorplan: cells {cell_area:.0f} um2, taps about {taps:.0f} um2, macros {macro_area:.0f} um2")
print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
      f"utilization {100 * (cell_area + taps + macro_area) / (core_width * core_height):.1f}%")

# Macro rows: three facing pairs each, pins toward the channel inside the pair
pairs = {"north": [(0, "data", 0, 0, "data", 1), (0, "tag", 0, 1, "tag", 0), (1, "data", 0, 1, "data", 1)],
         "south": [(2, "data", 0, 2, "data", 1), (2, "tag", 0, 3, "tag", 0), (3, "data", 0, 3, "data", 1)]}


def macro_of(bank, kind, index):
    name = banks[bank][kind][index]
    return name, masters[TAG if kind == "tag" else DATA]


row_length = 0.0
for left_bank, left_kind, left_index, right_bank, right_kind, right_index in pairs["north"]:
    row_length += macro_of(left_bank, left_kind, left_index)[1][0] + args.channel + macro_of(right_bank, right_kind, right_index)[1][0]
centre_x = (core[0] + core[2]) / 2
row_left = centre_x - row_length / 2
placements = []
for row, y in (("north", core[3] - macro_height), ("south", core[1])):
    x = row_left
    for left_bank, left_kind, left_index, right_bank, right_kind, right_index in pairs[row]:
        left, left_size = macro_of(left_bank, left_kind, left_index)
        right, right_size = macro_of(right_bank, right_kind, right_index)
        left_x = snap(x, MACRO_X_GRID, math.ceil)
        right_x = snap(x + left_size[0] + args.channel, MACRO_X_GRID)
        placements.append((left, round(left_x, 3), round(y, 3), "MY", left_size))
        placements.append((right, round(right_x, 3), round(y, 3), "R0", right_size))
        x = right_x + right_size[0]
row_right = max(p[1] + p[4][0] for p in placements)
row_left = min(p[1] for p in placements)
band = (round(row_left, 3), round(core[1] + macro_height, 3), round(row_right, 3), round(core[3] - macro_height, 3))
west = (core[0], core[1], band[0], core[3])
east = (band[2], core[1], core[2], core[3])
print(f"floorplan: macro rows {row_left:.2f} to {row_right:.2f} um ({row_right - row_left:.1f} um), "
      f"band {band[3] - band[1]:.1f} um tall, strips {west[2] - west[0]:.1f} um (west) and {east[2] - east[0]:.1f} um (east)")
if band[3] - band[1] < 20:
    sys.exit("floorplan: the band between the macro rows is under 20 um")

# Write the die and core
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "floorplan.mk"), "w") as out:
    out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
    out.write(f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")

# Write the macros and the band's density limit
with open(os.path.join(args.out, "macros.tcl"), "w") as out:
    out.write(f"# Macro rows, written by floorplan.py from {os.path.basename(args.netlist)}\n\n")
    out.write("proc find_macro { name } {\n")
    out.write("  set inst [[ord::get_db_block] findInst $name]\n")
    out.write("  if { $inst == \"NULL\" } {\n")
    out.write("    set inst [[ord::get_db_block] findInst [string map {. \\\\.} $name]]\n")
    out.write("  }\n")
    out.write("  if { $inst == \"NULL\" } { utl::error FLW 901 \"macro $name not found\" }\n")
    out.write("  return $inst\n")
    out.write("}\n\n")
    out.write("# Place each macro and fix it\n")
    for name, x, y, orient, _ in placements:
        out.write(f"set inst [find_macro {{{name}}}]\n")
        out.write(f"place_macro -macro_name [$inst getName] -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact\n")
        out.write("$inst setPlacementStatus FIRM\n")
    out.write("\n# Limit the band's density\n")
    out.write(f"create_blockage -region {{{band[0]:.3f} {band[1]:.3f} {band[2]:.3f} {band[3]:.3f}}} "
              f"-max_density {args.band_density:.0f}\n")
    out.write(f"puts \"floorplan: [llength {{{' '.join(p[0] for p in placements)}}}] macros placed, band at {args.band_density:.0f}%\"\n")
    if args.channel_density > 0:
        out.write("\n# Limit the density of the channels between facing macros\n")
        for (left, left_x, y, _, left_size), (right, right_x, _, _, _) in zip(placements[0::2], placements[1::2]):
            out.write(f"create_blockage -region {{{left_x + left_size[0]:.3f} {y:.3f} {right_x:.3f} {y + left_size[1]:.3f}}} "
                      f"-max_density {args.channel_density:.0f}\n")
        out.write(f"puts \"floorplan: 6 channels at {args.channel_density:.0f}%\"\n")

# Write pin constraints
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
middle_x = (band[0] + band[2]) / 2
middle_y = (band[1] + band[3]) / 2
regions = {
    "request": ("left", middle_y - 30, middle_y + 30),
    "result": ("right", middle_y - 30, middle_y + 30),
    "fill": ("top", middle_x - 25, middle_x + 25),
    "clock": ("bottom", middle_x - 4, middle_x + 4),
    "scan": ("bottom", middle_x - 35, middle_x - 10),
    "register": ("bottom", west[0] + 4, west[2] - 4),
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
        "west": list(west), "east": list(east), "utilization": args.utilization, "aspect": args.aspect,
        "band_density": args.band_density, "cell_area": cell_area, "macro_area": macro_area,
        "macros": [{"name": n, "x": x, "y": y, "orient": o, "width": s[0], "height": s[1]} for n, x, y, o, s in placements],
        "pins": {g: {"edge": regions[g][0], "low": regions[g][1], "high": regions[g][2], "names": members[g]} for g in regions},
    }, out, indent=1)
print(f"floorplan: wrote floorplan.mk, macros.tcl, pins.tcl and floorplan.json in {args.out}")
