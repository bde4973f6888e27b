# Scan flop insertion

set block [ord::get_db_block]
set db [ord::get_db]

# Check that the cell library is loaded
set probe [$db findMaster DFFHQNx1_ASAP7_75t_R]
if { $probe == "NULL" || ![$probe isSequential] } {
  utl::error FLW 920 "insert_scan: the cell library is not loaded, so flops cannot be told apart"
}

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
  utl::error FLW 921 "insert_scan: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# Sort the sequential cells
set swaps {}
set kept_async 0
set kept_gates 0
set already_scan 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] } { continue }
  set name [$master getName]
  if { [regexp {^DFFHQN(x[123])_(ASAP7_75t_[A-Z]+)$} $name -> size suffix] } {
    lappend swaps $inst SDFH${size}_$suffix
  } elseif { [string match DFFASRHQNx1_* $name] } {
    incr kept_async
  } elseif { [string match ICGx*_* $name] } {
    incr kept_gates
  } elseif { [regexp {^SDFHx[123]_} $name] } {
    incr already_scan
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
if { [llength $unknown] > 0 } {
  puts "insert_scan: flops of unknown type:\n  [join [lrange $unknown 0 19] "\n  "]"
  utl::error FLW 922 "insert_scan: [llength $unknown] flops have no known scan twin"
}

# Swap each flop for its scan twin
set counts [dict create]
foreach {inst twin_name} $swaps {
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 923 "insert_scan: scan twin $twin_name is not in the library"
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } { continue }
    set scan_iterm [$scan_inst findITerm [[$iterm getMTerm] getName]]
    if { $scan_iterm == "NULL" } {
      utl::error FLW 924 "insert_scan: $twin_name has no pin [[$iterm getMTerm] getName] of $name"
    }
    $scan_iterm connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # Keep the place of a flop that has one already.
  if { [$inst isPlaced] } {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setOrigin {*}[$inst getOrigin]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }

  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr counts $twin_name
}

# Report the swap
foreach twin [lsort [dict keys $counts]] {
  puts [format "insert_scan: %6d %s" [dict get $counts $twin] $twin]
}
puts "insert_scan: [expr {[llength $swaps] / 2}] flops swapped for scan flops, $already_scan were scan flops already"
puts "insert_scan: $kept_async reset synchronizer flops and $kept_gates clock gates left as they are"
