# ---------------------------------------------------------------------------
# cts_repair.tcl    Earlier SRAM clocks, then the block's repair
# ---------------------------------------------------------------------------

# An SRAM's read data comes 5.15 to 5.46 ns after its clock at the slow
# corner, which leaves a read register little of 6.25 ns, while its inputs
# have time to spare. Where a leaf buffer drives the clock pins of one SRAM
# alone, those pins take the buffer's input net instead, one level up the
# tree, and the buffer is removed. An earlier SRAM clock also adds to the hold
# margin of its inputs.

set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set moved 0
foreach inst $macros {
    foreach pin {A_CLK A_BIST_CLK} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        set leaf ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf [$iterm getInst]
            } elseif {[$iterm getInst] eq $inst} {
                lappend sinks $iterm
            } else {
                set leaf ""
                break
            }
        }
        if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
        set input [$leaf findITerm A]
        set parent [$input getNet]
        if {$parent eq "NULL"} continue

        # The cells' fanout limit of 8 holds on the parent net too
        set loads [expr {[llength [$parent getITerms]] - 1 - 1 + [llength $sinks]}]
        if {$loads > 8} {
            puts "cts_repair: [$inst getName] $pin kept, its parent net would drive $loads pins"
            continue
        }
        foreach iterm $sinks { $iterm disconnect }
        $input disconnect
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        foreach iterm $sinks {
            $iterm connect $parent
            incr moved
        }
    }
}
puts "cts_repair: $moved SRAM clock pins moved a level up the tree"

source [file join [file dirname [info script]] .. flow cts_repair.tcl]
