# Synthesis of the cube-map gather unit

# Take the settings from the make include
lassign $argv top file_list sdc_file out_dir threads
file mkdir $out_dir
set_thread_count $threads

# Read the slow-corner libraries
# The list from make starts with a library in ps and fF, the units of the constraints, and ends with
# the SRAM macros, whose views are in ns and pF.
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}

# Read the layout views for wire estimates
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# Bar cells that the flow must not meet
# Every register must have a scan twin (DFFHQN to SDFH), so the Q-output and falling-edge flops are
# barred. Scan flops are swapped in after the floorplan. Clock gates come only from the RTL wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep registers as the RTL names them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {tex_rst_n cfg_rst_n}

# Read the RTL
set rtl_files {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend rtl_files $line
  }
}
close $list_channel
read_rtl -top $top {*}$rtl_files

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Aim at 94% of the period, to leave room for what placement and the clock tree lose against the
# estimate. Placed paths moved by -45 to +30 ps from it, and the aim cost under 0.1% of area.
set_layout_estimate -figures {aim 0.94}

# Map
synthesize -effort medium -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_check_types > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt
