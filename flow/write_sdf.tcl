# ---------------------------------------------------------------------------
# write_sdf.tcl    Routed delays of the final layout at one corner
# ---------------------------------------------------------------------------

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(RC_FILE)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# Arcs that the timer leaves out under the constraints' constants and
# resets would otherwise get no delay in the file
write_sdf -divider / -compute_unused_arcs $::env(SDF)
