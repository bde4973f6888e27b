# Cube-map gather unit, release 1.6: fill_addr_ready at the fill input delay, a timing change on release 1.4
include = ["signoff/cube_gather_eco6.limits.toml", "signoff/cube_gather.power.toml"]
# Its design description is release 1.4's with the release's own constraints.
design = "build/eco6/design.json"

# The function is release 1.4's, so the reference netlist is release 1.4's: release 1.3's reference
# with release 1.4's change applied gate by gate.
[files]
synth = "build/eco4/reference/cube_gather.v"
def = "build/flow/results/asap7/cube_gather/eco6/6_final.def"
gds = "build/flow/results/asap7/cube_gather/eco6/6_final.gds"

# Start layout and what the change keeps
# Five cells on the paths from fill_addr_ready take a lower threshold voltage or a larger size, and
# the two larger ones are legalized beside their places. Every other cell keeps its master and
# place, the clock tree keeps its cells, places and sinks, and the power grid on M8 and M9 is
# untouched. The base layers change under the five cells and the fill cut around the two larger ones.
[frozen]
start = "build/flow/results/asap7/cube_gather/eco4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["M8", "M9", "V7", "V8"]

# Size of the change
# Five cells change master and the two larger ones move by a site or a row. No cell is added or
# removed (fill is not counted). The two larger cells' four nets are routed again, and the router
# took up four neighbouring nets beside them in the working build's run. The bound leaves two more.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 5

[[goal]]
figure = "cells_moved"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 10

# Area and power
# The two larger cells add 0.073 um2 to release 1.4's 9,028.0 um2. Lower threshold voltage raises
# the five cells' leakage by a few nanowatts against release 1.4's 64.809 mW, of which 57.0 mW of
# SRAM power is an estimate.
[[goal]]
figure = "cell_area_um2"
max = 9028.2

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
sdc = ["constraints/cube_gather_eco6_func.sdc"]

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
