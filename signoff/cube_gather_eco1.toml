# Cube-map gather unit, release 1.1: the ECO on the routed layout of release 1.0
include = ["signoff/cube_gather.limits.toml", "signoff/cube_gather.power.toml", "signoff/cube_gather_eco1.removed.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/src/build/synth/cube_gather.v"
def = "build/flow/results/asap7/cube_gather/eco1/6_final.def"
gds = "build/flow/results/asap7/cube_gather/eco1/6_final.gds"

# Start layout and what the ECO keeps
# Removed cells are listed, with their reason, in the file that the ECO writes (included above).
[frozen]
start = "build/flow/results/asap7/cube_gather/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]

# Size of the ECO
# The patched netlist gives 80 registers with a new next state and 1,598 cells in their cones, and
# the start layout holds 1,439 cells in the old cones of those registers. The cone is copied
# as synthesized, without the buffering and sizing that layout gave the rest, so the new cells may
# grow by up to half in the repairs. Start cells are kept from the repairs and neither move nor
# change size. Every net of a new cell is routed again, with the nets that lost a load to the
# removed logic.
[[goal]]
figure = "cells_added"
max = 2400

[[goal]]
figure = "cells_removed"
max = 1439

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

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
