# Cube-map gather unit, release 1.4: texel format 3 becomes BGRA8, in spares and metal on release 1.3
include = ["signoff/cube_gather.limits.toml", "signoff/cube_gather.power.toml"]
design = "build/eco4/design.json"

# Reference netlist
# A metal-only change has no synthesis of its own, so the reference is release 1.3's reference
# netlist with the change's gates, pin moves and ties applied at gate level (make metal-reference).
# The patched RTL's resynthesis restructures the reciprocal, so its netlist does not pair with a
# layout that keeps release 1.3's cells.
[files]
synth = "build/eco4/reference/cube_gather.v"
def = "build/flow/results/asap7/cube_gather/eco4/6_final.def"
gds = "build/flow/results/asap7/cube_gather/eco4/6_final.gds"

# Start layout and what the change keeps
# The change is made in metal alone: every cell of release 1.3 keeps its master and place, fill
# included, and the power grid on M8 and M9 is untouched. No spare flop is used, so the clock tree
# keeps its cells, places and sinks, and nothing is excepted.
[frozen]
start = "build/flow/results/asap7/cube_gather/eco3/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

# Size of the change
# Six gates are built from spares and one spare inverter gives a constant high. The descriptor
# read ties 22 pins to constants. No cell is added, removed, resized or moved. The plan routes 36
# nets again (8 new, 28 whose pins change), and the bound leaves as many again for neighbouring
# wires that the router takes up where the new ones need room, as in release 1.3 (58 beside 84).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Area and power
# No cell is added, so the cell area stays at release 1.3's 9,028.0 um2. The used spares switch
# only when a request's format or channel select differs from the one before, a few microwatts at
# most against release 1.3's 64.809 mW, of which 57.0 mW of SRAM power is an estimate.
[[goal]]
figure = "cell_area_um2"
max = 9028.1

[[goal]]
figure = "power_mw"
max = 64.82

# SRAM macros, simulated by the project's own models with plain writes
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cube_gather_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cube_gather_shift.sdc"]

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_port.request", "u_control.u_reg_target.acknowledge", "u_control.u_reg_target.busy"]
reason = "handshake levels of the register port, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_port.held_write", "u_control.u_reg_port.held_addr", "u_control.u_reg_port.held_wdata", "u_control.u_reg_target.read_data"]
reason = "words held stable by the four-phase handshake and captured through clock gates enabled by the synchronized request or acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["tex_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme = "reset"
from = ["tex_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers stay out of the scan chains, so shift leaves the release path as in functional mode"

# Scan, added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
