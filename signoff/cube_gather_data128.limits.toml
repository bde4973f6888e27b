# Cube-map gather unit with one 256x128 data SRAM per bank: the specification's limits
# These are the limits of the 1.067 GHz design from release 1.6 on, with every input from the L1
# held to the fill input delay of 515 ps. Only the data SRAM and its power estimate change.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed instances; the ceiling is twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
# Two 256x64 halves at 2.0 mW each become one 256x128 macro moving the same 128 bits
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.2

[timing]
max_delay_ns = 0.937

# Functional mode clocks
[[timing.clock]]
name = "tex_clk"
modes = ["func"]
period_ns = 0.937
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

# Outline of release 1.0: 224.640 x 140.400 um (1.6:1); the macro area is unchanged
[[goal]]
figure = "die_area_um2"
min = 31539
max = 31540
