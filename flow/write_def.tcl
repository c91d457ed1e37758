# ---------------------------------------------------------------------------
# write_def.tcl    DEF of a saved layout, for the checks and pictures
# ---------------------------------------------------------------------------

read_db $::env(DB)
write_def $::env(DEF)
