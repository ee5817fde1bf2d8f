read_db $::env(SCAN_DATABASE)
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(SCAN_NETLIST)
