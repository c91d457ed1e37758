# ---------------------------------------------------------------------------
# pins.tcl    Signal pins where the 1.4 base has them
# ---------------------------------------------------------------------------

# Each signal pin takes its layer, shape and place from the base's final
# DEF, so that the chip's wiring to the block stays as it is. The supply
# pins come from the floorplan.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start $::env(LOWPOWER_START_DEF)

set handle [open $start]
set text [read $handle]
close $handle
if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> start_dbu] || $start_dbu != $dbu} {
    error "pins: $start is not in $dbu units per micron"
}
set first [string first "\nPINS " $text]
set last  [string first "\nEND PINS" $text]
if {$first < 0 || $last < $first} { error "pins: no PINS section in $start" }
set section [string range $text $first $last]

set pattern {\n\s*- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N}
set placed 0
foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline $pattern $section] {
    if {$x0 != -$x1 || $y0 != -$y1} { error "pins: $name has an off-centre shape in $start" }
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of $start is no port of the design" }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    incr placed
}

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signals }
}
if {$placed != $signals} { error "pins: $placed of $signals signal pins found in $start" }
puts "pins: $placed signal pins placed as in $start"
