# ---------------------------------------------------------------------------
# picture.tcl    Picture of a layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply straps and signal wires cover the cells, so the copy in memory
# keeps only the clock wires over the placement
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    } elseif {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

save_image -resolution $::env(RESOLUTION) $::env(PNG)
