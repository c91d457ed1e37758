# ---------------------------------------------------------------------------
# bank_out_of_region.tcl    Placed layout with one bank out of its region
# ---------------------------------------------------------------------------

# Engine 1's bank_b moves 100 um north, which keeps it in the core and two
# halos from every other macro. The floorplan check must fail on the
# bank's region.

read_db $::env(DB)

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {gen_engine\\?\[1\\?\]\W+u_bank\W+u_bank_b\M} [$inst getName]]} continue
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + 100 * [$block getDbUnitsPerMicron]}]
    $inst setPlacementStatus FIRM
    incr moved
}
if {$moved != 1} { error "bank_out_of_region: $moved macros match engine 1's bank_b, expected 1" }

write_def $::env(DEF)
