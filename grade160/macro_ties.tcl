# ---------------------------------------------------------------------------
# macro_ties.tcl    Local tie cells for the tied SRAM pins
# ---------------------------------------------------------------------------

# The block's flow keeps the synthesized tie cells, which the timing repair
# then spreads over the die as buffer trees. Sign-off times the slew on those
# constant nets, which the layout's timer does not, and an SRAM input allows
# only 0.595 ns. Each tied SRAM pin therefore gets a tie cell of its own
# group, at most eight pins by their order along the macro edge, which the
# placer puts beside them.

set db    [ord::get_db]
set block [ord::get_db_block]
set group_size 8

proc pin_position {iterm} {
    set box [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getBox]
    return [expr {[$box xMin] + [$box yMin]}]
}

set tie_cells 0
set tied_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set groups {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tie ""
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$other isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
                set tie [list [$master getName] [[$other getMTerm] getName]]
            }
        }
        if {$tie eq ""} continue
        dict lappend groups $tie [list [pin_position $iterm] $iterm]
    }

    dict for {tie pins} $groups {
        lassign $tie master_name output
        set master [$db findMaster $master_name]
        set pins [lsort -integer -index 0 $pins]
        for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
            set name "macro_tie_$tie_cells"
            set cell [odb::dbInst_create $block $master $name]
            set net  [odb::dbNet_create $block "${name}_net"]
            [$cell findITerm $output] connect $net
            foreach entry [lrange $pins $first [expr {$first + $group_size - 1}]] {
                set iterm [lindex $entry 1]
                $iterm disconnect
                $iterm connect $net
                incr tied_pins
            }
            incr tie_cells
        }
    }
}
puts "macro_ties: $tied_pins tied macro pins on $tie_cells tie cells of their own"
