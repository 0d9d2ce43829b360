read_db $::env(ODB)

# Every layer that the block uses is blocked over its whole area, so the chip routes over it on
# TopMetal2 alone and reaches the pins at the edges and the supply straps from above.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
