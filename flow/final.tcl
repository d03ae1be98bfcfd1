# Fill, supplies and the final database, DEF and netlist
source flow/common.tcl
read_db $build/$::env(FINAL_SOURCE).odb

# Filler in every gap of the rows, after routing. Decap cells carry M1 shapes that can break spacing
# to the routed wires, so only the plain fillers go in here.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

source flow/port_nets.tcl
puts "final: [rename_port_named_nets] nets named after a port they no longer reach, renamed"

save 11_final
write_def $build/11_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/11_final.v
