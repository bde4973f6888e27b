#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--config", required=True, action="append",
                    help="flow settings; a later file overrides an earlier one")
parser.add_argument("--require-scan", action="store_true")
parser.add_argument("--plan", choices=("rows", "north-row"), default="rows",
                    help="rows: two rows of six macros (release 1.0); north-row: one row of eight on the north edge")
args = parser.parse_args()

ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
UTILIZATION = 52.0
UTILIZATION_BELOW = 1.0
UTILIZATION_ABOVE = 4.0
BAND_DENSITY = 60.0
PIN_MARGIN = 5.0
CLOCK_PIN_SPAN = 10.0
CENTRE_TOLERANCE = 1.0
CHANNEL = (9.0, 11.0)
CHANNEL_DENSITY = 50.0
TAG_STEP = 0.432
TAG_MASTER = "fakeram7_256x32"
DATA_MASTER = "fakeram_256x128"
HALO = 1.0
REGION_SHARE = 0.90
CHAINS = 9
CFG_CHAIN = 8
TOP_LAYER = "M7"
ABOVE_TOP = ("M8", "M9", "Pad")
TRUNK_LAYERS = "M5-M6"
M7_PITCH = 0.064
M7_OFFSET = 0.016
M7_SPAN = 4

results = []


def report(status, name, detail):
    results.append(status)
    print(f"{status:4} {name}: {detail}", flush=True)


def check(ok, name, detail):
    report("PASS" if ok else "FAIL", name, detail)


def need(path):
    if not os.path.isfile(path):
        report("FAIL", "inputs", f"{path} is missing")
        sys.exit(1)
    return open(path).read()


print(f"check_floorplan: {args.def_path}", flush=True)
platform = os.path.join(args.build, "platform", "asap7")
text = need(args.def_path)
config = "\n".join(need(path) for path in args.config)

# Read the DEF
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


sizes = {}
single_input = set()
for path in [os.path.join(platform, "lef", f) for f in os.listdir(os.path.join(platform, "lef"))]:
    if path.endswith(".lef") and ("asap7sc7p5t_28_" in path or "fakeram" in path):
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", open(path).read(), re.M | re.S):
            w, h = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups()
            sizes[name] = (float(w), float(h))
            pins = {p for p, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S)
                    if not re.search(r"USE (POWER|GROUND)", pin)}
            if pins == {"A", "Y"}:
                single_input.add(name)

cells = {}
for name, master, status, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|FIRM|COVER|UNPLACED) \( (-?\d+) (-?\d+) \) (\S+)", section("COMPONENTS"), re.M):
    if master not in sizes:
        report("FAIL", "inputs", f"master {master} of {name} has no LEF")
        sys.exit(1)
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    name = name.replace("\\", "")
    cells[name] = {"master": master, "x": int(x) / dbu, "y": int(y) / dbu, "w": w, "h": h, "orient": orient, "status": status}
placed = sum(1 for c in cells.values() if c["status"] != "UNPLACED")
check(placed == len(cells) and cells, "placed", f"{placed} of {len(cells)} instances placed")

rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
row_height = min(int(b) - int(a) for a, b in zip(sorted({int(r[1]) for r in rows}), sorted({int(r[1]) for r in rows})[1:])) / dbu
core = [min(int(r[0]) for r in rows) / dbu, min(int(r[1]) for r in rows) / dbu,
        max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows) / dbu, max(int(r[1]) for r in rows) / dbu + row_height]
core_area = (core[2] - core[0]) * (core[3] - core[1])

# Outline
width, height = die[2] - die[0], die[3] - die[1]
check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE * ASPECT and width > height, "outline",
      f"die {width:.3f} x {height:.3f} um, ratio {width / height:.4f} (target {ASPECT})")

# Utilization: cells, taps and macros against the core
macros = {n: c for n, c in cells.items() if c["master"].startswith("fakeram")}
def scan_area(c):
    twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", c["master"])
    w, h = sizes.get(twin, (c["w"], c["h"]))
    return w * h


unswapped = sum(1 for c in cells.values() if c["master"].startswith("DFFHQN"))
used = sum(scan_area(c) for c in cells.values() if not re.match(r"(FILLER|DECAP)", c["master"]))
utilization = 100 * used / core_area
check(UTILIZATION - UTILIZATION_BELOW <= utilization <= UTILIZATION + UTILIZATION_ABOVE, "utilization",
      f"{utilization:.1f}% of the core ({used:.0f} of {core_area:.0f} um2, {unswapped} plain flops at scan size), target {UTILIZATION:.0f}%")

# Plan of release 1.0: two rows of six, banks 0 and 1 on the north edge, banks 2 and 3 on the south edge
def rows_plan():
    check(len(macros) == 12, "macro count", f"{len(macros)} SRAM macros")
    rows_found = {"north": [], "south": []}
    for name, c in macros.items():
        top = c["y"] + c["h"]
        if abs(top - core[3]) < 0.001:
            rows_found["north"].append(name)
        elif abs(c["y"] - core[1]) < 0.001:
            rows_found["south"].append(name)
        else:
            report("FAIL", "macro edge", f"{name} is flush with neither the north nor the south core edge")
    for row, banks in (("north", "01"), ("south", "23")):
        names = sorted(rows_found[row], key=lambda n: macros[n]["x"])
        if len(names) != 6:
            report("FAIL", f"{row} row", f"{len(names)} macros, expected 6")
            continue
        wrong = [n for n in names if re.search(r"bank_?\[?(\d+)", n).group(1) not in banks]
        check(not wrong, f"{row} row banks", f"banks {', '.join(banks)}" + (f", misplaced {wrong}" if wrong else ""))
        left = macros[names[0]]["x"]
        right = macros[names[-1]]["x"] + macros[names[-1]]["w"]
        offset = (left + right) / 2 - (core[0] + core[2]) / 2
        check(abs(offset) <= CENTRE_TOLERANCE, f"{row} row centred", f"{left:.3f} to {right:.3f} um, {offset:+.3f} um off centre")
        for k in range(0, 6, 2):
            a, b = macros[names[k]], macros[names[k + 1]]
            channel = b["x"] - (a["x"] + a["w"])
            check(a["orient"] in ("FN", "MY") and b["orient"] in ("N", "R0"), f"{row} pair {k // 2} orientation",
                  f"{a['orient']} and {b['orient']} (pins face the channel with FN then N)")
            check(CHANNEL[0] <= channel <= CHANNEL[1], f"{row} pair {k // 2} channel", f"{channel:.3f} um")
        for k in range(1, 5, 2):
            a, b = macros[names[k]], macros[names[k + 1]]
            if b["x"] < a["x"] + a["w"]:
                report("FAIL", f"{row} row overlap", f"{names[k]} overlaps {names[k + 1]}")

    # Take the band and the strips from the macro rows as placed
    north = [macros[n] for n in rows_found["north"]] or list(macros.values())
    south = [macros[n] for n in rows_found["south"]] or list(macros.values())
    band = [min(m["x"] for m in macros.values()), max(m["y"] + m["h"] for m in south),
            max(m["x"] + m["w"] for m in macros.values()), min(m["y"] for m in north)]
    west = [core[0], core[1], band[0], core[3]]
    east = [band[2], core[1], core[2], core[3]]
    return {
        "summary": f"band {band[0]:.3f} {band[1]:.3f} {band[2]:.3f} {band[3]:.3f} um",
        "densities": [("west strip", west, None), ("band", band, BAND_DENSITY), ("east strip", east, None)],
        "strips": {"west": west, "east": east},
        "middle": ((band[0] + band[2]) / 2, "band's middle"),
        "pins": {"request": (band[1] - PIN_MARGIN, band[3] + PIN_MARGIN), "result": (band[1] - PIN_MARGIN, band[3] + PIN_MARGIN),
                 "fill": (band[0], band[2])},
    }


# Plan of release 1.7: one row of eight on the north edge, a group of banks 0 and 1 west of the fill
# channel and one of banks 2 and 3 east of it
def north_row_plan():
    tags = [n for n, c in macros.items() if c["master"] == TAG_MASTER]
    data = [n for n, c in macros.items() if c["master"] == DATA_MASTER]
    check(len(macros) == 8 and len(tags) == 4 and len(data) == 4, "macro count",
          f"{len(macros)} SRAM macros, {len(tags)} {TAG_MASTER} and {len(data)} {DATA_MASTER}")

    # Check that the data macros hang from the north edge
    low = [n for n in data if abs(macros[n]["y"] + macros[n]["h"] - core[3]) >= 0.001]
    check(data and not low, "north edge", f"{len(data) - len(low)} of {len(data)} data macros flush with the core's north edge"
          + (f", {low[0]} has its top at {macros[low[0]]['y'] + macros[low[0]]['h']:.3f} um" if low else ""))

    # Split the row at the core's middle
    middle = (core[0] + core[2]) / 2
    groups = {"west": [], "east": []}
    for name, c in macros.items():
        groups["west" if c["x"] + c["w"] / 2 < middle else "east"].append(name)
    inner = {"west": middle, "east": middle}
    channels = {}
    for group, banks in (("west", "01"), ("east", "23")):
        names = groups[group]
        pair = sorted((n for n in names if n in data), key=lambda n: macros[n]["x"])
        column = sorted((n for n in names if n in tags), key=lambda n: -macros[n]["y"])
        if names:
            inner[group] = max(macros[n]["x"] + macros[n]["w"] for n in names) if group == "west" else min(macros[n]["x"] for n in names)
        if len(pair) != 2 or len(column) != 2:
            report("FAIL", f"{group} group", f"{len(pair)} data and {len(column)} tag macros, expected 2 and 2")
            continue
        wrong = [n for n in names if re.search(r"bank_?\[?(\d+)", n).group(1) not in banks]
        check(not wrong, f"{group} group banks", f"banks {', '.join(banks)}" + (f", misplaced {wrong}" if wrong else ""))

        # Check the facing data pair
        a, b = macros[pair[0]], macros[pair[1]]
        channel = b["x"] - (a["x"] + a["w"])
        check(a["orient"] in ("FN", "MY") and b["orient"] in ("N", "R0"), f"{group} data pair orientation",
              f"{a['orient']} and {b['orient']} (pins face the channel with FN then N)")
        check(CHANNEL[0] <= channel <= CHANNEL[1], f"{group} data channel", f"{channel:.3f} um")
        channels[group] = [a["x"] + a["w"], b["x"]]

        # Check the tag column at the group's inner end
        upper, lower = macros[column[0]], macros[column[1]]
        step = round((upper["y"] - lower["y"] - lower["h"]) * dbu) / dbu
        check(abs(upper["x"] - lower["x"]) < 0.001 and abs(upper["y"] + upper["h"] - core[3]) < 0.001
              and abs(step - TAG_STEP) < 0.001, f"{group} tag column",
              f"x {upper['x']:.3f} and {lower['x']:.3f} um, upper top {upper['y'] + upper['h']:.3f} um, "
              f"{step:.3f} um between the tags (core top {core[3]:.3f}, step {TAG_STEP})")
        mirrored = group == "west"
        check(all((t["orient"] in ("FN", "MY")) == mirrored and t["orient"] in ("N", "R0", "FN", "MY") for t in (upper, lower)),
              f"{group} tag orientation", f"{upper['orient']} and {lower['orient']} (pins face the fill channel with "
              + ("FN)" if mirrored else "N)"))
        if mirrored:
            gap = round((upper["x"] - max(m["x"] + m["w"] for m in (a, b))) * dbu) / dbu
        else:
            gap = round((min(m["x"] for m in (a, b)) - upper["x"] - upper["w"]) * dbu) / dbu
        check(gap >= 0, f"{group} tag column end", f"{gap:.3f} um {'east' if mirrored else 'west'} of the data pair")

    # Check that the row is centred
    left = min(m["x"] for m in macros.values())
    right = max(m["x"] + m["w"] for m in macros.values())
    offset = (left + right) / 2 - middle
    check(abs(offset) <= CENTRE_TOLERANCE, "row centred", f"{left:.3f} to {right:.3f} um, {offset:+.3f} um off centre")

    # Take the band, the channels and the strips from the row as placed
    band = [core[0], core[1], core[2], min(m["y"] for m in macros.values())]
    fill = [inner["west"], band[3], inner["east"], core[3]]
    west = [core[0], band[3], left, core[3]]
    east = [right, band[3], core[2], core[3]]
    densities = [("band", band, BAND_DENSITY)]
    densities += [(f"{group} data channel", [x0, band[3], x1, core[3]], CHANNEL_DENSITY) for group, (x0, x1) in channels.items()]
    densities += [("fill channel", fill, None), ("west strip", west, None), ("east strip", east, None)]
    return {
        "summary": f"band {band[0]:.3f} {band[1]:.3f} {band[2]:.3f} {band[3]:.3f}, fill channel {fill[0]:.3f} to {fill[2]:.3f} um",
        "densities": densities,
        "strips": {"west": west, "east": east},
        "middle": (middle, "core's middle"),
        "pins": {"request": (core[1], core[3]), "result": (core[1], core[3]), "fill": (fill[0], fill[2])},
    }


plan = {"rows": rows_plan, "north-row": north_row_plan}[args.plan]()

# Tell a legal placement from a global one
site = 0.054
row_y = {int(r[1]) / dbu for r in rows}
origin = min(int(r[0]) for r in rows) / dbu
legal = all(round(c["y"], 3) in row_y and abs((c["x"] - origin) / site - round((c["x"] - origin) / site)) < 1e-3
            for n, c in cells.items() if n not in macros)

# Keep-outs around macros, once placement is legal
intruders = []
for name, c in cells.items():
    if name in macros or c["master"].startswith("TAPCELL"):
        continue
    for m in macros.values():
        if (c["x"] < m["x"] + m["w"] + HALO and c["x"] + c["w"] > m["x"] - HALO
                and c["y"] < m["y"] + m["h"] + HALO and c["y"] + c["h"] > m["y"] - HALO):
            intruders.append(name)
            break
detail = f"{len(intruders)} cells within {HALO} um of a macro" + (f", first {intruders[0]}" if intruders else "")
if legal:
    check(not intruders, "macro keep-out", detail)
else:
    report("SKIP", "macro keep-out", f"cells are not yet on rows and sites at this stage ({detail})")

# Region use, padding counted
padded = set(need(os.path.join(platform, "padding.txt")).split())


def area_in(box, pad=True):
    total = 0.0
    for name, c in cells.items():
        if name in macros:
            continue
        cx, cy = c["x"] + c["w"] / 2, c["y"] + c["h"] / 2
        if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
            total += (c["w"] + (2 * site if pad and c["master"] in padded else 0)) * c["h"]
    return total


# Densities of the plan's regions
report("INFO", "regions", f"core {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}, {plan['summary']}")
for region, box, limit in plan["densities"]:
    free = (box[2] - box[0]) * (box[3] - box[1]) - sum(
        max(0, min(box[2], m["x"] + m["w"]) - max(box[0], m["x"])) * max(0, min(box[3], m["y"] + m["h"]) - max(box[1], m["y"]))
        for m in macros.values())
    if free <= 0:
        report("FAIL", f"{region} density", f"no free area in {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}")
        continue
    density = 100 * area_in(box) / free
    if limit is None:
        report("INFO", f"{region} density", f"{density:.1f}% with padding")
    else:
        check(density <= limit, f"{region} density", f"{density:.1f}% with padding, limit {limit:.0f}%")


def side(pattern, box, half):
    members = [c for n, c in cells.items() if re.match(pattern, n)]
    centres = [(c["x"] + c["w"] / 2, c["y"] + c["h"] / 2) for c in members]
    strip = sum(1 for x, y in centres if box[0] <= x < box[2] and box[1] <= y < box[3])
    beyond = sum(1 for x, y in centres if half(x))
    return strip, beyond, len(members)


# The front end may reach into the band's west end and the output stage into its east end, so each
# is held to its side of the middle. The request's side-band pipeline (tag, depth and format) runs
# from the west to the east strip by design, so its registers are only reported.
middle, middle_name = plan["middle"]
for name, pattern, region, half in (
        ("front end", r"u_front_end\.u_", "west", lambda x: x < middle),
        ("output stage", r"u_(output_path|cache\.u_result_buffer)\.", "east", lambda x: x >= middle)):
    strip, beyond, total = side(pattern, plan["strips"][region], half)
    if not total:
        report("FAIL", f"{name} side", f"no registers of the {name} found")
        continue
    check(beyond >= REGION_SHARE * total, f"{name} side",
          f"{beyond} of {total} registers ({100 * beyond / total:.0f}%) on the {region} side of the {middle_name}, "
          f"{100 * strip / total:.0f}% in the {region} strip, at least {100 * REGION_SHARE:.0f}% required on that side")
strip, beyond, total = side(r"u_front_end\.(?!u_)", plan["strips"]["west"], lambda x: x < middle)
report("INFO", "front end side band", f"{total} pipeline registers, {beyond} west of the {middle_name}, {strip} in the west strip")

# Pin sides
pins = {}
for name, layer, x, y in re.findall(r"^\s*- (\S+) \+ NET .*?\+ LAYER (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section("PINS"), re.M | re.S):
    pins[name.replace("\\", "")] = (layer, int(x) / dbu, int(y) / dbu)
edges = {"left": lambda x, y: abs(x - die[0]) < 0.5, "right": lambda x, y: abs(x - die[2]) < 0.5,
         "bottom": lambda x, y: abs(y - die[1]) < 0.5, "top": lambda x, y: abs(y - die[3]) < 0.5}
centre = (die[0] + die[2]) / 2
targets = {
    "request": (r"req_", "left", *plan["pins"]["request"]),
    "result": (r"res_", "right", *plan["pins"]["result"]),
    "fill": (r"fill_", "top", *plan["pins"]["fill"]),
    "clock and reset": (r"(tex|cfg)_(clk|rst_n)$", "bottom", centre - CLOCK_PIN_SPAN, centre + CLOCK_PIN_SPAN),
    "register": (r"reg_", "bottom", die[0], die[2]),
    "scan": (r"scan_", "bottom", die[0], die[2]),
}
grouped = set()
for group, (pattern, edge, low, high) in targets.items():
    names = [n for n in pins if re.match(pattern, n)]
    grouped.update(names)
    bad = []
    for name in names:
        layer, x, y = pins[name]
        along = y if edge in ("left", "right") else x
        if not edges[edge](x, y) or not low - 1e-3 <= along <= high + 1e-3:
            bad.append(f"{name} at ({x:.2f}, {y:.2f})")
    check(names and not bad, f"{group} pins", f"{len(names)} on the {edge} edge within {low:.1f} to {high:.1f} um"
          + (f", {len(bad)} outside, first {bad[0]}" if bad else ""))
stray = sorted(n for n in pins if n not in grouped and n not in ("VDD", "VSS"))
check(not stray, "pin groups", f"{len(stray)} pins in no group" + (f", first {stray[0]}" if stray else ""))

# Routing layers
setting = dict(re.findall(r"^export (\w+) = (.*)$", config, re.M))
check(setting.get("MAX_ROUTING_LAYER") == TOP_LAYER, "top routing layer", f"MAX_ROUTING_LAYER = {setting.get('MAX_ROUTING_LAYER')}")
high = [n for n, p in pins.items() if p[0] in ABOVE_TOP]
wires = re.findall(rf"\b(?:{'|'.join(ABOVE_TOP)})\b", section("NETS") + section("SPECIALNETS"))
check(not high and not wires, "nothing above M7", f"{len(high)} pins and {len(wires)} wire segments above {TOP_LAYER}")
route = need(os.path.join(platform, "fastroute.tcl"))
check(re.search(rf"^set_routing_layers -clock {TRUNK_LAYERS}\s*$", route, re.M) is not None, "clock trunk layers",
      f"set_routing_layers -clock {TRUNK_LAYERS} in the platform copy")

# Reserved M7 tracks
tracks = [(int(o) / dbu, int(n), int(s) / dbu) for o, n, s in re.findall(r"^TRACKS X (\d+) DO (\d+) STEP (\d+) LAYER M7 ;", text, re.M)]
positions = set()
for origin, count, step in tracks:
    positions.update(round(origin + k * step, 3) for k in range(count))


def reserved(x):
    index = (x - M7_OFFSET) / M7_PITCH
    return abs(index - round(index)) < 0.01 and round(index) % M7_SPAN == 0


on_reserved = [x for x in positions if reserved(x)]
expected = int((width - M7_OFFSET) / M7_PITCH) + 1
check(tracks and not on_reserved and len(positions) >= expected * (M7_SPAN - 1) // M7_SPAN - 2, "M7 tracks",
      f"{len(positions)} of {expected} tracks kept, {len(on_reserved)} on reserved positions")
blocks = [(int(a) / dbu, int(c) / dbu) for a, b, c, d in re.findall(r"LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]
blocked = sum(1 for a, c in blocks if reserved((a + c) / 2))
wanted = int((width - M7_OFFSET) / (M7_SPAN * M7_PITCH)) + 1
check(blocked >= wanted, "M7 reserved blockages", f"{blocked} of {wanted} reserved tracks blocked")
straps = [(int(w) / dbu, int(x) / dbu) for w, x, x2 in re.findall(r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)", section("SPECIALNETS"))]
clash = [x for w, x in straps if any(reserved(M7_OFFSET + M7_PITCH * k) and abs(M7_OFFSET + M7_PITCH * k - x) < w / 2 + 0.016 + 0.032 - 1e-6
                                     for k in range(int((x - w) / M7_PITCH) - 1, int((x + w) / M7_PITCH) + 2))]
check(straps and not clash, "M7 straps", f"{len(straps)} strap segments, {len(clash)} on or too near a reserved track")

# Padding, once placement is legal
if legal:
    by_row = defaultdict(list)
    for name, c in cells.items():
        if name not in macros:
            by_row[round(c["y"], 3)].append((c["x"], c["x"] + c["w"], name, c["master"]))
    tight = []
    for row in by_row.values():
        row.sort()
        for (a0, a1, an, am), (b0, b1, bn, bm) in zip(row, row[1:]):
            if (am in padded or bm in padded) and b0 - a1 < site - 1e-6:
                tight.append(f"{an} and {bn}")
    count = sum(1 for c in cells.values() if c["master"] in padded)
    check(not tight, "padding", f"{count} padded cells, {len(tight)} without a free site beside them" + (f", first {tight[0]}" if tight else ""))
else:
    report("SKIP", "padding", "cells are not yet on rows and sites at this stage")

# Scan chains
nets = {}
pin_net = {}
for name, body in re.findall(r"^\s*- (\S+)(.*?);", section("NETS"), re.M | re.S):
    name = name.replace("\\", "")
    conns = [(i.replace("\\", ""), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", body)]
    nets[name] = conns
    for conn in conns:
        pin_net[conn] = name
scan_flops = [n for n, c in cells.items() if c["master"].startswith("SDF")]
if not scan_flops:
    report("FAIL" if args.require_scan else "SKIP", "scan chains", "no scan flops yet, chains are stitched after placement")
else:
    def is_buffer(inst):
        return cells.get(inst, {}).get("master") in single_input

    def reach(net):
        """Scan inputs and scan output ports that a net reaches, through buffers and inverters."""
        found, queue, seen_nets = [], [net], set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen_nets or len(seen_nets) > 1000:
                continue
            seen_nets.add(current)
            for inst, pin in nets.get(current, []):
                if pin == "SI" or (inst == "PIN" and pin.startswith("scan_out")):
                    found.append((inst, pin))
                elif pin == "A" and is_buffer(inst):
                    queue.append(pin_net.get((inst, "Y")))
        return found

    def domain(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            drivers = [(i, p) for i, p in nets.get(net, []) if i == "PIN" or p in ("GCLK", "Y")]
            if not drivers:
                return None
            i, p = drivers[0]
            if i == "PIN":
                return p
            net = pin_net.get((i, "CLK" if p == "GCLK" else "A"))
        return None

    seen = set()
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops, clocks, end, fault = [], set(), None, None
        while net and len(flops) <= len(scan_flops):
            hops = reach(net)
            if len(hops) != 1:
                fault = f"{len(hops)} scan loads after {flops[-1] if flops else f'scan_in[{chain}]'}"
                break
            inst, pin = hops[0]
            if inst == "PIN":
                end = pin
                break
            flops.append(inst)
            clocks.add(domain(inst))
            net = pin_net.get((inst, "QN")) or pin_net.get((inst, "Q"))
        seen.update(flops)
        want = "cfg_clk" if chain == CFG_CHAIN else "tex_clk"
        reset = [f for f in flops if "reset_sync" in f]
        last = flops[-1] if flops else ""
        problems = ([fault] if fault else []) + ([f"holds {reset[0]}"] if reset else []) + \
            ([f"ends on {last}"] if re.search(r"_sync\.first_stage", last) else [])
        check(end == f"scan_out[{chain}]" and clocks == {want} and not problems, f"scan chain {chain}",
              f"{len(flops)} flops, clocks {sorted(str(c) for c in clocks)}, ends at {end}" + "".join(f", {p}" for p in problems))
    missing = [f for f in scan_flops if f not in seen]
    check(not missing, "scan coverage", f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain")

failed = results.count("FAIL")
print(f"check_floorplan: {results.count('PASS')} passed, {failed} failed, {results.count('SKIP')} skipped", flush=True)
sys.exit(1 if failed else 0)
