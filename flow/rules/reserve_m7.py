# Reserved M7 tracks
import re
import sys

import platform_copy as kit

SPAN = 4

target = sys.argv[1]
tracks_path = kit.editable(target, "openRoad/make_tracks.tcl")
lines = open(tracks_path).read().splitlines()

# Find the stock M7 pattern
pattern = re.compile(r"make_tracks M7 -x_offset (\S+) -x_pitch (\S+) -y_offset (\S+) -y_pitch (\S+)")
found = [(i, pattern.match(line)) for i, line in enumerate(lines) if pattern.match(line)]
if len(found) != 1:
    sys.exit(f"reserve_m7: expected one M7 track pattern in {tracks_path}, found {len(found)}")
index, match = found[0]
offset, pitch, y_offset, y_pitch = (float(value) for value in match.groups())

# Keep three of every four vertical tracks
step = SPAN * pitch
kept = [f"make_tracks M7 -x_offset {offset + pitch:.3f} -x_pitch {step:.3f} -y_offset {y_offset:.3f} -y_pitch {y_pitch:.3f}",
        "set m7_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]]",
        "set m7_die [[ord::get_db_block] getDieArea]",
        f"foreach m7_origin {{{' '.join(f'{offset + k * pitch:.3f}' for k in range(2, SPAN))}}} {{",
        "  set m7_origin [ord::microns_to_dbu $m7_origin]",
        f"  set m7_step [ord::microns_to_dbu {step:.3f}]",
        "  $m7_grid addGridPatternX $m7_origin [expr {([$m7_die xMax] - $m7_origin) / $m7_step + 1}] $m7_step",
        "}"]
lines[index:index + 1] = kept

# Block the removed tracks for signal wires
block_path = tracks_path.replace("make_tracks.tcl", "reserve_m7.tcl")
with open(block_path, "w") as out:
    out.write(f"""# Reserved M7 tracks
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {{[$layer getWidth] / 2}}]
set step [ord::microns_to_dbu {step:.3f}]
set count 0

# Cover every removed track over the die height
for {{set x [expr {{[$die xMin] + [ord::microns_to_dbu {offset:.3f}]}}]}} {{$x < [$die xMax]}} {{incr x $step}} {{
  set obstruction [odb::dbObstruction_create $block $layer [expr {{$x - $half_width}}] [$die yMin] \\
    [expr {{$x + $half_width}}] [$die yMax]]
  incr count
}}
puts "reserve_m7: $count M7 tracks reserved, pitch {step:.3f} um from x = {offset:.3f} um"
""")
open(tracks_path, "w").write("\n".join(lines) + "\n")
print(f"reserve_m7: every {SPAN}th M7 track from x = {offset:.3f} um removed in {tracks_path}, blocked by {block_path}")
