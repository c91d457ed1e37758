# ---------------------------------------------------------------------------
# abstract.tcl    LEF abstract of the final layout
# ---------------------------------------------------------------------------

# Every routing layer is blocked over the die, apart from the pins, so the
# integrating level routes over the block on TopMetal2 alone
read_db $::env(DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
