# Cube-map gather unit, release 1.3: spare cells in the routed layout of release 1.2
include = ["signoff/cube_gather.limits.toml", "signoff/cube_gather.power.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/src/build/synth/cube_gather.v"
def = "build/flow/results/asap7/cube_gather/eco3/6_final.def"
gds = "build/flow/results/asap7/cube_gather/eco3/6_final.gds"

# Start layout and what the spare stage keeps
# The spares go on free sites, so no cell of release 1.2 moves or goes. The spare flops' clock pins
# are tied low, so no clock net gains a sink and the tree keeps its cells, places and wires. The
# comparison still counts every added flop as a change of the tree, so the spare flops are excepted.
[frozen]
start = "build/flow/results/asap7/cube_gather/eco2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_*_sdfh0"]
reason = "spare flops, clock pin tied low until a later change joins it to a leaf net of the tree"

# Size of the stage
# The plan places 84 groups of 11 spares and a tie cell, 1,008 cells (one group for every 24 um tile
# under rows, two where the output datapath, the cache control or the register port own the
# registers). The bound leaves room for a few more groups should the layout free more points. No
# start cell is removed, resized or moved. Each group adds one tie net, and the router takes up
# neighbouring wires where the new ones need room.
[[goal]]
figure = "cells_added"
max = 1100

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
max = 300

# Area and power
# The spares cover 109.0 um2, 1.2% of release 1.2's 8,919.0 um2 of cells. Their inputs are tied, so
# they add leakage alone, a few microwatts at the typical corner. SRAM power, 57.0 of the 64.8 mW, is
# an estimate and does not change.
[[goal]]
figure = "cell_area_um2"
max = 9035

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
