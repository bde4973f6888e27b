# Constraints read-back in one mode at one corner

set platform $::env(FLOW_PLATFORM)
set mode $::env(MODE)
set process [string toupper $::env(CORNER)]
set ::sdc $::env(VIEWS_DIR)/cube_gather_${mode}_$::env(CORNER).sdc
set name [file tail $::sdc]
set failures {}

# Whole commands of an SDC text, with continued lines joined and comments left out
proc commands_of {text} {
  set commands {}
  set command ""
  foreach line [split $text \n] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    append command [string trim [string trimright $line \\]] " "
    if {[string index $line end] ne "\\"} {
      lappend commands [string trim $command]
      set command ""
    }
  }
  return $commands
}

# Screen the text for the sign-off procedures and sourced files
set file [open $::sdc r]
set text [read $file]
close $file
if {[string first /opt/signoff $text] >= 0} {
  lappend failures "$name names /opt/signoff"
}
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {(^|[\[;\{])\s*source\s} $line]} {
    lappend failures "$name sources a file at line $number: [string trim $line]"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    lappend failures "$name calls a sign-off procedure at line $number: [string trim $line]"
  }
}
if {![regexp "hand-off view at $process\$" [lindex [split $text \n] 0]]} {
  lappend failures "$name does not name $process in its title, so it was written for another corner"
}
puts "views_check: $name screened, [llength $failures] faults"

# Read the kit's cells at the file's own corner and the netlist
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{RVT,LVT,SLVT}_${process}_nldm_{211120,220122,220123}.lib*]] {
  read_liberty $library
}
foreach macro $::env(SRAM_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(VIEWS_DIR)/cube_gather.v
link_design cube_gather

# Read the constraints with no sign-off procedures and no source command
# A hand-off SDC must stand alone, so any file that it tries to source is refused rather than read.
set procedures {at_mean_arrival mean_clock_arrival}
foreach command $procedures {
  if {[info commands $command] ne ""} {
    puts "views_check: FAIL $command is defined before the read"
    exit 1
  }
}
rename source views_check_source
proc source {args} { error "refused: source [join $args]" }
with_output_to_variable ::messages { set ::code [catch { read_sdc $::sdc } ::error] }
rename source {}
rename views_check_source source
if {$::code} {
  lappend failures "read_sdc stopped: $::error"
}
foreach line [split $::messages \n] {
  if {[regexp -nocase {^\s*\[?(warning|error)} $line]} {
    lappend failures "read_sdc reported: $line"
  }
}
foreach command $procedures {
  if {[info commands $command] ne ""} {
    lappend failures "the read defined $command"
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "views_check: FAIL $failure"
  }
  exit 1
}
puts "views_check: $name read on cube_gather.v at $process without the sign-off procedures, no warning or error"

# Split the text into whole commands
set commands [commands_of $text]

# Check the clocks and their uncertainty
foreach clock {tex_clk cfg_clk} {
  set object [lindex [get_clocks -quiet $clock] 0]
  if {$object eq ""} {
    puts "views_check: FAIL $name has no clock $clock"
    exit 1
  }
  if {![$object is_propagated]} {
    puts "views_check: FAIL $clock is not propagated"
    exit 1
  }
  foreach side {setup hold} {
    if {[lsearch -regexp $commands "^set_clock_uncertainty -$side \\S+ $clock\$"] < 0} {
      puts "views_check: FAIL $clock has no $side uncertainty"
      exit 1
    }
  }
  puts "views_check: $clock [format %g [get_property $object period]] ps, propagated, setup and hold uncertainty"
}

# Check the port delays, drive and load
set clock_ports {tex_clk cfg_clk}
set reset_ports {tex_rst_n cfg_rst_n}
set delays {}
set edge_delays 0
set drives {}
set loads {}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay } $command]} {
    if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{\w+\}\] -(min|max) -add_delay( -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{([^\}]+)\}\]$} $command -> direction side reference port]} {
      puts "views_check: FAIL unparsed line in $name: $command"
      exit 1
    }
    dict set delays $direction $port $side 1
    if {$reference eq ""} { incr edge_delays }
  } elseif {[regexp {^set_driving_cell } $command]} {
    if {![regexp {^set_driving_cell -lib_cell \S+ .*\[get_ports \{([^\}]+)\}\]$} $command -> port]} {
      puts "views_check: FAIL unparsed line in $name: $command"
      exit 1
    }
    dict set drives $port 1
  } elseif {[regexp {^set_load } $command]} {
    if {![regexp {^set_load -pin_load \S+ \[get_ports \{([^\}]+)\}\]$} $command -> port]} {
      puts "views_check: FAIL unparsed line in $name: $command"
      exit 1
    }
    dict set loads $port 1
  }
}
if {$edge_delays > 0} {
  puts "views_check: FAIL $edge_delays port delays in $name count from the clock edge, not from a register"
  exit 1
}
set inputs [lsort [lmap port [get_ports -filter "direction == input"] { get_full_name $port }]]
set outputs [lsort [lmap port [get_ports -filter "direction == output"] { get_full_name $port }]]
set missing {}
foreach port $inputs {
  if {$port in $clock_ports || $port in $reset_ports} continue
  foreach side {min max} {
    if {![dict exists $delays input $port $side]} { lappend missing "$port input -$side" }
  }
}
foreach port $outputs {
  foreach side {min max} {
    if {![dict exists $delays output $port $side]} { lappend missing "$port output -$side" }
  }
}
foreach port $inputs {
  if {![dict exists $drives $port]} { lappend missing "$port driving cell" }
}
foreach port $outputs {
  if {![dict exists $loads $port]} { lappend missing "$port load" }
}
if {[llength $missing]} {
  puts "views_check: FAIL $name misses [llength $missing] port settings, [lrange $missing 0 9]"
  exit 1
}
puts "views_check: [dict size [dict get $delays input]] inputs and [dict size [dict get $delays output]] outputs with -min and -max delays against a register, every port driven or loaded"

# Check the case analysis of the mode
set scan_value [dict get {func 0 shift 1} $mode]
if {[lsearch -exact $commands "set_case_analysis $scan_value \[get_ports {scan_en}\]"] < 0} {
  puts "views_check: FAIL $name does not hold scan_en at $scan_value"
  exit 1
}
puts "views_check: scan_en held at $scan_value"

# Check the exceptions and derates
foreach {pattern label} {
  {^set_max_delay -ignore_clock_latency} "latency-free max delays"
  {^set_false_path -hold} "hold false paths"
  {^set_timing_derate -(early|late) \S+$} "derates on every cell and net"
  {^set_timing_derate -cell_delay -(early|late) \S+ \[get_lib_cells} "derates on SRAM cells"
} {
  set count [llength [lsearch -all -regexp $commands $pattern]]
  if {$count == 0} {
    puts "views_check: FAIL $name has no $label"
    exit 1
  }
  puts "views_check: $count $label"
}

# Write the constraints back and compare
# The writer may order the commands differently, so the sorted commands are compared.
set back $::env(VIEWS_DIR)/logs/check_${mode}_$::env(CORNER)_read_back.sdc
write_sdc -no_timestamp -digits 3 $back
set file [open $back r]
set read_back [commands_of [read $file]]
close $file
set given [lsort [lsearch -all -inline -not -regexp $commands {^set_units }]]
set read_back [lsort $read_back]
if {$given ne $read_back} {
  set lost [llength [lmap entry $given { if {$entry in $read_back} continue; set entry }]]
  set added [llength [lmap entry $read_back { if {$entry in $given} continue; set entry }]]
  puts "views_check: FAIL $name read back as [llength $read_back] commands against [llength $given], $lost lost and $added changed or added"
  exit 1
}
puts "views_check: $name read back unchanged, [llength $given] commands"
