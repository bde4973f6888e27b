# Stage DEF and netlist
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
puts "write_def: $::env(STAGE_DEF) and $::env(STAGE_NETLIST)"
