# Placement padding
import glob
import gzip
import os
import re
import sys

SIGNAL_PINS = 5
SITES = 1

target = sys.argv[1]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Count signal pins of every core cell
signal_pins = {}
for path in sorted(glob.glob(os.path.join(target, "lef", "asap7sc7p5t_28_*_1x_*.lef"))):
    for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", read(path), re.M | re.S):
        if not re.search(r"^\s*CLASS CORE\s*;", body, re.M):
            continue
        pins = re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S)
        signal_pins[name] = sum(1 for _, pin in pins if not re.search(r"USE (POWER|GROUND)", pin))
if not signal_pins:
    sys.exit(f"pad_cells: no core cells read from {target}/lef")

# Find scan flops: a flip-flop with scan data and scan enable inputs
scan_flops = set()
for path in sorted(glob.glob(os.path.join(target, "lib", "NLDM", "asap7sc7p5t_SEQ_*_nldm_*.lib"))):
    for name, body in re.findall(r"^\s*cell \((\S+)\) \{(.*?)(?=^\s*cell \(|\Z)", read(path), re.M | re.S):
        pins = set(re.findall(r"^\s*pin \((\S+)\)", body, re.M))
        if re.search(r"^\s*ff \(", body, re.M) and {"SE", "SI"} <= pins:
            scan_flops.add(name)
if not scan_flops:
    sys.exit(f"pad_cells: no scan flop found in {target}/lib")

masters = sorted(set(name for name, count in signal_pins.items() if count >= SIGNAL_PINS) | (scan_flops & set(signal_pins)))
path = os.path.join(target, "padding.tcl")
with open(path, "w") as out:
    out.write("# Padded cells\n")
    out.write(f"set padded_masters {{\n")
    for name in masters:
        out.write(f"  {name}\n")
    out.write("}\n\n")
    out.write("# Pad only the masters that are loaded\n")
    out.write("set loaded {}\n")
    out.write("foreach name $padded_masters {\n")
    out.write("  if { [[ord::get_db] findMaster $name] != \"NULL\" } { lappend loaded $name }\n")
    out.write("}\n")
    out.write(f"set_placement_padding -masters $loaded -left {SITES} -right {SITES}\n")
    out.write(f"puts \"pad_cells: {SITES} site each side of [llength $loaded] masters\"\n")
with open(os.path.join(target, "padding.txt"), "w") as out:
    out.write("\n".join(masters) + "\n")
print(f"pad_cells: {len(masters)} masters ({len(scan_flops)} scan flops, "
      f"the rest with {SIGNAL_PINS} or more signal pins) in {path}")
