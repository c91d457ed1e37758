# ---------------------------------------------------------------------------
# route_setup.tcl    Global routing setup of the compact derivative
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow route_setup.tcl]
source [file join [file dirname [info script]] antenna_margin.tcl]
