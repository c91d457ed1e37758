# ---------------------------------------------------------------------------
# picture.tcl    Picture of a placed layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) $::env(PNG)
