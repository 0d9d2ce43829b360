# the netlist of a database, for the equivalence check of a changed layout
read_db $::env(ODB)
write_verilog $::env(OUT)
