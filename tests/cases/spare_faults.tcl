# ---------------------------------------------------------------------------
# spare_faults.tcl    Placed layout with two spare cell faults
# ---------------------------------------------------------------------------

# The first cluster's second tie cell hands its inputs to the first, which
# then drives more than eight, and the cluster's NAND2 is left free to move.
# The floorplan check must fail on both and on nothing else.

read_db $::env(DB)

set block [ord::get_db_block]
set first  [$block findNet spare_00_low0]
set second [$block findNet spare_00_low1]
set nand   [$block findInst spare_00_nand2]
if {$first eq "NULL" || $second eq "NULL" || $nand eq "NULL"} {
    error "spare_faults: the first spare cluster is missing"
}

foreach iterm [$second getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $first
}
$nand setPlacementStatus PLACED

write_def $::env(DEF)
