# ---------------------------------------------------------------------------
# picture.tcl    Picture of a layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply straps and signal wires cover the cells, so only the clock wires
# are drawn over the placement
foreach group {Power Ground Signal Reset Tie Scan Analog} {
    gui::set_display_controls "Nets/$group" visible false
}
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Physical/*" visible false

save_image -resolution $::env(RESOLUTION) $::env(PNG)
