read_db $::env(DB)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST)
