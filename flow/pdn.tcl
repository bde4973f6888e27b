# Power grid of cube_gather

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid, supply pins on M7
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M7}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# Centre each M7 strap on the middle track of a group of three free tracks. A 0.16 um strap then
# covers exactly those three and keeps the 0.032 um spacing to the reserved tracks on either side.
set m7_pitch 0.064
set m7_offset 0.016
set m7_group [expr {4 * $m7_pitch}]
set m7_width 0.16
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set first [expr {int(ceil(($core_left + 1.0 - $m7_offset - 2 * $m7_pitch) / $m7_group))}]
set first_centre [expr {$m7_offset + 2 * $m7_pitch + $first * $m7_group}]
set strap_pitch [expr {40 * $m7_group}]
add_pdn_stripe -grid {core} -layer {M7} -width $m7_width \
  -spacing [expr {$strap_pitch / 2 - $m7_width}] -pitch $strap_pitch \
  -offset [expr {$first_centre - $core_left}]
puts "pdn: M7 straps every $strap_pitch um, first centre at $first_centre um"

# Join the layers
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Space the M6 to M7 cuts 80 nm apart, because the default array breaks the V6 spacing rule.
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro grids, SRAM pins on M4
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells $::env(SRAM_MACROS) \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {sram} -layers {M4 M5}
