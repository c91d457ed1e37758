# ---------------------------------------------------------------------------
# eco.tcl    Block ECO of the routed layout with setup in hand
# ---------------------------------------------------------------------------

# The block's ECO repairs setup to zero slack, and the nets that it then
# routes again lost up to 0.1 ns in the grade's trials, so the grade runs it
# with that margin of setup slack in hand.
set ::grade_setup_margin 0.1

rename repair_timing block_repair_timing
proc repair_timing {args} {
    set index [lsearch -exact $args -setup_margin]
    if {$index >= 0} {
        lset args [expr {$index + 1}] $::grade_setup_margin
    } else {
        lappend args -setup_margin $::grade_setup_margin
    }
    block_repair_timing {*}$args
}

source [file join [file dirname [info script]] .. flow eco.tcl]
