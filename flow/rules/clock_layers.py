# Clock trunk layers
import re
import sys

import platform_copy as kit

TRUNK_LAYERS = "M5-M6"

target = sys.argv[1]
route_path = kit.editable(target, "fastroute.tcl")
text = open(route_path).read()
text, count = re.subn(r"^set_routing_layers -clock .*$", f"set_routing_layers -clock {TRUNK_LAYERS}", text, flags=re.M)
if count != 1:
    sys.exit(f"clock_layers: expected one clock layer line in {route_path}, found {count}")
open(route_path, "w").write(text)
print(f"clock_layers: clock nets above the leaves on {TRUNK_LAYERS} in {route_path}")

# Estimate clock wires on M5, where the trunks will run, not by the platform's average.
rc_path = kit.editable(target, "setRC.tcl")
text = open(rc_path).read()
text, count = re.subn(r"^set_wire_rc -clock .*$", "set_wire_rc -clock -layer M5", text, flags=re.M)
if count != 1:
    sys.exit(f"clock_layers: expected one clock wire line in {rc_path}, found {count}")
open(rc_path, "w").write(text)
print(f"clock_layers: clock wire estimate from M5 in {rc_path}")
