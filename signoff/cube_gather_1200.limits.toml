# Cube-map gather unit, 1.2 GHz speed grade: the specification's limits
# The cluster of this grade is locked to 7.2 Gb/s HBM3, and tex_clk is one sixth of the pin rate.
# Function, cycle behavior at the ports, outline, pins, rules, corners, derates, uncertainty, port
# budgets and the other limits are those of the 1.067 GHz design.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed instances; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power at full rate scales with the clock: 2.0 and 1.2 mW at 1.067 GHz
[power]
macro_mw.fakeram_256x64 = 2.25
macro_mw.fakeram7_256x32 = 1.35

[timing]
max_delay_ns = 0.833

# Functional mode clocks
[[timing.clock]]
name = "tex_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.028]

# Scan shift: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# Functional mode port budgets, by interface, both directions
# The neighbors' delays are those of the 1.067 GHz design in ps, since the fill ports cross the
# cluster by wire and the address and filter units register at their edges. Every input from the
# L1 crosses the same wire as the fill data, so fill_addr_ready takes the fill data's 515 ps.
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "fill_addr*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "fill_data*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every other port and mode (scan ports, scan shift): a fifth of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_peak_gathers_per_kcycle"
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"
max = 22

# Outline of the 1.067 GHz design, so that this grade takes the same place in the cluster
[[goal]]
figure = "die_area_um2"
min = 31539
max = 31540
