# Cube-map gather unit with 256x128 data SRAMs, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name tex_clk -period 937 [get_ports tex_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift is timed in its own mode, so the enable is held at its functional value here.
set_case_analysis 0 [get_ports scan_en]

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

# tex_clk: request
set tex_outside [at_mean_arrival tex_clk]
set request_in [get_ports {req_valid req_data[*]}]
set_input_delay {*}$tex_outside -max 375 $request_in
set_input_delay {*}$tex_outside -min 0 $request_in
set_output_delay {*}$tex_outside -max 375 [get_ports req_ready]
set_output_delay {*}$tex_outside -min 0 [get_ports req_ready]

# tex_clk: result
set result_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$tex_outside -max 470 [get_ports res_ready]
set_input_delay {*}$tex_outside -min 0 [get_ports res_ready]
set_output_delay {*}$tex_outside -max 470 $result_out
set_output_delay {*}$tex_outside -min 0 $result_out

# tex_clk: fill address
set fill_address_out [get_ports {fill_addr_valid fill_addr[*]}]
# fill_addr_ready comes from the L1 over the same wire as the fill data, so it has the fill data's
# budget of 515 ps and not the fill address's 470.
set_input_delay {*}$tex_outside -max 515 [get_ports fill_addr_ready]
set_input_delay {*}$tex_outside -min 0 [get_ports fill_addr_ready]
set_output_delay {*}$tex_outside -max 470 $fill_address_out
set_output_delay {*}$tex_outside -min 0 $fill_address_out

# tex_clk: fill data
set fill_data_in [get_ports {fill_data_valid fill_data[*]}]
set_input_delay {*}$tex_outside -max 515 $fill_data_in
set_input_delay {*}$tex_outside -min 0 $fill_data_in
set_output_delay {*}$tex_outside -max 515 [get_ports fill_data_ready]
set_output_delay {*}$tex_outside -min 0 [get_ports fill_data_ready]

# tex_clk: scan chains 0 to 7
set tex_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set tex_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$tex_outside -max 187.4 $tex_scan_in
set_input_delay {*}$tex_outside -min 0 $tex_scan_in
set_output_delay {*}$tex_outside -max 187.4 $tex_scan_out
set_output_delay {*}$tex_outside -min 0 $tex_scan_out

# cfg_clk: register port
set cfg_outside [at_mean_arrival cfg_clk]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max 2000 $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# cfg_clk: scan chain 8
set_input_delay {*}$cfg_outside -max 1000 [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max 1000 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[8]}]

# The resets are asserted asynchronously and released through a synchronizer in each domain,
# so their paths are bounded to one tex_clk period and have no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_ports {tex_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {tex_rst_n cfg_rst_n}]

# The register port's request, acknowledge and busy levels cross through two-flop synchronizers, and
# its held words (address, write data, read data) are captured only behind a synchronized level. So
# every path between the clocks is bounded to one tex_clk period, which keeps the wires short, and
# has no hold check.
set_max_delay 937 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks tex_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks tex_clk]
set_max_delay 937 -ignore_clock_latency -from [get_clocks tex_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks tex_clk] -to [get_clocks cfg_clk]
