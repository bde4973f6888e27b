#!/usr/bin/env python3
"""Spare cell plan on a routed layout."""

import argparse
import collections
import csv
import gzip
import math
import re
import sys

FILL = re.compile(r"^FILLER")
SCAN_FLOP = re.compile(r"^SDF")
PADDED_PINS = 5
SUPPLY_PINS = {"VDD", "VSS"}
ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
RESERVED_M7_SHARE = 0.25


def fail(message):
    print(f"spare plan: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"spare plan: {message}", file=sys.stderr, flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error}")


def read_lef(paths):
    """Size, signal pins and class of every macro in the LEFs."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if pin in SUPPLY_PINS or (use and use.group(1) in ("POWER", "GROUND")):
                    continue
                pins[pin] = direction.group(1).lower() if direction else "input"
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "block": bool(kind and kind.group(1) == "BLOCK"), "pins": pins}
    if not masters:
        fail("no macros in the LEFs")
    return masters


def padded(master, masters):
    data = masters[master]
    return not data["block"] and (len(data["pins"]) >= PADDED_PINS or bool(SCAN_FLOP.match(master)))


def read_def(path):
    """Rows, placed components and routed signal wires of a DEF."""
    text = read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    rows = []
    for name, site, x, y, orient, count, step in re.findall(
            r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient, "sites": int(count), "step": int(step)})
    tracks = collections.defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[layer].append((axis, int(step)))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) [^;\n]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text[start:end], re.M):
        cells[name.replace("\\", "")] = {"master": master, "x": int(x), "y": int(y), "orient": orient}
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    wires = []
    for layer, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d)(?: \w+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)",
            text[start:end]):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        wires.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return units, die, rows, tracks, cells, wires


def read_wire_rc(path):
    """Signal wire resistance (kOhm/um) and capacitance (fF/um) of the kit's estimate."""
    match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", read_text(path))
    if not match:
        fail(f"{path}: no signal wire resistance and capacitance")
    return float(match.group(1)), float(match.group(2))


def liberty_cell(paths, name):
    """Text of one cell in the Liberty files."""
    for path in paths:
        text = read_text(path)
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        end = text.find("\n  cell (", start + 1)
        return text[start:end if end > 0 else len(text)]
    fail(f"no Liberty view of {name}")


def numbers(text):
    return [float(v) for v in re.split(r"[\s,\"\\]+", text) if v]


def table_value(block, slew, load):
    """Bilinear reading of a Liberty delay table at an input slew (ps) and a load (fF)."""
    first = numbers(re.search(r"index_1 \(([^)]*)\)", block).group(1))
    second = numbers(re.search(r"index_2 \(([^)]*)\)", block).group(1))
    values = numbers(re.search(r"values \(([^)]*)\)", block, re.S).group(1))
    grid = [values[i * len(second):(i + 1) * len(second)] for i in range(len(first))]

    def bracket(axis, value):
        for i in range(len(axis) - 1):
            if value <= axis[i + 1]:
                return i
        return len(axis) - 2

    i, j = bracket(first, slew), bracket(second, load)
    u = (slew - first[i]) / (first[i + 1] - first[i])
    v = (load - second[j]) / (second[j + 1] - second[j])
    return ((1 - u) * (1 - v) * grid[i][j] + u * (1 - v) * grid[i + 1][j]
            + (1 - u) * v * grid[i][j + 1] + u * v * grid[i + 1][j + 1])


def gate_delay(cell_text, slew, load):
    """Worst rise or fall delay of a gate at a slew and load."""
    delays = [table_value(block, slew, load)
              for block in re.findall(r"cell_(?:rise|fall) \(\w+\) \{(.*?)\}", cell_text, re.S)]
    if not delays:
        fail("no delay tables in the Liberty view")
    return max(delays)


def input_capacitance(cell_text):
    values = [float(v) for v in re.findall(r"\n\s*capacitance : ([\d.]+);", cell_text)]
    return max(values) if values else 0.0


def read_slack(path):
    slack = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            try:
                slack[row["pin"].replace("\\", "")] = float(row["setup_ps"])
            except ValueError:
                continue
    if not slack:
        fail(f"{path}: no slack rows")
    return slack


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="slow corner views of the group's cells")
    parser.add_argument("--wire-rc", required=True, help="the kit's wire estimate (set_wire_rc -signal)")
    parser.add_argument("--slack", required=True, help="pin slack table of the start layout at SS, functional mode")
    parser.add_argument("--cell", nargs=2, action="append", metavar=("MASTER", "COUNT"), required=True)
    parser.add_argument("--tie", required=True)
    parser.add_argument("--probe", required=True, help="gate whose delay stands for a spare in the spacing table")
    parser.add_argument("--focus", nargs="+", required=True, help="register name prefixes of the logic likely to change")
    parser.add_argument("--pitch", type=float, required=True, help="tile pitch of the groups, um")
    parser.add_argument("--focus-share", type=float, required=True)
    parser.add_argument("--focus-registers", type=int, required=True)
    parser.add_argument("--min-rows", type=float, required=True, help="share of a tile under rows that earns a group")
    parser.add_argument("--pin-keepout", type=float, required=True, help="um beside an SRAM pin edge kept free")
    parser.add_argument("--route-tile", type=float, required=True)
    parser.add_argument("--route-busiest", type=float, required=True, help="share of the routing tiles, the busiest, kept free")
    parser.add_argument("--radius", type=float, required=True, help="largest distance of a group's cell from its point, um")
    parser.add_argument("--setup-guard", type=float, required=True)
    parser.add_argument("--critical-slack", type=float, required=True, help="setup slack at SS (ps) under which a cell is kept clear of")
    parser.add_argument("--critical-keepout", type=float, required=True, help="um kept between a spare and such a cell")
    parser.add_argument("--placement", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--map", required=True)
    args = parser.parse_args()

    # Read the layout
    masters = read_lef(args.lef)
    progress(f"reading {args.def_path}")
    units, die, rows, tracks, cells, wires = read_def(args.def_path)
    progress(f"{len(cells)} components, {len(rows)} rows, {len(wires)} wire segments")
    for master, _ in args.cell:
        if master not in masters:
            fail(f"no LEF view of {master}")
    if args.tie not in masters:
        fail(f"no LEF view of {args.tie}")
    summary = []

    # Count the logic by function
    logic = [c for c in cells.values() if not FILL.match(c["master"]) and c["master"] in masters
             and not masters[c["master"]]["block"] and not c["master"].startswith("TAPCELL")]
    functions = collections.Counter(re.sub(r"(x\d+\w*|xp\d+)?_ASAP7_75t_\w+$", "", c["master"]) for c in logic)
    flavours = collections.Counter(c["master"].rsplit("_", 1)[1] for c in logic)
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in logic)
    summary.append(("standard cells", len(logic)))
    summary.append(("standard cell area um2", round(cell_area, 1)))
    for name, count in functions.most_common(16):
        summary.append((f"function {name}", f"{count} ({100.0 * count / len(logic):.1f}%)"))
    for name, count in flavours.most_common():
        summary.append((f"threshold voltage {name}", f"{count} ({100.0 * count / len(logic):.1f}%)"))

    # Find the SRAM pin edges
    scale = float(units)
    keepouts = []
    for name, cell in cells.items():
        data = masters.get(cell["master"])
        if not data or not data["block"]:
            continue
        left = cell["x"] / scale
        bottom = cell["y"] / scale
        width, height = data["width"], data["height"]
        pins_left = cell["orient"] in ("N", "FS")
        edge = left if pins_left else left + width
        x1, x2 = (edge - args.pin_keepout, edge) if pins_left else (edge, edge + args.pin_keepout)
        keepouts.append((x1, bottom - args.pin_keepout, x2, bottom + height + args.pin_keepout))
    summary.append(("SRAM pin edge keep-outs", len(keepouts)))

    # Map the routing density of the signal layers
    tile = args.route_tile
    columns = int(math.ceil(die[2] / scale / tile))
    lines = int(math.ceil(die[3] / scale / tile))
    used = collections.defaultdict(float)
    for layer, x1, y1, x2, y2 in wires:
        if layer not in ROUTING_LAYERS:
            continue
        a, b = (x1, x2) if x1 != x2 else (y1, y2)
        length = abs(b - a) / scale
        if length == 0:
            continue
        pieces = max(1, int(length / (tile / 4)))
        for k in range(pieces):
            t = (k + 0.5) / pieces
            x = (x1 + (x2 - x1) * t) / scale
            y = (y1 + (y2 - y1) * t) / scale
            used[(int(x / tile), int(y / tile))] += length / pieces
    capacity = 0.0
    for layer in ROUTING_LAYERS:
        pitch = min(step for _, step in tracks[layer]) / scale if tracks.get(layer) else None
        if not pitch:
            fail(f"no tracks for {layer} in the DEF")
        share = 1.0 - RESERVED_M7_SHARE if layer == "M7" else 1.0
        capacity += share * (tile / pitch) * tile
    density = {key: value / capacity for key, value in used.items()}
    limit = percentile([density.get((i, j), 0.0) for i in range(columns) for j in range(lines)], 1.0 - args.route_busiest)
    busy = {key for key, value in density.items() if value > limit}
    with open(args.map, "w") as out:
        out.write("column\trow\tx_um\ty_um\ttrack_use\tkept_free\n")
        for i in range(columns):
            for j in range(lines):
                value = density.get((i, j), 0.0)
                out.write(f"{i}\t{j}\t{i * tile:.1f}\t{j * tile:.1f}\t{value:.3f}\t{int((i, j) in busy)}\n")
    values = [density.get((i, j), 0.0) for i in range(columns) for j in range(lines)]
    summary.append(("routing tiles", f"{len(values)} of {tile:g} um, track use median {percentile(values, 0.5):.2f}, "
                                     f"90th percentile {percentile(values, 0.9):.2f}, largest {max(values):.2f}"))
    summary.append(("routing tiles kept free", f"{len(busy)} above a track use of {limit:.2f}"))

    # Keep clear of the cells of the paths nearest to failing
    # A tie wire beside one of their nets adds coupling capacitance to a path with no slack to spare.
    slack = read_slack(args.slack)
    cell_slack = {}
    for pin, value in slack.items():
        name = pin.rsplit("/", 1)[0]
        cell_slack[name] = min(value, cell_slack.get(name, value))
    near = args.critical_keepout
    critical = collections.defaultdict(list)
    count = 0
    for name, value in cell_slack.items():
        cell = cells.get(name)
        if cell is None or value >= args.critical_slack:
            continue
        data = masters.get(cell["master"])
        x = cell["x"] / scale + (data["width"] / 2 if data else 0)
        y = cell["y"] / scale + 0.135
        critical[(int(x / near), int(y / near))].append((x, y))
        count += 1
    summary.append(("cells kept clear of", f"{count} with setup slack under {args.critical_slack:g} ps at SS, "
                                           f"{near:g} um around each"))

    def allowed(x, y):
        if (int(x / tile), int(y / tile)) in busy:
            return False
        if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in keepouts):
            return False
        i, j = int(x / near), int(y / near)
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                for cx, cy in critical.get((i + di, j + dj), ()):
                    if abs(cx - x) + abs(cy - y) < near:
                        return False
        return True

    # Derive the spacing from the wire delay and the setup slack
    rc_res, rc_cap = read_wire_rc(args.wire_rc)
    probe = liberty_cell(args.liberty, args.probe)
    pin_cap = input_capacitance(probe)
    endpoints = {}
    for name, cell in cells.items():
        if SCAN_FLOP.match(cell["master"]) and f"{name}/D" in slack:
            endpoints[name] = slack[f"{name}/D"]
    focus = {n: s for n, s in endpoints.items() if n.startswith(tuple(args.focus))}
    if not focus:
        fail("no registers of the focus units in the slack table")
    summary.append(("register endpoints", f"{len(endpoints)}, of which {len(focus)} in the logic likely to change"))
    summary.append(("wire estimate", f"{rc_res * 1000:.1f} ohm/um, {rc_cap:.3f} fF/um"))
    beside = gate_delay(probe, 20.0, 2 * pin_cap)
    summary.append(("spare gate beside its logic", f"{args.probe} {beside:.1f} ps at SS into two inputs of {pin_cap:.2f} fF"))
    for distance in (0, 5, 10, 15, 20, 25, 30, 40):
        wire = 2.0 * distance
        load = rc_cap * wire + 2 * pin_cap
        delay = gate_delay(probe, 20.0, load) + 0.5 * rc_res * rc_cap * wire * wire
        need = delay + args.setup_guard
        share_all = sum(1 for s in endpoints.values() if s >= need) / len(endpoints)
        share_focus = sum(1 for s in focus.values() if s >= need) / len(focus)
        summary.append((f"spare at {distance} um",
                        f"detour {wire:.0f} um, load {load:.1f} fF, gate and wire {delay:.1f} ps "
                        f"(wire {delay - beside:.1f}), endpoints with room {100 * share_all:.1f}% "
                        f"(likely to change {100 * share_focus:.1f}%)"))

    # Count the registers of each tile, and those of the logic likely to change
    pitch = args.pitch
    core_x1 = min(r["x"] for r in rows) / scale
    core_y1 = min(r["y"] for r in rows) / scale
    core_x2 = max(r["x"] + r["sites"] * r["step"] for r in rows) / scale
    core_y2 = max(r["y"] for r in rows) / scale + 0.27
    tiles_x = int(math.ceil((core_x2 - core_x1) / pitch))
    tiles_y = int(math.ceil((core_y2 - core_y1) / pitch))
    step_x = (core_x2 - core_x1) / tiles_x
    step_y = (core_y2 - core_y1) / tiles_y
    registers = collections.defaultdict(lambda: [0, 0])
    for name, cell in cells.items():
        if SCAN_FLOP.match(cell["master"]):
            key = (int((cell["x"] / scale - core_x1) / step_x), int((cell["y"] / scale - core_y1) / step_y))
            registers[key][0] += 1
            registers[key][1] += int(name.startswith(tuple(args.focus)))
    row_area = collections.defaultdict(float)
    for row in rows:
        y = row["y"] / scale
        for site in range(0, row["sites"], 10):
            x = (row["x"] + (site + 5) * row["step"]) / scale
            row_area[(int((x - core_x1) / step_x), int((y - core_y1) / step_y))] += 10 * row["step"] / scale * 0.27

    # Free sites of every row, with the padding of listed cells kept
    site_width = rows[0]["step"]
    by_row = {}
    for index, row in enumerate(rows):
        by_row[(row["y"], row["x"])] = index
    occupied = collections.defaultdict(list)
    row_starts = collections.defaultdict(list)
    for row in rows:
        row_starts[row["y"]].append(row)
    for name, cell in cells.items():
        master = cell["master"]
        if FILL.match(master) or master not in masters or masters[master]["block"]:
            continue
        width = int(round(masters[master]["width"] * scale / site_width))
        pad = 1 if padded(master, masters) else 0
        for row in row_starts.get(cell["y"], []):
            first = (cell["x"] - row["x"]) // site_width
            if 0 <= first < row["sites"]:
                occupied[by_row[(row["y"], row["x"])]].append((first - pad, first + width + pad))
                break
    free = {}
    for index, row in enumerate(rows):
        spans, cursor = [], 0
        for start, end in sorted(occupied[index]):
            if start > cursor:
                spans.append([cursor, start])
            cursor = max(cursor, end)
        if cursor < row["sites"]:
            spans.append([cursor, row["sites"]])
        free[index] = spans

    def place(master, tx, ty):
        """Nearest free spot for a cell around a point, taken out of the free sites."""
        width = int(round(masters[master]["width"] * scale / site_width))
        pad = 1 if padded(master, masters) else 0
        best = None
        for index, row in enumerate(rows):
            y = row["y"] / scale + 0.135
            dy = abs(y - ty)
            if dy > args.radius:
                continue
            for span in free[index]:
                low, high = span[0] + pad, span[1] - pad - width
                if high < low:
                    continue
                want = round(((tx - row["x"] / scale) * scale / site_width) - width / 2)
                first = min(max(want, low), high)
                x = (row["x"] + (first + width / 2) * site_width) / scale
                distance = abs(x - tx) + dy
                if distance > args.radius or not allowed(x, y):
                    continue
                if best is None or distance < best[0]:
                    best = (distance, index, span, first)
        if best is None:
            return None
        _, index, span, first = best
        free[index].remove(span)
        if first - pad > span[0]:
            free[index].append([span[0], first - pad])
        if first + width + pad < span[1]:
            free[index].append([first + width + pad, span[1]])
        free[index].sort()
        row = rows[index]
        return row["x"] + first * site_width, row["y"], row["orient"], best[0]

    # Group points: one per tile under rows, two where the logic likely to change owns the registers
    points = []
    for i in range(tiles_x):
        for j in range(tiles_y):
            share = row_area[(i, j)] / (step_x * step_y)
            if share < args.min_rows:
                continue
            total, owned = registers[(i, j)]
            count = 2 if total >= args.focus_registers and owned >= args.focus_share * total else 1
            cx = core_x1 + (i + 0.5) * step_x
            cy = core_y1 + (j + 0.5) * step_y
            if count == 1:
                points.append((cx, cy, "base"))
            else:
                points.append((cx - step_x / 4, cy, "focus"))
                points.append((cx + step_x / 4, cy, "focus"))
    summary.append(("tiles", f"{tiles_x} x {tiles_y} of {step_x:.1f} x {step_y:.1f} um"))

    # Place each group at the nearest spot of its tile that has room for all of it
    group_cells = []
    for master, count in args.cell:
        group_cells += [master] * int(count)
    group_cells.sort(key=lambda m: -masters[m]["width"])
    placement = []
    worst = 0.0
    groups = 0
    skipped = []
    offsets = sorted(((dx, dy) for dx in range(-8, 9) for dy in range(-8, 9)), key=lambda d: abs(d[0]) + abs(d[1]))
    for cx, cy, kind in points:
        spots = None
        for dx, dy in offsets:
            x, y = cx + dx * step_x / 16, cy + dy * step_y / 16
            if not allowed(x, y):
                continue
            saved = {i: [list(span) for span in free[i]] for i in free if abs(rows[i]["y"] / scale - y) <= args.radius + 1}
            spots = []
            for master in group_cells + [args.tie]:
                spot = place(master, x, y)
                if spot is None:
                    break
                spots.append((master, spot))
            if len(spots) == len(group_cells) + 1:
                break
            free.update(saved)
            spots = None
        if spots is None:
            skipped.append((cx, cy))
            continue
        name = f"spare_{groups:03d}"
        seen = collections.Counter()
        for master, (x, y, orient, distance) in spots:
            function = re.sub(r"(x\d+\w*|xp\d+)?_ASAP7_75t_\w+$", "", master).lower()
            label = "tie" if master == args.tie else f"{function}{seen[function]}"
            seen[function] += 1
            placement.append((f"{name}_{label}", master, x, y, orient, name, kind, f"{name}_tie"))
            worst = max(worst, distance)
        groups += 1
    if skipped:
        summary.append(("points without room", "; ".join(f"({x:.1f}, {y:.1f})" for x, y in skipped)))
    if not groups:
        fail("no group could be placed")

    # Sum up the plan
    spare_area = sum(masters[p[1]]["width"] * masters[p[1]]["height"] for p in placement)
    kinds = collections.Counter(p[6] for p in placement if p[1] == args.tie)
    mix = collections.Counter(p[1] for p in placement)
    summary.append(("groups", f"{groups} ({kinds['base']} one to a tile, {kinds['focus']} in tiles of the logic likely to change)"))
    summary.append(("spare cells", f"{len(placement)}, ties included"))
    for master, count in sorted(mix.items()):
        summary.append((f"spare {master}", count))
    summary.append(("spare area um2", f"{spare_area:.1f} ({100 * spare_area / cell_area:.2f}% of the standard cells)"))
    summary.append(("largest distance of a spare from its point um", f"{worst:.1f}"))
    ties = sum(1 for m in group_cells for d in masters[m]["pins"].values() if d == "input")
    summary.append(("tie loads per group", ties))

    # Measure the distance from each register to its nearest group
    group_points = collections.defaultdict(list)
    for name, master, x, y, orient, group, kind, tie in placement:
        group_points[group].append((x / scale, y / scale))
    centres = [(sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts)) for pts in group_points.values()]
    distances = []
    for name, cell in cells.items():
        if SCAN_FLOP.match(cell["master"]) and not name.startswith("spare_"):
            x, y = cell["x"] / scale, cell["y"] / scale
            distances.append(min(abs(x - gx) + abs(y - gy) for gx, gy in centres))
    summary.append(("register to nearest group um", f"median {percentile(distances, 0.5):.1f}, "
                                                     f"95th percentile {percentile(distances, 0.95):.1f}, largest {max(distances):.1f}"))

    with open(args.placement, "w") as out:
        out.write("name\tmaster\tx\ty\torient\tgroup\tkind\ttie\n")
        for row in placement:
            out.write("\t".join(str(v) for v in row) + "\n")
    with open(args.summary, "w") as out:
        for key, value in summary:
            out.write(f"{key}\t{value}\n")
    for key, value in summary:
        print(f"spare plan: {key}: {value}", flush=True)


if __name__ == "__main__":
    main()
