# ---------------------------------------------------------------------------
# pins.tcl    Signal pins of the compact derivative in the order of 1.1
# ---------------------------------------------------------------------------

# The chip places the derivative as a new macro with the pins on the same
# edges and in the same order as release 1.1. Each signal pin keeps its edge,
# layer and shape in the routed DEF of 1.1.
#
# The west edge's pins keep the spacing of 1.1, and their run is centred on
# the pipeline band between the tables at mid-height, where the port
# buffers and the converter's first stages have rows (in 1.1 they face the
# gap between rt_ml1 and geom_ml1). On the other edges each pin moves by the
# ratio of the new die's side to that of 1.1, so that each group keeps its
# share of the side and stays in its span, and snaps to the routing tracks.
# Where snapping would bring two pins closer than the smallest spacing that
# 1.1 has on that edge, the later pin moves on by that spacing. A run that
# was moved on past the place of its last pin moves back until that pin
# stands at its place, so that the run ends where its group ends in 1.1
# (the south edge's scan pins end at half the side). The order is kept
# exactly. The supply pins come from the floorplan.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set start $::env(COMPACT_START_DEF)

set handle [open $start]
set text [read $handle]
close $handle
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> old_x0 old_y0 old_x1 old_y1]} {
    error "pins: no DIEAREA in $start"
}
if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> old_dbu] || $old_dbu != $dbu} {
    error "pins: $start is not in $dbu units per micron"
}
set first [string first "\nPINS " $text]
set last  [string first "\nEND PINS" $text]
if {$first < 0 || $last < $first} { error "pins: no PINS section in $start" }
set section [string range $text $first $last]

# Track pitch along each edge: Metal3 runs east-west on the west and east
# edges, Metal2 north-south on the south edge (flow/tracks.tcl)
set pitch(west)  [expr {round(0.42 * $dbu)}]
set pitch(east)  [expr {round(0.42 * $dbu)}]
set pitch(south) [expr {round(0.48 * $dbu)}]
set pitch(north) [expr {round(0.48 * $dbu)}]

set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N}
set found 0
foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline $pattern $section] {
    if {$x0 != -$x1 || $y0 != -$y1} { error "pins: $name has an off-centre shape in $start" }
    if {$x + $x0 <= $old_x0} {
        set edge west
    } elseif {$x + $x1 >= $old_x1} {
        set edge east
    } elseif {$y + $y0 <= $old_y0} {
        set edge south
    } elseif {$y + $y1 >= $old_y1} {
        set edge north
    } else {
        error "pins: $name lies on no edge of $start"
    }
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend pins($edge) [list $along $name $layer $x $y [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr found
}

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
}
if {$found != $signals} { error "pins: $found of $signals signal pins found in $start" }

set placed 0
foreach edge {west east south north} {
    if {![info exists pins($edge)]} continue
    set list [lsort -integer -index 0 $pins($edge)]
    if {$edge in {west east}} {
        set ratio [expr {double([$die dy]) / ($old_y1 - $old_y0)}]
        set low [$die yMin]; set high [$die yMax]
    } else {
        set ratio [expr {double([$die dx]) / ($old_x1 - $old_x0)}]
        set low [$die xMin]; set high [$die xMax]
    }

    # The smallest spacing of the edge in 1.1
    set spacing ""
    foreach a [lrange $list 0 end-1] b [lrange $list 1 end] {
        set gap [expr {[lindex $b 0] - [lindex $a 0]}]
        if {$spacing eq "" || $gap < $spacing} { set spacing $gap }
    }
    if {$spacing eq ""} { set spacing $pitch($edge) }

    # West: the run's centre moves to the middle of the die, on a track
    set shift ""
    if {$edge eq "west"} {
        set old_centre [expr {([lindex $list 0 0] + [lindex $list end 0]) / 2.0}]
        set new_centre [expr {round(([$die yMin] + [$die yMax]) / 2.0 / $pitch($edge)) * $pitch($edge)}]
        set shift [expr {$new_centre - round($old_centre / $pitch($edge)) * $pitch($edge)}]
    }

    set previous ""
    set pushed 0
    set places {}
    foreach entry $list {
        lassign $entry along
        if {$shift ne ""} {
            set new [expr {$along + $shift}]
        } else {
            set new [expr {round($along * $ratio / double($pitch($edge))) * $pitch($edge)}]
        }
        set scaled $new
        if {$previous ne "" && $new < $previous + $spacing} {
            set new [expr {$previous + $spacing}]
            incr pushed
        }
        set previous $new
        lappend places [list $new $scaled]
    }

    # Back from the end of the edge, no pin past its own place once a run
    # has been moved on
    set next ""
    for {set index [expr {[llength $places] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $places $index] new scaled
        if {$next eq "" && $shift eq ""} {
            set new [expr {min($new, $scaled)}]
        } elseif {$next ne ""} {
            set new [expr {min($new, $next - $spacing)}]
        }
        lset places $index 0 $new
        set next $new
    }

    foreach entry $list place $places {
        lassign $entry along name layer x y width height
        set new [lindex $place 0]
        if {$new < $low || $new > $high} { error "pins: $name would leave the $edge edge" }
        switch $edge {
            west  { set px [expr {[$die xMin] + $width / 2}]; set py $new }
            east  { set px [expr {[$die xMax] - $width / 2}]; set py $new }
            south { set px $new; set py [expr {[$die yMin] + $height / 2}] }
            north { set px $new; set py [expr {[$die yMax] - $height / 2}] }
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
            -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
        incr placed
    }
    if {$shift ne ""} {
        puts [format "pins: %-5s %3d pins in the order and spacing of 1.1, moved %.2f um to centre on the die's middle" \
            $edge [llength $list] [expr {double($shift) / $dbu}]]
    } else {
        puts [format "pins: %-5s %3d pins in the order of 1.1, along the edge times %.4f, spacing at least %.2f um, %d moved on to keep it" \
            $edge [llength $list] $ratio [expr {double($spacing) / $dbu}] $pushed]
    }
}
puts "pins: $placed signal pins placed from $start"
