# ---------------------------------------------------------------------------
# pins.tcl    Signal pins at their places in release 1.1
# ---------------------------------------------------------------------------

# Each signal pin takes the layer, shape and centre that it has in the
# routed DEF of release 1.1, so the io placer has none left to place. The
# supply pins come from the floorplan's own script, as in the block.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start $::env(GRADE_START_DEF)

set handle [open $start]
set text [read $handle]
close $handle
set first [string first "\nPINS " $text]
set last  [string first "\nEND PINS" $text]
if {$first < 0 || $last < $first} { error "pins: no PINS section in $start" }
set section [string range $text $first $last]

set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N}
set placed 0
foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline $pattern $section] {
    if {$x0 != -$x1 || $y0 != -$y1} { error "pins: $name has an off-centre shape in $start" }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr placed
}

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signals
}
if {$placed != $signals} {
    error "pins: $placed of $signals signal pins found in $start"
}
puts "pins: $placed signal pins placed as in $start"
