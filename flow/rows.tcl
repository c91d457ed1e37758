# ---------------------------------------------------------------------------
# rows.tcl    Placement rows cut around the macro halos
# ---------------------------------------------------------------------------

# The kit has no tap or end cap cells, so this step only cuts the rows. No
# row is left inside a macro's halo, which keeps standard cells out of it.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10
