# Port slacks under one set of constraints

set platform $::env(FLOW_PLATFORM)
set mode $::env(MODE)
set corner $::env(CORNER)
set process [string toupper $corner]
set label "$::env(SOURCE) $mode $corner"

# Read the final layout at one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${process}_nldm_{211120,220122,220123}.lib*]]
if {[llength $libraries] != 15} {
  puts "views_compare: FAIL found [llength $libraries] of 15 libraries at $process"
  exit 1
}
foreach library [concat $libraries [lmap macro $::env(SRAM_MACROS) {string cat $platform/lib/NLDM/$macro.lib}]] {
  read_liberty $library
}
read_def $::env(FINAL_DEF)
read_spef $::env(VIEW_SPEF)

# Read the constraints with the tree built
# The parasitics are read first, as at sign-off, so that the project's procedures find the routed
# clock arrivals. They are read again after, because a load set after the parasitics is otherwise
# timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
puts "views_compare: $label, [file tail $::env(COMPARE_SDC)], [file tail $::env(VIEW_SPEF)]"

# Name the registers that the budgets count from
set held $::env(COMPARE_TABLE).sdc
write_sdc -no_timestamp -digits 3 $held
set file [open $held r]
set text [read $file]
close $file
set references {}
foreach {match clock pin} [regexp -all -inline {get_clocks \{(\w+)\}\] -m[a-z]+ -add_delay -reference_pin \[get_pins \{([^\}]+)\}} $text] {
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  puts "views_compare: FAIL $label has no port delay against a register"
  exit 1
}
dict for {clock pins} $references {
  puts "views_compare: $label budgets on $clock count from [join [dict keys $pins] {, }]"
}

# Sort the ports into interfaces
# The clocks and the resets have no budget, and a port that fits no interface stops the run.
set interfaces {
  request {req_*}
  result {res_*}
  fill_address {fill_addr*}
  fill_data {fill_data*}
  register {reg_*}
  scan {scan_*}
}
set table [open $::env(COMPARE_TABLE) w]
puts $table "port\tinterface\tdirection\tsetup\thold"
set counted 0
set untimed 0
set signals [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]]
foreach port [lsort [lmap port $signals { get_full_name $port }]] {
  if {$port in {tex_clk cfg_clk tex_rst_n cfg_rst_n}} continue
  set interface ""
  foreach {name pattern} $interfaces {
    if {[string match $pattern $port]} {
      set interface $name
      break
    }
  }
  if {$interface eq ""} {
    puts "views_compare: FAIL port $port fits no interface"
    exit 1
  }

  # Record the worst slack of every path through the port
  set object [get_ports $port]
  set slacks {}
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $object $property]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      set slack none
      incr untimed
    } else {
      set slack [format %.2f $slack]
    }
    lappend slacks $slack
  }
  puts $table [join [concat $port $interface [get_property $object direction] $slacks] \t]
  incr counted
}
close $table
puts "views_compare: $label, $counted ports written to [file tail $::env(COMPARE_TABLE)], $untimed of their setup and hold checks untimed"
