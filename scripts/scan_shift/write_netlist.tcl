# Logic netlist of a database, for the scan shift check
read_db $::env(SCAN_DB)
source flow/port_nets.tcl
puts "scan_shift: [rename_port_named_nets] nets named after a port they no longer reach, renamed"
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
