# Parasitics at one corner

set platform $::env(FLOW_PLATFORM)

# Read the final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SRAM_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FINAL_DEF)

# Extract with the platform's rules
# The kit gives one set of RC rules, so every corner is extracted with the same model.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
puts "views: parasitics [file tail $::env(VIEW_SPEF)] written at $::env(CORNER), [file size $::env(VIEW_SPEF)] bytes"
