#!/usr/bin/env python3
# Manufacturability rules on the routed layout
import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tracks", required=True, help="the kit's own make_tracks.tcl, before the reserved tracks were removed")
parser.add_argument("--clocks", nargs="+", default=["tex_clk", "cfg_clk"])
parser.add_argument("--report", help="file that gets every violation")
parser.add_argument("--show", type=int, default=10, help="violations printed for each rule")
parser.add_argument("--spare-prefix", help="name prefix of spare cells, counted apart among the padded cells")
args = parser.parse_args()

TRUNK_LAYERS = {"M5", "M6", "V5"}
STUB = 1.0
RESERVED_SPAN = 4
PADDED_PINS = 5
PADDING_SITES = 1
FILL = re.compile(r"^(FILLER|DECAP)")

violations = defaultdict(list)


def fail_input(message):
    print(f"check_rules: FAIL inputs: {message}", flush=True)
    sys.exit(2)


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail_input(f"{path}: {error}")


# Read the LEF views
layers = {}
vias = {}
masters = {}
site_width = None
for path in args.lef:
    text = read(path)
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        kind = re.search(r"TYPE (\w+)", body)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        direction = re.search(r"DIRECTION (\w+)", body)
        layers[name] = {"type": kind.group(1) if kind else "", "width": float(width.group(1)) if width else 0.0,
                        "direction": direction.group(1) if direction else ""}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*$(.*?)^END \1\s*$", text, re.M | re.S):
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
            for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.append((layer, *map(float, rect)))
        vias[name] = shapes
    for name, body in re.findall(r"^SITE (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        if re.search(r"CLASS CORE", body):
            site_width = float(re.search(r"SIZE ([\d.]+) BY", body).group(1))
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
            use = re.search(r"USE (\w+)", pin_body)
            direction = re.search(r"DIRECTION (\w+)", pin_body)
            pins[pin] = {"use": use.group(1) if use else "SIGNAL", "direction": direction.group(1) if direction else ""}
        masters[name] = {"size": tuple(map(float, size.groups())), "pins": pins,
                         "block": bool(re.search(r"CLASS BLOCK", body))}
if not layers or not masters or site_width is None:
    fail_input("no layers, cells or core site in the LEF files")


def signal_pins(master):
    return [p for p, d in masters[master]["pins"].items() if d["use"] not in ("POWER", "GROUND")]


def is_scan_flop(master):
    return {"SE", "SI"} <= set(masters[master]["pins"])


def is_repeater(master):
    return set(signal_pins(master)) == {"A", "Y"}


def is_clock_gate(master):
    return {"CLK", "GCLK"} <= set(masters[master]["pins"])


def is_clock_sink(master, pin):
    if masters[master]["block"]:
        return pin.lower() == "clk"
    return pin == "CLK" and not is_clock_gate(master)


# Find the reserved M7 tracks in the kit's own track pattern
match = re.search(r"make_tracks M7 -x_offset (\S+) -x_pitch (\S+)", read(args.tracks))
if not match:
    fail_input(f"no M7 track pattern in {args.tracks}")
m7_offset, m7_pitch = map(float, match.groups())
reserved_step = RESERVED_SPAN * m7_pitch
reserved_half = layers["M7"]["width"] / 2

# Read the DEF
print(f"check_rules: reading {args.def_path}", flush=True)
text = read(args.def_path)
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die_x = int(re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text).group(1)) / dbu


def section(name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        fail_input(f"no {name} section in {args.def_path}")
    return found.group(1)


# Vias that the DEF defines itself
def_vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
if def_vias:
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", def_vias.group(1), re.M | re.S):
        shapes = [(layer, *(int(v) / dbu for v in rect))
                  for layer, *rect in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                         r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body, re.S)
        if rule:
            cut_w, cut_h, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            rows, cols = map(int, rowcol.groups()) if rowcol else (1, 1)
            width = (cols * int(cut_w) + (cols - 1) * int(space_x)) / dbu / 2
            height = (rows * int(cut_h) + (rows - 1) * int(space_y)) / dbu / 2
            shapes += [(cut, -width, -height, width, height),
                       (bottom, -width - int(bx) / dbu, -height - int(by) / dbu, width + int(bx) / dbu, height + int(by) / dbu),
                       (top, -width - int(tx) / dbu, -height - int(ty) / dbu, width + int(tx) / dbu, height + int(ty) / dbu)]
        if not shapes:
            fail_input(f"via {name} of the DEF has no shapes that this check reads")
        vias[name] = shapes

cells = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
        section("COMPONENTS"), re.M):
    if master not in masters:
        fail_input(f"master {master} of {name} has no LEF")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / dbu, int(y) / dbu
    cells[name] = {"master": master, "box": (x, y, x + width, y + height)}
print(f"check_rules: {len(cells)} placed instances", flush=True)

ports = {}
for name, body in re.findall(r"^\s*- (\S+) \+ NET \S+(.*?);", section("PINS"), re.M | re.S):
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", body)
    if place:
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        ports[name] = (x, y, x, y)


# Turn a net's routing into shapes: (layer, x0, y0, x1, y1) in microns. A special net gives each
# wire's width after its layer.
def route_shapes(tokens, width_of, special=False):
    shapes = []
    layer = None
    last = None
    width = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
            layer = tokens[i + 1]
            last = None
            i += 2
            if token == "SHIELD":
                i += 1
            if special:
                width = int(tokens[i]) / dbu
                i += 1
            continue
        if token == "+" and special:
            i += 3
            continue
        if token == "(":
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            x = last[0] if values[0] == "*" else int(values[0]) / dbu
            y = last[1] if values[1] == "*" else int(values[1]) / dbu
            if last is not None:
                half = (width if special else width_of(layer)) / 2
                shapes.append((layer, min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            i = end + 1
            continue
        if token == "RECT":
            dx0, dy0, dx1, dy1 = (int(v) / dbu for v in (tokens[i + 2], tokens[i + 3], tokens[i + 4], tokens[i + 5]))
            shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
            i += 7
            continue
        if token == "VIRTUAL":
            end = tokens.index(")", i)
            last = (int(tokens[i + 2]) / dbu, int(tokens[i + 3]) / dbu)
            i = end + 1
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
            continue
        if token == "TAPER":
            i += 1
            continue
        if token in vias:
            for via_layer, x0, y0, x1, y1 in vias[token]:
                shapes.append((via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
            i += 1
            if i < len(tokens) and tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                i += 1
            continue
        fail_input(f"unread routing token {token!r}")
    return shapes


# Read every net: its pins and its routing
nets = {}
net_text = section("NETS")
for name, body in re.findall(r"^\s*- (\S+)(.*?)\s;\s*$", net_text, re.M | re.S):
    head, _, rest = body.partition("+ ROUTED")
    pins = re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])
    routing = ""
    if rest:
        routing = "ROUTED" + re.split(r"\n\s*\+ (?!ROUTED)", rest)[0]
    nets[name] = {"pins": pins, "routing": routing}
print(f"check_rules: {len(nets)} nets, {sum(1 for n in nets.values() if n['routing'])} routed", flush=True)
if not any(n["routing"] for n in nets.values()):
    fail_input("the DEF has no routed net")


def width_of(layer):
    return layers[layer]["width"] if layer in layers else 0.0


# Trace the clock networks from their ports through repeaters and clock gates
load_nets = defaultdict(list)
for name, net in nets.items():
    for inst, pin in net["pins"]:
        load_nets[inst].append((pin, name))

clock_nets = {}
for clock in args.clocks:
    start = [n for n, net in nets.items() if ("PIN", clock) in net["pins"]]
    if not start:
        fail_input(f"no net on port {clock}")
    queue = list(start)
    while queue:
        name = queue.pop()
        if name in clock_nets:
            continue
        sinks = 0
        for inst, pin in nets[name]["pins"]:
            if inst == "PIN" or inst not in cells:
                continue
            master = cells[inst]["master"]
            direction = masters[master]["pins"].get(pin, {}).get("direction")
            if direction != "INPUT":
                continue
            if is_clock_sink(master, pin):
                sinks += 1
            elif is_repeater(master) or (is_clock_gate(master) and pin == "CLK"):
                out = "GCLK" if is_clock_gate(master) else "Y"
                following = [n for p, n in load_nets[inst] if p == out]
                queue.extend(following)
        clock_nets[name] = {"clock": clock, "leaf": sinks > 0}
trunks = [n for n, c in clock_nets.items() if not c["leaf"]]
leaves = [n for n, c in clock_nets.items() if c["leaf"]]
print(f"check_rules: {len(clock_nets)} clock nets, {len(trunks)} above the leaves, {len(leaves)} leaf nets", flush=True)

# Rule 1: clock nets above the leaves on M5 and M6, with stubs at their own pins only
for name in trunks:
    outlines = []
    for inst, pin in nets[name]["pins"]:
        box = ports.get(pin) if inst == "PIN" else cells[inst]["box"]
        outlines.append((box[0] - STUB, box[1] - STUB, box[2] + STUB, box[3] + STUB))
    for layer, x0, y0, x1, y1 in route_shapes(nets[name]["routing"].split(), width_of):
        if layer in TRUNK_LAYERS:
            continue
        stub = layer in layers and int(re.sub(r"\D", "", layer) or 99) <= 4 and any(
            x0 >= a - 1e-6 and y0 >= b - 1e-6 and x1 <= c + 1e-6 and y1 <= d + 1e-6 for a, b, c, d in outlines)
        if not stub:
            violations["clock layers"].append(
                f"{name} ({clock_nets[name]['clock']}): {layer} shape ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) off M5 and M6, "
                f"{max(x1 - x0, y1 - y0):.3f} um long")

# Read the supply wiring, which the reserved tracks must stay clear of as well
for name, body in re.findall(r"^\s*- (\S+)(.*?)\s;\s*$", section("SPECIALNETS"), re.M | re.S):
    routing = " ".join(re.findall(r"(?:\+ ROUTED|NEW) [^\n]*", body)).replace("+ ROUTED", "ROUTED")
    nets["supply " + name] = {"pins": [], "routing": routing, "special": True}

# Rule 2: no wire or via of a signal or supply net on a reserved M7 track
m7_vias = {name for name, shapes in vias.items() if any(shape[0] == "M7" for shape in shapes)}
m7_shapes = 0
for name, net in nets.items():
    tokens = net["routing"].split()
    if "M7" not in tokens and not m7_vias.intersection(tokens):
        continue
    for layer, x0, y0, x1, y1 in route_shapes(tokens, width_of, net.get("special", False)):
        if layer != "M7":
            continue
        m7_shapes += 1
        first = math.ceil((x0 - reserved_half - m7_offset - die_x) / reserved_step)
        last = math.floor((x1 + reserved_half - m7_offset - die_x) / reserved_step)
        for k in range(first, last + 1):
            track = die_x + m7_offset + k * reserved_step
            if x0 < track + reserved_half - 1e-6 and x1 > track - reserved_half + 1e-6:
                violations["reserved M7"].append(
                    f"{name}: M7 shape ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) on the reserved track at x = {track:.3f} um")
print(f"check_rules: {m7_shapes} M7 shapes, reserved tracks every {reserved_step:.3f} um from x = {die_x + m7_offset:.3f} um", flush=True)

# Rule 3: one free site beside every padded cell; fillers are no neighbours
padded = {m for m in masters if not masters[m]["block"] and (len(signal_pins(m)) >= PADDED_PINS or is_scan_flop(m))}
rows = defaultdict(list)
for name, cell in cells.items():
    if FILL.match(cell["master"]) or masters[cell["master"]]["block"]:
        continue
    x0, y0, x1, y1 = cell["box"]
    rows[round(y0, 3)].append((x0, x1, name))
padded_count = 0
for row in rows.values():
    row.sort()
    for index, (x0, x1, name) in enumerate(row):
        if cells[name]["master"] not in padded:
            continue
        padded_count += 1
        for other in (index - 1, index + 1):
            if 0 <= other < len(row):
                a0, a1, other_name = row[other]
                gap = x0 - a1 if other < index else a0 - x1
                if gap < PADDING_SITES * site_width - 1e-6:
                    side = "west" if other < index else "east"
                    violations["padding"].append(
                        f"{name} ({cells[name]['master']}): {other_name} ({cells[other_name]['master']}) "
                        f"{gap:.3f} um to the {side}, less than {PADDING_SITES} site ({site_width} um)")
print(f"check_rules: {padded_count} padded cells of {len(padded)} listed masters", flush=True)
if args.spare_prefix:
    spares = sorted(n for n, c in cells.items() if n.startswith(args.spare_prefix) and c["master"] in padded)
    kinds = sorted({cells[n]["master"] for n in spares})
    print(f"check_rules: {len(spares)} of the padded cells are spares ({', '.join(kinds) or 'none'})", flush=True)

# Report
rules = [("clock layers", f"clock nets above the leaves on M5 and M6, stubs within {STUB} um of their own cells"),
         ("reserved M7", f"no signal or supply shape on every {RESERVED_SPAN}th M7 track"),
         ("padding", f"{PADDING_SITES} free site beside every scan flop and every cell with {PADDED_PINS} or more signal pins")]
if args.report:
    with open(args.report, "w") as out:
        for rule, _ in rules:
            for line in violations[rule]:
                out.write(f"{rule}\t{line}\n")
total = 0
for rule, description in rules:
    found = violations[rule]
    total += len(found)
    for line in found[:args.show]:
        print(f"  {rule}: {line}")
    if len(found) > args.show:
        print(f"  {rule}: ... {len(found) - args.show} more")
    print(f"{'FAIL' if found else 'PASS'} {rule}: {len(found)} violations ({description})", flush=True)
print(f"check_rules: {total} violations in {args.def_path}")
sys.exit(1 if total else 0)
