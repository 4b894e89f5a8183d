read_db $::env(IN)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
