# ---------------------------------------------------------------------------
# cts_prepare.tcl    Scan enable tree and clock trunk ahead of the tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]
