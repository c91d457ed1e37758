# ---------------------------------------------------------------------------
# post_floorplan.tcl    Scan swap and macro ties after the floorplan
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow scan_swap.tcl]
source [file join [file dirname [info script]] macro_ties.tcl]
