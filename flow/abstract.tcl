# ---------------------------------------------------------------------------
# abstract.tcl    LEF abstract of the final layout
# ---------------------------------------------------------------------------

# Every layer in use is blocked over the die, so the integrating level routes
# over the block on TopMetal2 alone. Each pin keeps the minimum spacing of its
# layer free around it, and each signal pin a channel of that width to its
# edge, so that the chip reaches every pin on its own layer.
read_db $::env(DB)

set block [ord::get_db_block]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Keep-outs of the pins
# ---------------------------------------------------------------------------

# Pin box grown by the spacing, and for a signal pin stretched to the nearest
# die edge
proc keepout {box space signal} {
    global die
    set x0 [expr {max([$box xMin] - $space, [$die xMin])}]
    set y0 [expr {max([$box yMin] - $space, [$die yMin])}]
    set x1 [expr {min([$box xMax] + $space, [$die xMax])}]
    set y1 [expr {min([$box yMax] + $space, [$die yMax])}]
    if {$signal} {
        set reach [dict create \
            W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
            S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
        switch [lindex [lsort -stride 2 -index 1 -integer $reach] 0] {
            W { set x0 [$die xMin] }
            E { set x1 [$die xMax] }
            S { set y0 [$die yMin] }
            N { set y1 [$die yMax] }
        }
    }
    odb::newSetFromRect $x0 $y0 $x1 $y1
}

set keepouts {}
foreach bterm [$block getBTerms] {
    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set name  [$layer getName]
            set area  [keepout $box [$layer getSpacing] $signal]
            if {[dict exists $keepouts $name]} {
                set area [odb::orSet [dict get $keepouts $name] $area]
            }
            dict set keepouts $name $area
        }
    }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The layout tool writes the pins and their antenna figures, and blocks each
# layer in use over the whole die. Its obstructions are then replaced by the
# die less the keep-outs, layer by layer.
set whole $::env(LEF).whole
write_abstract_lef -bloat_occupied_layers $whole

set input [open $whole]
set lines [split [string trimright [read $input] \n] \n]
close $input
file delete $whole

set start [lsearch -exact $lines "  OBS"]
set end   [lsearch -exact -start $start $lines "  END"]
if {$start < 0 || $end < 0} {
    puts "abstract: no OBS section in the abstract"
    exit 1
}
set layers {}
foreach line [lrange $lines $start $end] {
    if {[regexp {^\s+LAYER (\S+) ;$} $line -> name]} { lappend layers $name }
}

proc um {value} {
    global block
    string trimright [string trimright [format %.3f [$block dbuToMicrons $value]] 0] .
}

set output [open $::env(LEF) w]
puts $output [join [lrange $lines 0 $start] \n]
foreach name $layers {
    set blocked [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[dict exists $keepouts $name]} {
        set blocked [odb::subtractSet $blocked [dict get $keepouts $name]]
    }
    set rects [odb::getRectangles $blocked]
    puts $output "    LAYER $name ;"
    foreach rect $rects {
        puts $output "     RECT  [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;"
    }
    puts "abstract: $name blocked by [llength $rects] rectangles"
}
puts $output [join [lrange $lines $end end] \n]
close $output
