# ---------------------------------------------------------------------------
# macro_in_halo.tcl    Placed layout with two floorplan faults
# ---------------------------------------------------------------------------

# Engine 0's bank_b moves west until it stands 20 um from bank_a, inside the
# 40 um halo of bank_a and onto the cells of the multiplier column, and the
# first t0 table turns its pins away from the pipeline. The floorplan check
# must fail on the two banks under two halos, on the cells in the halo and
# on the table's pins.

read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {gen_engine\\?\[0\\?\]\W+u_bank\W+u_bank_([ab])\M} $name -> side]} { lappend macro(bank_$side) $inst }
    if {[regexp {u_t0_ml0\M} $name]} { lappend macro(table) $inst }
}
foreach key {bank_a bank_b table} {
    if {![info exists macro($key)] || [llength $macro($key)] != 1} {
        error "macro_in_halo: expected one macro as $key"
    }
}

# Bank B moves west
set gap 20
lassign [$macro(bank_b) getLocation] x y
$macro(bank_b) setPlacementStatus PLACED
$macro(bank_b) setLocation [expr {[[$macro(bank_a) getBBox] xMax] + $gap * $dbu}] $y
$macro(bank_b) setPlacementStatus FIRM

# Table turned
lassign [$macro(table) getLocation] x y
$macro(table) setPlacementStatus PLACED
$macro(table) setOrient R0
$macro(table) setLocation $x $y
$macro(table) setPlacementStatus FIRM

write_def $::env(DEF)
