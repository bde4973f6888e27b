# Repair margins of the derivative

# Ask the repairs after the tree for 20 ps more setup on the inputs from the L1. The sign-off
# constraints count their 515 ps from the register whose clock arrival lies nearest the mean, and
# adding the spare cells made another register the nearest and moved every input's launch by about
# 2 ps, which the spare check's bar of 0.5 ps refuses once an input path is the design's worst.
# Twenty ps keeps these paths above the register paths, so that the worst slack is a register
# path's and no shift of the reference decides it.
set l1_inputs [get_ports {fill_addr_ready fill_data_valid fill_data[*]}]
set_input_delay {*}[at_mean_arrival tex_clk] -max [expr {515 + 20}] $l1_inputs
puts "repair_margins: [llength $l1_inputs] inputs from the L1 repaired against 535 ps"
