# Placed netlist for the equivalence check, written by laypnr

read_db $::env(PLACED_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
