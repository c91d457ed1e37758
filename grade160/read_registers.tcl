# ---------------------------------------------------------------------------
# read_registers.tcl    SRAM read registers at their output pins
# ---------------------------------------------------------------------------

# An SRAM read leaves about 0.2 ns after the read register's setup at the
# slow corner, which one repeater takes. After global placement each
# register that an SRAM output drives alone therefore moves to the first
# rows beyond the halo, opposite its output pin, and detailed placement
# legalizes it there.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(GRADE_MACRO_HALO) * $dbu)}]
set core  [$block getCoreArea]

set moved 0
set skipped 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set sinks [lmap other [$net getITerms] { if {$other eq $iterm} continue; set other }]
        set register [[lindex $sinks 0] getInst]
        if {[llength $sinks] != 1 || ![string match sg13g2_*df* [[$register getMaster] getName]]} {
            incr skipped
            continue
        }

        # The pin's edge is the macro edge nearest to its centre
        lassign [$iterm getAvgXY] found pin_x pin_y
        set gaps [list [expr {$pin_x - [$box xMin]}] west [expr {[$box xMax] - $pin_x}] east \
                       [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
        set width  [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        switch $edge {
            west  { set x [expr {[$box xMin] - $halo - $width}]; set y [expr {$pin_y - $height / 2}] }
            east  { set x [expr {[$box xMax] + $halo}];          set y [expr {$pin_y - $height / 2}] }
            south { set x [expr {$pin_x - $width / 2}];           set y [expr {[$box yMin] - $halo - $height}] }
            north { set x [expr {$pin_x - $width / 2}];           set y [expr {[$box yMax] + $halo}] }
        }
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        $register setLocation $x $y
        $register setPlacementStatus PLACED
        incr moved
    }
}
puts "read_registers: $moved read registers moved to their SRAM output pins, $skipped outputs with other loads kept"
