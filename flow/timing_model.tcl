# ---------------------------------------------------------------------------
# timing_model.tcl    Liberty view of the final layout at one corner
# ---------------------------------------------------------------------------

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(RC_FILE)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $::env(LIB)
