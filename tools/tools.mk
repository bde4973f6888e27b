# Tool commands

# Synthesis, and the lines of its log that give size, timing and the self-check
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -E 'FLOW-04[012]|PROOF-001'

# Place and route (takes OpenROAD's commands and Tcl), and the router's own hold on the clock trunk layers
PLACE_AND_ROUTE = laypnr
ROUTER_CLOCK_LAYERS = $(abspath tools/router_clock_layers.tcl)

# Equivalence of a netlist with the RTL
PROVE_EQUAL = tools/eqcheck/run.sh

# Four-state simulation
SIMULATE = poppy sim

# Registers whose next state differs between two netlists, for an ECO
CHANGED_REGISTERS = tools/eqcheck/changed_registers.sh

# Equivalence of two netlists, register by register, such as a metal-only change against its
# resynthesized RTL (exit 1 on a proved difference, 2 on no answer)
EQUAL_NETLISTS = tools/eqcheck/equal_netlists.sh

# Sign-off
SIGNOFF = signoff
