"""Probe the gaps between release 1.7's stacked tag SRAMs with the platform's KLayout deck.

The sign-off's DRC draws a fifth of the die's 10 um windows, and in sign-off run 12 none of them
covered the 0.432 um gaps between the two tag SRAMs of a group (design review, row DV-03). This
probe reads the tag SRAMs' places from the final DEF, clips the final GDS around each gap with a
margin, runs the platform's deck on each clip and prints the markers that touch each gap. It is a
probe that reports what it read, not one of the project's checks: the clip's own edges make
markers, so only those inside the gap, widened by half a micron, are listed. The kit ships no GDS
for its SRAMs, so the macros are empty cells in the GDS and their M4 supply stripes, the concern of
DV-03, are not drawn there: the probe reads those stripes from the LEF and prints their spacing
across each gap.

Run with the klayout module's Python:
  tag_gap_probe.py --def 6_final.def --gds 6_final.gds --deck asap7.lydrc --work DIR
"""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

TAG_MASTER = "fakeram7_256x32"
CLIP_MARGIN_UM = 4.0
INNER_MARGIN_UM = 0.5


def read_tags(def_path):
    """Return (name, x, y, width, height) in um for each tag SRAM in the DEF."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tags = []
    for m in re.finditer(r"-\s+(\S+)\s+" + TAG_MASTER + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if m.group(4) not in ("N", "FN"):
            raise SystemExit(f"tag_gap_probe: FAIL {m.group(1)} is placed {m.group(4)}, and only N and FN keep the LEF's y")
        tags.append((m.group(1), int(m.group(2)) / units, int(m.group(3)) / units))
    return tags


def gaps(tags, width, height):
    """Pair the tags that share an x and stand one above the other; return each gap box."""
    found = []
    for i, (name_a, xa, ya) in enumerate(tags):
        for name_b, xb, yb in tags[i + 1:]:
            if abs(xa - xb) > 1e-6:
                continue
            low, high = (ya, yb) if ya < yb else (yb, ya)
            step = high - (low + height)
            if 0 <= step < 1.0:
                found.append((name_a, name_b, db.DBox(xa, low + height, xa + width, high), step))
    return found


def marker_box(value):
    text = value.to_s().split(":", 1)[1]
    nums = [float(x) for x in re.findall(r"-?\d+(?:\.\d+)?", text)]
    xs, ys = nums[0::2], nums[1::2]
    return db.DBox(min(xs), min(ys), max(xs), max(ys))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the tag SRAM's LEF, for its size")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--inject", action="store_true",
                        help="draw a 10 nm wide M2 line across each gap, to see the probe report it")
    args = parser.parse_args()

    lef = open(args.lef).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
    width, height = float(size.group(1)), float(size.group(2))
    stripes = []
    for pin in re.finditer(r"PIN\s+(VDD|VSS)\b(.*?)END\s+\1\b", lef, re.S):
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", pin.group(2)):
            if layer == "M4":
                stripes += [tuple(float(v) for v in r.split()) for r in re.findall(r"RECT([^;]*);", rects)]
    if not stripes:
        print("tag_gap_probe: FAIL no M4 supply stripes read from the LEF")
        return 1
    lowest = min(r[1] for r in stripes)
    highest = max(r[3] for r in stripes)
    tags = read_tags(args.def_path)
    boxes = gaps(tags, width, height)
    print(f"tag_gap_probe: {len(tags)} tag SRAMs read, {len(boxes)} stacked pairs")
    if len(tags) != 4 or len(boxes) != 2:
        print("tag_gap_probe: FAIL expected 4 tag SRAMs in 2 stacked pairs")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    status = 0
    for index, (name_a, name_b, gap, step) in enumerate(boxes):
        clip = gap.enlarged(CLIP_MARGIN_UM, CLIP_MARGIN_UM)
        cell = layout.clip(top.cell_index(), clip.to_itype(layout.dbu))
        out = db.Layout()
        out.dbu = layout.dbu
        out.create_cell(top.name).copy_tree(layout.cell(cell))
        out.top_cell().flatten(True)
        if args.inject:
            metal2 = out.layer(20, 0)
            centre = gap.center()
            out.top_cell().shapes(metal2).insert(db.DBox(centre.x - 1.0, centre.y - 0.005, centre.x + 1.0, centre.y + 0.005))
        gds = os.path.join(args.work, f"gap{index}.gds")
        report = os.path.join(args.work, f"gap{index}.lyrdb")
        out.write(gds)
        run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(report):
            print(f"tag_gap_probe: FAIL the deck did not finish on gap {index} (exit {run.returncode})")
            status = 1
            continue
        markers = rdb.ReportDatabase("")
        markers.load(report)
        inner = gap.enlarged(INNER_MARGIN_UM, INNER_MARGIN_UM)
        total = 0
        touching = {}
        for item in markers.each_item():
            total += 1
            rule = markers.category_by_id(item.category_id()).name()
            for value in item.each_value():
                if marker_box(value).overlaps(inner):
                    touching[rule] = touching.get(rule, 0) + 1
                    break
        name_a, name_b = name_a.replace("\\", ""), name_b.replace("\\", "")
        print(f"tag_gap_probe: gap {index} between {name_a} and {name_b}: {step:.3f} um, "
              f"x {gap.left:.3f} to {gap.right:.3f}, y {gap.bottom:.3f} to {gap.top:.3f}")
        print(f"tag_gap_probe: gap {index}: M4 supply stripes of the two SRAMs (LEF) "
              f"{step + (height - highest) + lowest:.3f} um apart")
        print(f"tag_gap_probe: gap {index}: {total} markers in the clip, touching the gap: "
              + (", ".join(f"{rule} {count}" for rule, count in sorted(touching.items())) or "none"))
    return status


if __name__ == "__main__":
    sys.exit(main())
