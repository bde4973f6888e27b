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

proc scan::inputs { net } {
  set iterms {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend iterms $iterm }
  }
  return $iterms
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

# Order units as a U: up the west half in serpentine bands, down the east half.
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

# Find the clock gate above a clock net, or the clock port where no gate stands between.
proc scan::clock_gate { net } {
  set start [$net getName]
  if { [dict exists $::scan::clock_gates $start] } { return [dict get $::scan::clock_gates $start] }
  set gate ""
  while { $net != "NULL" && $gate == "" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } { set gate [$bterm getName] }
    }
    if { $gate != "" } { break }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { break }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set gate [$inst getName]
      break
    }
    if { ![scan::is_repeater $inst] } { break }
    set net [[scan::input_iterm $inst] getNet]
  }
  dict set ::scan::clock_gates $start $gate
  return $gate
}

proc scan::centroid { units } {
  set x 0.0
  set y 0.0
  foreach unit $units {
    set x [expr {$x + [lindex $unit 1]}]
    set y [expr {$y + [lindex $unit 2]}]
  }
  list [expr {$x / [llength $units]}] [expr {$y / [llength $units]}]
}

# Order units by nearest neighbour, starting from a point
proc scan::order_nearest { units x y } {
  set ordered {}
  while { [llength $units] > 0 } {
    set best 0
    set best_distance 1e30
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if { $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend ordered $unit
    lassign $unit _ x y
  }
  return $ordered
}

# Order the units of one clock gate from a point: its leaf nets, and the flops of each leaf net,
# by nearest neighbour
proc scan::order_gate { units x y } {
  set leaves [dict create]
  foreach unit $units { dict lappend leaves [lindex $unit 4] $unit }
  set leaf_items [lmap {leaf members} $leaves { list $members {*}[scan::centroid $members] }]
  set ordered {}
  foreach leaf_item [scan::order_nearest $leaf_items $x $y] {
    foreach unit [scan::order_nearest [lindex $leaf_item 0] $x $y] {
      lappend ordered $unit
      lassign $unit _ x y
    }
  }
  return $ordered
}

# Order units by the clock network. The gates of a chain form a U, so that the chain starts and
# ends near the south edge: a gate on the way up is entered from the last flop, and one on the
# way down is ordered from its south end and then reversed. A unit is {members x y gate leaf}.
proc scan::order_by_clock { units } {
  set gates [dict create]
  foreach unit $units { dict lappend gates [lindex $unit 3] $unit }
  set gate_items [lmap {gate members} $gates { list $members {*}[scan::centroid $members] }]
  set gate_items [scan::order_group $gate_items]
  set half [expr {([llength $gate_items] + 1) / 2}]
  set x [lindex $gate_items 0 1]
  set y 0
  set ordered {}
  foreach gate_item [lrange $gate_items 0 [expr {$half - 1}]] {
    lappend ordered {*}[scan::order_gate [lindex $gate_item 0] $x $y]
    lassign [lindex $ordered end] _ x y
  }
  foreach gate_item [lrange $gate_items $half end] {
    lappend ordered {*}[lreverse [scan::order_gate [lindex $gate_item 0] [lindex $gate_item 1] 0]]
  }
  return $ordered
}

# Collect the scan flops by clock domain. The flow sources this file inside a procedure, so the
# values that the procedures share live in the scan namespace.
set ::scan::clock_roots [dict create]
set ::scan::clock_gates [dict create]
set ::scan::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set domain [dict create]
set flops {tex_clk {} cfg_clk {}}
set left_out {}
set unplaced 0
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^DFFHQN} $master] } {
    lappend left_out "[$inst getName] ($master)"
    continue
  }
  if { ![regexp {^SDFHx[1-4]_} $master] } { continue }
  set name [$inst getName]
  if { ![$inst isPlaced] } { incr unplaced }
  if { [[$inst findITerm SI] getNet] != "NULL" } { incr stitched }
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

# A run after the clock tree finds every flop stitched already and stitches them again
set flop_count [expr {[llength [dict get $flops tex_clk]] + [llength [dict get $flops cfg_clk]]}]
set restitch [expr {$stitched > 0}]
if { $restitch && $stitched != $flop_count } {
  utl::error FLW 930 "stitch_scan: $stitched of $flop_count scan flops have a scan input, so an earlier stitch is incomplete"
}

# Take the chains of an earlier stitch apart, keeping the port buffers. The first flop of a chain
# takes the net behind the scan_in buffer, and the scan_out buffer moves to the new last flop.
set heads [dict create]
set tails [dict create]
set old_nets [dict create]
if { $restitch } {
  for { set chain 0 } { $chain <= $cfg_chain } { incr chain } {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } { utl::error FLW 942 "stitch_scan: scan_in\[$chain\] has no net" }
    set head [$port getNet]
    set loads [scan::inputs $head]
    if { [llength $loads] == 1 && [scan::is_repeater [[lindex $loads 0] getInst]] } {
      set head [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
    }
    dict set heads $chain $head

    set port [$block findBTerm "scan_out\[$chain\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } { utl::error FLW 943 "stitch_scan: scan_out\[$chain\] has no net" }
    set driver [[$port getNet] getFirstOutput]
    if { $driver == "NULL" } { utl::error FLW 936 "stitch_scan: scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    if { [scan::is_repeater $inst] && ![scan::is_inverter $inst] } {
      dict set tails $chain [scan::input_iterm $inst]
    } elseif { [[$inst getMaster] isSequential] } {
      dict set tails $chain $port
    } else {
      utl::error FLW 937 "stitch_scan: scan_out\[$chain\] is driven by [$inst getName], neither a buffer nor a flop"
    }
  }
  foreach inst [concat [dict get $flops tex_clk] [dict get $flops cfg_clk]] {
    set si [$inst findITerm SI]
    dict set old_nets [[$si getNet] getName] 1
    $si disconnect
  }
  puts "stitch_scan: earlier chains taken apart for a stitch along the clock tree"
}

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

# Build placement units, keeping each crossing pair together. A unit carries the clock gate and
# the clock net of its first flop: before the tree that net is the gate output, after it the leaf.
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
    set clock [[$inst findITerm CLK] getNet]
    lappend units [list $members {*}[scan::center $inst] [scan::clock_gate $clock] [$clock getName]]
  }
  return $units
}

# Split tex_clk into balanced chains, west to east. Before the tree the flops go by place, so that
# the chains leave placement as it would be without them. After the tree they go by the place of
# their clock gate and then of their leaf net, so that a gate or a leaf is cut only where a chain
# is full.
set tex_units [scan::make_units [dict get $flops tex_clk] $follower]
if { $restitch } {
  set by_gate [dict create]
  set by_leaf [dict create]
  foreach unit $tex_units {
    dict lappend by_gate [lindex $unit 3] $unit
    dict lappend by_leaf [lindex $unit 4] $unit
  }
  set gate_x [dict map {gate units} $by_gate { lindex [scan::centroid $units] 0 }]
  set leaf_x [dict map {leaf units} $by_leaf { lindex [scan::centroid $units] 0 }]
  set keyed [lmap unit $tex_units { list [dict get $gate_x [lindex $unit 3]] [dict get $leaf_x [lindex $unit 4]] $unit }]
  set keyed [lsort -real -index 0 [lsort -real -index 1 [lsort -real -index {2 1} $keyed]]]
} else {
  set keyed [lsort -real -index {2 1} [lmap unit $tex_units { list 0 0 $unit }]]
}
set tex_count [llength [dict get $flops tex_clk]]
set balanced [expr {($tex_count + $tex_chains - 1) / $tex_chains}]
set groups [dict create]
set before 0
foreach entry $keyed {
  set unit [lindex $entry 2]
  set chain [expr {min($before * $tex_chains / $tex_count, $tex_chains - 1)}]
  dict lappend groups $chain $unit
  incr before [llength [lindex $unit 0]]
}
dict set groups $cfg_chain [scan::make_units [dict get $flops cfg_clk] $follower]

# Order every chain, by place or along the clock tree, and flatten the pairs
set chains [dict create]
set hops [dict create same 0 leaf 0 gate 0]
foreach chain [lsort -integer [dict keys $groups]] {
  if { $restitch } {
    set ordered [scan::order_by_clock [dict get $groups $chain]]
  } else {
    set ordered [scan::order_group [dict get $groups $chain]]
  }
  set members {}
  foreach unit $ordered { lappend members {*}[lindex $unit 0] }
  foreach previous [lrange $ordered 0 end-1] unit [lrange $ordered 1 end] {
    if { [lindex $previous 3] != [lindex $unit 3] } {
      dict incr hops gate
    } elseif { [lindex $previous 4] != [lindex $unit 4] } {
      dict incr hops leaf
    } else {
      dict incr hops same
    }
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
puts "stitch_scan: [dict get $hops same] hops within a clock net, [dict get $hops leaf] between clock nets of one gate, [dict get $hops gate] between gates"

# Connect the scan inputs along each chain
set net_count 0
foreach chain [lsort -integer [dict keys $chains]] {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" } { utl::error FLW 934 "stitch_scan: the design has no port scan_in\[$chain\]" }
  set previous [$port getNet]
  if { $restitch } {
    set previous [dict get $heads $chain]
  } elseif { $previous == "NULL" } {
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

  if { $restitch } {
    set attach [dict get $tails $chain]
    dict set old_nets [[$attach getNet] getName] 1
    $attach disconnect
    $attach connect $previous
    continue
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

# Remove the repeaters that drove only scan inputs of the earlier chains
set removed 0
set queue [dict keys $old_nets]
while { [llength $queue] > 0 } {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getBTermCount] > 0 } { continue }
  if { [llength [scan::inputs $net]] > 0 } { continue }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { ![scan::is_repeater $inst] } { continue }
    set input [[scan::input_iterm $inst] getNet]
    if { $input != "NULL" } { lappend queue [$input getName] }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
if { $restitch } { puts "stitch_scan: $removed repeaters of the earlier chains removed" }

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
  if { ![regexp {^SDFHx[1-4]_} [[$inst getMaster] getName]] } { continue }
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
