# Logic netlist of a database, for the scan shift check
read_db $::env(SCAN_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
