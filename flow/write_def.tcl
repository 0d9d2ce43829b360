read_db $::env(ODB)
write_def [file rootname $::env(ODB)].def
