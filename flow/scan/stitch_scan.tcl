# Scan chain stitching

set block [ord::get_db_block]
set tex_chains 8
set cfg_chain 8

if { [info exists ::env(SCAN_CHAINS)] } {
  set chain_file $::env(SCAN_CHAINS)
} elseif { [info exists ::env(RESULTS_DIR)] } {
  set chain_file $::env(RESULTS_DIR)/scan_chains.tsv
} else {
  utl::error FLW 941 "stitch_scan: set SCAN_CHAINS or RESULTS_DIR to place the chain description"
}

namespace eval scan {}

proc scan::is_repeater { inst } {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc scan::is_inverter { inst } {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc scan::input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } { return $iterm }
  }
  return NULL
}

# Follow a clock net back through clock gates and repeaters to its port.
proc scan::clock_root { net } {
  set start [$net getName]
  if { [dict exists $::scan::clock_roots $start] } { return [dict get $::scan::clock_roots $start] }
  set inversions 0
  while { 1 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set root [list [$bterm getName] $inversions]
        dict set ::scan::clock_roots $start $root
        return $root
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { return [list "" 0] }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan::is_repeater $inst] } {
      if { [scan::is_inverter $inst] } { incr inversions }
      set net [[scan::input_iterm $inst] getNet]
    } else {
      return [list "" 0]
    }
    if { $net == "NULL" } { return [list "" 0] }
  }
}

# Find the flop behind a data net, through repeaters only.
proc scan::source_flop { net } {
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { return NULL }
    set inst [$driver getInst]
    if { [[$inst getMaster] isSequential] } { return $inst }
    if { ![scan::is_repeater $inst] } { return NULL }
    set net [[scan::input_iterm $inst] getNet]
  }
  return NULL
}

# Find the loads of a data net through repeaters. Anything but a flop's D comes back as NULL.
proc scan::data_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    if { [$net getBTermCount] > 0 } { lappend loads NULL }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] == "D" } {
        lappend loads $inst
      } elseif { [scan::is_repeater $inst] && [[$inst getFirstOutput] getNet] != "NULL" } {
        lappend nets [[$inst getFirstOutput] getNet]
      } else {
        lappend loads NULL
      }
    }
  }
  return $loads
}

proc scan::center { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order one group of flops as a U: up the west half in serpentine bands, down the east half.
proc scan::order_group { units } {
  set units [lsort -real -index 1 $units]
  set half [expr {([llength $units] + 1) / 2}]
  set ordered {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {up down} {
    if { [llength $part] == 0 } { continue }
    set xs [lmap unit $part { lindex $unit 1 }]
    set ys [lmap unit $part { lindex $unit 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
    set band [expr {max(sqrt(2.0 * $width * $height / [llength $part]), $::scan::row_height)}]
    set keyed {}
    foreach unit $part {
      lassign $unit _ x y
      set row [expr {int(($y - $y0) / $band)}]
      if { $direction == "down" } { set row [expr {-$row}] }
      set along [expr {($row % 2 == 0) ? $x : -$x}]
      lappend keyed [list $row $along $unit]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Collect the scan flops by clock domain. The flow sources this file inside a procedure, so the
# values that the procedures share live in the scan namespace.
set ::scan::clock_roots [dict create]
set ::scan::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set domain [dict create]
set flops {tex_clk {} cfg_clk {}}
set left_out {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFHQN} $master] } {
    lappend left_out "[$inst getName] ($master)"
    continue
  }
  if { ![regexp {^SDFHx[123]_} $master] } { continue }
  set name [$inst getName]
  if { ![$inst isPlaced] } { incr unplaced }
  set si [$inst findITerm SI]
  if { [$si getNet] != "NULL" } {
    utl::error FLW 930 "stitch_scan: $name already has a scan input, so the chains were stitched before"
  }
  lassign [scan::clock_root [[$inst findITerm CLK] getNet]] root inversions
  if { ![dict exists $flops $root] } {
    utl::error FLW 931 "stitch_scan: the clock of $name does not trace back to tex_clk or cfg_clk"
  }
  if { $inversions % 2 != 0 } {
    utl::error FLW 932 "stitch_scan: $name is clocked on the falling edge of $root"
  }
  dict set domain $name $root
  dict lappend flops $root $inst
}
if { [llength $left_out] > 0 } {
  puts "stitch_scan: flops without scan:\n  [join [lrange $left_out 0 19] "\n  "]"
  utl::error FLW 933 "stitch_scan: [llength $left_out] flops were never swapped for scan flops"
}
if { $unplaced > 0 } {
  utl::error FLW 940 "stitch_scan: $unplaced scan flops are not placed, and the chains are ordered by place"
}
puts "stitch_scan: [llength [dict get $flops tex_clk]] scan flops on tex_clk, [llength [dict get $flops cfg_clk]] on cfg_clk"

# Find the synchronizers and other crossing captures. A first stage feeds its second stage and
# nothing else, and the pair stays together in the chain.
set follower [dict create]
set second_stages [dict create]
set first_stages [dict create]
set captures 0
foreach root {tex_clk cfg_clk} {
  foreach inst [dict get $flops $root] {
    set source [scan::source_flop [[$inst findITerm D] getNet]]
    if { $source == "NULL" } { continue }
    set source_name [$source getName]
    if { ![dict exists $domain $source_name] || [dict get $domain $source_name] == $root } { continue }
    set name [$inst getName]
    dict set first_stages $name 1
    set seconds {}
    set qn [[$inst findITerm QN] getNet]
    if { $qn != "NULL" } { set seconds [scan::data_loads $qn] }
    set second [lindex $seconds 0]
    if { [llength $seconds] == 1 && $second != "NULL" && [dict exists $domain [$second getName]]
         && [dict get $domain [$second getName]] == $root } {
      dict set follower $name $second
      dict set second_stages [$second getName] 1
      puts "stitch_scan: crossing pair $name -> [$second getName]"
    } else {
      incr captures
    }
  }
}

puts "stitch_scan: [dict size $follower] crossing pairs kept together, $captures other crossing flops kept from chain ends"

# Build placement units, keeping each crossing pair together
proc scan::make_units { insts follower } {
  set taken [dict create]
  foreach inst $insts {
    if { [dict exists $follower [$inst getName]] } {
      dict set taken [[dict get $follower [$inst getName]] getName] 1
    }
  }
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if { [dict exists $taken $name] } { continue }
    set members [list $inst]
    if { [dict exists $follower $name] } { lappend members [dict get $follower $name] }
    lappend units [list $members {*}[scan::center $inst]]
  }
  return $units
}

# Split tex_clk into balanced chains by position, west to east
set tex_units [lsort -real -index 1 [scan::make_units [dict get $flops tex_clk] $follower]]
set tex_count [llength [dict get $flops tex_clk]]
set balanced [expr {($tex_count + $tex_chains - 1) / $tex_chains}]
set groups [dict create]
set before 0
foreach unit $tex_units {
  set chain [expr {min($before * $tex_chains / $tex_count, $tex_chains - 1)}]
  dict lappend groups $chain $unit
  incr before [llength [lindex $unit 0]]
}
dict set groups $cfg_chain [scan::make_units [dict get $flops cfg_clk] $follower]

# Order every chain and flatten the pairs
set chains [dict create]
foreach chain [lsort -integer [dict keys $groups]] {
  set members {}
  foreach unit [scan::order_group [dict get $groups $chain]] {
    lappend members {*}[lindex $unit 0]
  }

  # End the chain on its last flop that neither takes a crossing nor belongs to a pair.
  set last [expr {[llength $members] - 1}]
  while { $last >= 0 } {
    set name [[lindex $members $last] getName]
    if { ![dict exists $first_stages $name] && ![dict exists $second_stages $name] } { break }
    incr last -1
  }
  if { $last < 0 } { utl::error FLW 939 "stitch_scan: chain $chain has no flop that may end it" }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  dict set chains $chain $members
}

# Connect the scan inputs along each chain
set net_count 0
foreach chain [lsort -integer [dict keys $chains]] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" } { utl::error FLW 934 "stitch_scan: the design has no port scan_in\[$chain\]" }
  set previous [$port getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $previous
  }
  foreach inst [dict get $chains $chain] {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    # Give a flop whose output is unread a net of its own.
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[incr net_count]"]
      $qn connect $previous
    }
  }

  # Replace the RTL's tie on scan_out by the last flop. Repeaters on the way are kept.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    utl::error FLW 935 "stitch_scan: the design has no driven port scan_out\[$chain\]"
  }
  set attach $port
  set net [$port getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { utl::error FLW 936 "stitch_scan: scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] } { break }
    if { ![string match BUF* $master] } {
      utl::error FLW 937 "stitch_scan: scan_out\[$chain\] is driven by [$inst getName] ($master), not by a tie"
    }
    set attach [scan::input_iterm $inst]
    set net [$attach getNet]
  }
  $attach disconnect
  $attach connect $previous
  if { [$net getITermCount] == 1 && [$net getBTermCount] == 0 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Check every scan flop and chain
set chained [dict create]
set faults 0
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set limit [expr {$chain == $cfg_chain ? [llength [dict get $flops cfg_clk]] : $balanced + 1}]
  if { [llength $members] > $limit } {
    puts "stitch_scan: chain $chain holds [llength $members] flops, above $limit"
    incr faults
  }
  if { [dict exists $first_stages [[lindex $members end] getName]] } {
    puts "stitch_scan: chain $chain ends on crossing flop [[lindex $members end] getName]"
    incr faults
  }
  foreach inst $members {
    if { [dict exists $chained [$inst getName]] } {
      puts "stitch_scan: [$inst getName] stands in two chains"
      incr faults
    }
    dict set chained [$inst getName] $chain
  }
}
foreach inst [$block getInsts] {
  if { ![regexp {^SDFHx[123]_} [[$inst getMaster] getName]] } { continue }
  if { [[$inst findITerm SI] getNet] == "NULL" } {
    puts "stitch_scan: [$inst getName] has no scan input"
    incr faults
  }
  if { ![dict exists $chained [$inst getName]] } {
    puts "stitch_scan: [$inst getName] is in no chain"
    incr faults
  }
}
if { $faults > 0 } { utl::error FLW 938 "stitch_scan: $faults faults in the scan chains" }

# Write the chain description
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
puts $out "# chain\tclock\tlength\tparity"
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  set clock [expr {$chain == $cfg_chain ? "cfg_clk" : "tex_clk"}]
  set parity 0
  foreach inst $members {
    set parity [expr {$parity ^ ([[$inst getMaster] findMTerm Q] == "NULL")}]
  }
  puts $out "# $chain\t$clock\t[llength $members]\t$parity"
  puts [format "stitch_scan: chain %d on %s, %d flops, output %s" $chain $clock [llength $members] \
    [expr {$parity ? "inverted" : "not inverted"}]]
}
puts $out "chain\tposition\tinstance\tinverting"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach inst [dict get $chains $chain] {
    set inverting [expr {[[$inst getMaster] findMTerm Q] == "NULL"}]
    puts $out "$chain\t[incr position]\t[$inst getName]\t$inverting"
  }
}
close $out
puts "stitch_scan: [dict size $chained] scan flops in [dict size $chains] chains, balanced size $balanced, written to $chain_file"
