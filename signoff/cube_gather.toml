# Cube-map gather unit, sign-off configuration
include = ["signoff/cube_gather.limits.toml", "signoff/cube_gather.power.toml"]
design = "design.json"

[files]
synth = "build/synth/cube_gather.v"
def = "build/flow/results/asap7/cube_gather/base/6_final.def"
gds = "build/flow/results/asap7/cube_gather/base/6_final.gds"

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
