# Netlist and placement-estimated parasitics of a level's database, for timing it outside the flow
source flow/common.tcl
read_db $::env(ESTIMATE_DB)
set ::clock_tree_built 1
read_timing
source flow/port_nets.tcl
puts "estimate: [rename_port_named_nets] nets named after a port they no longer reach, renamed"
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
report_parasitic_annotation
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(ESTIMATE_OUT).v
