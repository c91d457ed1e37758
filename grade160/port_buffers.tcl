# ---------------------------------------------------------------------------
# port_buffers.tcl    Port buffers beside their pins
# ---------------------------------------------------------------------------

# The pins stand where release 1.1 has them, but the placer pulls each port
# buffer toward its logic, which left hit_data[10] 2.0 mm of wire before its
# buffer and 0.31 pF at the port in the slow Liberty view. After global
# placement each data port's buffer therefore moves to the core edge at its
# pin, and detailed placement legalizes it there. The clock ports feed
# their muxes, which the flow places itself.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set clocks {clk_core clk_ring test_clk}

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clocks} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] != 1 || ![string match sg13g2_buf_* [[[lindex $cells 0] getMaster] getName]]} continue
    set buffer [lindex $cells 0]

    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {max([$core xMin], min($pin_x - $width / 2, [$core xMax] - $width))}]
    set y [expr {max([$core yMin], min($pin_y - $height / 2, [$core yMax] - $height))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
puts "port_buffers: $moved port buffers moved beside their pins"
