read_db $::env(ODB)

# the first routed signal net with two loads or more loses its wires
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3 || [$net getWire] eq "NULL"} continue
    puts "unrouted: [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
}
write_db $::env(OUT)
