# ---------------------------------------------------------------------------
# supply_taps.tcl    TopMetal1 supply pins at the chip's five taps
# ---------------------------------------------------------------------------

# The chip feeds each rail from TopMetal2 at five taps, one near each corner
# and one at the centre. Each tap becomes a pin of the block on the nearest
# TopMetal1 strap of its net, and these ten pins are the only supply sources.

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set layer  [$tech findLayer TopMetal1]
set core   [$block getCoreArea]

# Pin edges must lie on the manufacturing grid, or DRC flags them off-grid
set grid [$tech getManufacturingGrid]
if {$grid <= 0} { error "supply_taps: the technology has no manufacturing grid" }

set inset      [expr {round(0.1 * min([$core dx], [$core dy]))}]
set pin_length [expr {round(10.0 * $dbu)}]
set taps [list \
    [list [expr {[$core xMin] + $inset}] [expr {[$core yMin] + $inset}]] \
    [list [expr {[$core xMax] - $inset}] [expr {[$core yMin] + $inset}]] \
    [list [expr {[$core xMin] + $inset}] [expr {[$core yMax] - $inset}]] \
    [list [expr {[$core xMax] - $inset}] [expr {[$core yMax] - $inset}]] \
    [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Core straps on TopMetal1, the full-height ones only
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {[$box getDY] < [$core dy] / 2} continue
            lappend straps $box
        }
    }
    if {![llength $straps]} { error "supply_taps: $net_name has no TopMetal1 strap" }

    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial

    foreach tap $taps {
        lassign $tap x y
        set best ""
        foreach box $straps {
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $box
                set best_distance $distance
            }
        }
        set y0 [expr {max([$best yMin], min($y - $pin_length / 2, [$best yMax] - $pin_length))}]
        set y0 [expr {$y0 - $y0 % $grid}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$best xMin] $y0 [$best xMax] [expr {$y0 + $pin_length}]
        $bpin setPlacementStatus FIRM
        puts [format "supply_taps: %s pin at (%.2f %.2f)" $net_name \
            [expr {([$best xMin] + [$best xMax]) / 2.0 / $dbu}] [expr {($y0 + $pin_length / 2) / double($dbu)}]]
    }
}
