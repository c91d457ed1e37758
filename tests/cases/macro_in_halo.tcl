# ---------------------------------------------------------------------------
# macro_in_halo.tcl    Placed layout with two floorplan faults
# ---------------------------------------------------------------------------

# Engine 0's bank_b moves 180 um west, into the halo of bank_a and onto the
# cells of the multiplier column, and the first t0 table turns its pins
# away from the pipeline. The floorplan check must fail on both.

read_db $::env(DB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {gen_engine\\?\[0\\?\]\W+u_bank\W+u_bank_b\M} $name]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x - 180 * [$block getDbUnitsPerMicron]}] $y
        $inst setPlacementStatus FIRM
    }
    if {[regexp {u_t0_ml0\M} $name]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}

write_def $::env(DEF)
