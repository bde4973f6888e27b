# Cube-map gather unit, release 1.2: area and power recovery on the routed layout of release 1.1
include = ["signoff/cube_gather.limits.toml", "signoff/cube_gather.power.toml", "signoff/cube_gather_eco2.removed.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/src/build/synth/cube_gather.v"
def = "build/flow/results/asap7/cube_gather/eco2/6_final.def"
gds = "build/flow/results/asap7/cube_gather/eco2/6_final.gds"

# Start layout and what the recovery keeps
# Removed hold buffers are listed, with their reason, in the file that the recovery writes (included
# above). Cells that move to a higher threshold voltage keep their place and footprint.
[frozen]
start = "build/flow/results/asap7/cube_gather/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "M9", "V7", "V8"]

# Size of the recovery
# Bounds from the diagnosis of release 1.1. Hold buffers: 2,608 of the 2,682 are not driven by a
# port, and the guards and the load limit of their drivers leave fewer than 1,950 to go. Threshold
# voltage: 8,651 LVT and 4,380 SLVT candidates keep the setup floor at first, and a change to a
# higher flavour keeps the footprint, so it counts as resized but not moved; the plan moves 8,291,
# under 8,500. No cell is added, moved or given another drive. Each removal reroutes the net that
# takes over the buffer's loads, 1,311 nets, and the router takes up neighbouring wires where the new
# ones need room, as it did for about half as many again in release 1.1's ECO.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 1950

[[goal]]
figure = "cells_resized"
max = 8500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 3000

# Area and power
# The removed hold buffers cover 122.3 um2 of release 1.1's 9,041.3 um2 of cells and draw about
# 0.09 mW of its 8.0 mW of standard-cell power at the workload. A higher threshold voltage saves
# leakage only, about 0.05 mW at the typical corner. SRAM power, 57.0 of the 65.0 mW, is an estimate
# and does not change.
[[goal]]
figure = "cell_area_um2"
max = 8925

[[goal]]
figure = "power_mw"
max = 64.90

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
