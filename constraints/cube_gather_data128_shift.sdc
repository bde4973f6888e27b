# Cube-map gather unit with 256x128 data SRAMs, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name tex_clk -period 10000 [get_ports tex_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the chains in shift, so that every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]

# tex_clk: scan chains 0 to 7 and the functional ports
set tex_outside [at_mean_arrival tex_clk]
set tex_in [get_ports {req_valid req_data[*] res_ready fill_addr_ready fill_data_valid fill_data[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set tex_out [get_ports {req_ready res_valid res_data[*] fill_addr_valid fill_addr[*] fill_data_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$tex_outside -max 2000 $tex_in
set_input_delay {*}$tex_outside -min 0 $tex_in
set_output_delay {*}$tex_outside -max 2000 $tex_out
set_output_delay {*}$tex_outside -min 0 $tex_out

# cfg_clk: scan chain 8 and the register port
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set cfg_out [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_in
set_input_delay {*}$cfg_outside -min 0 $cfg_in
set_output_delay {*}$cfg_outside -max 2000 $cfg_out
set_output_delay {*}$cfg_outside -min 0 $cfg_out

# The resets are asserted asynchronously and released through a synchronizer in each domain,
# so their paths are bounded to one tex_clk period and have no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_ports {tex_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {tex_rst_n cfg_rst_n}]

# No scan chain crosses between the clocks, and the functional crossings pass through synchronizers,
# so each crossing is bounded as in functional mode and has no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks tex_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks tex_clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks tex_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks tex_clk] -to [get_clocks cfg_clk]
