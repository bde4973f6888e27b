# Cube-map gather unit, release 1.7: one 256x128 data SRAM per bank, a new layout of release 1.6's function
# The grid and its feed points are those of the 1.067 GHz design, so its feed point file serves.
include = ["signoff/cube_gather_data128.limits.toml", "signoff/cube_gather.power.toml"]
design = "build/data128/design.json"

[files]
synth = "build/data128/src/build/synth/cube_gather.v"
def = "build/data128/src/build/flow/results/asap7/cube_gather/spares/6_final.def"
gds = "build/data128/src/build/flow/results/asap7/cube_gather/spares/6_final.gds"

# Place in the cluster
# The derivative is a new layout, so only what the cluster floorplan sees is held to release 1.0's
# final layout: the ports, the pin shapes, their edges and order, and the outline.
[frozen]
start = "build/flow/results/asap7/cube_gather/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# SRAM macros, simulated by the project's own models with plain writes
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Release 1.0's data SRAM is named only so that the frozen table can read release 1.0's layout.
[[macro]]
name = "fakeram_256x64"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cube_gather_data128_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cube_gather_data128_shift.sdc"]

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
