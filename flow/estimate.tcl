# Netlist and placement-estimated parasitics of a level's database, for timing it outside the flow
source flow/common.tcl
read_db $::env(ESTIMATE_DB)
read_timing
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT).spef
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(ESTIMATE_OUT).v
