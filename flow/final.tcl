# Fill, supplies and the final database, DEF and netlist
source flow/common.tcl
read_db $build/$::env(FINAL_SOURCE).odb

# Filler in every gap of the rows, after routing. Decap cells carry M1 shapes that can break spacing
# to the routed wires, so only the plain fillers go in here.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
check_supplies

# A net that kept a port's name after the port moved to a buffer's output would be written as that
# port's bit in the netlist. In the top, partition 0's last scan output drove a net named
# scan_out[0] ahead of its port buffers, and the netlist then tied it to the port itself.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || [$block findBTerm [$net getName]] eq "NULL"} continue
    $net rename "[regsub -all {[][]} [$net getName] _]internal"
    incr renamed
}
puts "final: $renamed nets named after a port they no longer reach, renamed"

save 11_final
write_def $build/11_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/11_final.v
