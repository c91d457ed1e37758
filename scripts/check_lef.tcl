# ---------------------------------------------------------------------------
# check_lef.tcl    LEF abstract against the routed layout
# ---------------------------------------------------------------------------

set covered_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set free_layers    {TopMetal2}
set supply_layer   TopMetal1
set supply_pins    10

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(LEF)
read_def $::env(DEF)

set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set failed 0

proc verdict {ok text} {
    global failed
    if {!$ok} { incr failed }
    puts "check_lef: [expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# Side of a shape: the die edge that it touches, or inside
proc side {box} {
    global die
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides W }
    if {[$box xMax] >= [$die xMax]} { lappend sides E }
    if {[$box yMin] <= [$die yMin]} { lappend sides S }
    if {[$box yMax] >= [$die yMax]} { lappend sides N }
    expr {[llength $sides] ? [join $sides ""] : "inside"}
}

proc shape {box} {
    list [[$box getTechLayer] getName] [side $box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "check_lef: FAIL the LEF holds no macro $design"
    exit 1
}
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "size [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"

# ---------------------------------------------------------------------------
# Pins: layers, sides and shapes
# ---------------------------------------------------------------------------

# The die's origin is the macro's, so the shapes of both compare as they are
set routed {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend shapes [shape $box] }
    }
    dict set routed [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set abstract {}
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes [shape $box] }
    }
    dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}

set differences {}
foreach name [lsort [dict keys $routed]] {
    if {![dict exists $abstract $name]} {
        lappend differences "$name is missing"
        continue
    }
    lassign [dict get $routed $name] direction use shapes
    lassign [dict get $abstract $name] lef_direction lef_use lef_shapes
    if {$direction ne $lef_direction || $use ne $lef_use} {
        lappend differences "$name is $lef_direction $lef_use, routed $direction $use"
    }
    if {$shapes ne $lef_shapes} {
        set routed_text [lmap item $shapes { format "%s %s (%s %s)" {*}[lrange $item 0 1] [um [lindex $item 2]] [um [lindex $item 3]] }]
        set lef_text    [lmap item $lef_shapes { format "%s %s (%s %s)" {*}[lrange $item 0 1] [um [lindex $item 2]] [um [lindex $item 3]] }]
        lappend differences "$name at [join $lef_text {, }], routed [join $routed_text {, }]"
    }
}
foreach name [lsort [dict keys $abstract]] {
    if {![dict exists $routed $name]} { lappend differences "$name is not in the DEF" }
}
set sides {}
dict for {name pin} $routed {
    foreach item [lindex $pin 2] { dict incr sides "[lindex $item 0] [lindex $item 1]" }
}
verdict [expr {![llength $differences]}] \
    "pins: [expr {[dict size $routed] - [llength $differences]}] of [dict size $routed] with the DEF's direction, use, layers, sides and shapes"
foreach difference [lrange $differences 0 9] {
    puts "check_lef:   $difference"
}
puts "check_lef: pin shapes by layer and side: [join [lmap {key count} [lsort -stride 2 $sides] { format "%s %d" $key $count }] {, }]"

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

set supply_shapes {}
set supply_names  {}
dict for {name pin} $abstract {
    lassign $pin direction use shapes
    if {$use ni {POWER GROUND}} continue
    lappend supply_names $name
    lappend supply_shapes {*}$shapes
}
set on_layer [llength [lsearch -all -index 0 $supply_shapes $supply_layer]]
verdict [expr {$on_layer == $supply_pins && [llength $supply_shapes] == $supply_pins}] \
    "supply: [llength $supply_shapes] shapes of [join [lsort $supply_names] { and }], $on_layer on $supply_layer (needed $supply_pins, all on $supply_layer)"

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

proc layer_set {boxes layer} {
    set shapes [odb::newSetFromRect 0 0 0 0]
    foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $layer} continue
        set shapes [odb::orSet $shapes [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    return $shapes
}

proc rect_set {rect} {
    odb::newSetFromRect {*}$rect
}

proc overlaps {first second} {
    expr {[llength [odb::getPolygons [odb::andSet $first $second]]] > 0}
}

# Nearest die edge of a pin, and the strip from it across the pin, as wide
# as the pin and its spacing on both sides
proc channel {box space} {
    global die
    set reach [dict create \
        W [expr {[$box xMin] - [$die xMin]}] E [expr {[$die xMax] - [$box xMax]}] \
        S [expr {[$box yMin] - [$die yMin]}] N [expr {[$die yMax] - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
    set x0 [expr {max([$box xMin] - $space, [$die xMin])}]
    set y0 [expr {max([$box yMin] - $space, [$die yMin])}]
    set x1 [expr {min([$box xMax] + $space, [$die xMax])}]
    set y1 [expr {min([$box yMax] + $space, [$die yMax])}]
    switch $edge {
        W { list $edge [$die xMin] $y0 [$box xMax] $y1 }
        E { list $edge [$box xMin] $y0 [$die xMax] $y1 }
        S { list $edge $x0 [$die yMin] $x1 [$box yMax] }
        N { list $edge $x0 [$box yMin] $x1 [$die yMax] }
    }
}

# Pin box grown by the spacing of its layer
proc ring {box space} {
    global die
    list [expr {max([$box xMin] - $space, [$die xMin])}] [expr {max([$box yMin] - $space, [$die yMin])}] \
         [expr {min([$box xMax] + $space, [$die xMax])}] [expr {min([$box yMax] + $space, [$die yMax])}]
}

set obstructions [$master getObstructions]
set pin_boxes {}
set pins {}
foreach mterm [$master getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_boxes $box
            lappend pins [list [$mterm getName] $signal $box]
        }
    }
}

# Each pin's spacing ring and, for a signal pin, its channel to the edge;
# the layer's minimum spacing is that of the technology LEF
set keepouts {}
set clear 0
set reached 0
set signals 0
set blocked_pins {}
set cut_off {}
foreach pin $pins {
    lassign $pin name signal box
    set layer [$box getTechLayer]
    set space [$layer getSpacing]
    set obstruction [layer_set $obstructions [$layer getName]]
    set area [rect_set [ring $box $space]]
    if {![overlaps $obstruction $area]} {
        incr clear
    } else {
        lappend blocked_pins "$name on [$layer getName] within [um $space] um of an obstruction"
    }
    if {$signal} {
        incr signals
        set strip [channel $box $space]
        set path [rect_set [lrange $strip 1 end]]
        if {![overlaps $obstruction $path]} {
            incr reached
        } else {
            lappend cut_off "$name on [$layer getName] blocked towards the [lindex $strip 0] edge"
        }
        set area [odb::orSet $area $path]
    }
    if {[dict exists $keepouts [$layer getName]]} {
        set area [odb::orSet [dict get $keepouts [$layer getName]] $area]
    }
    dict set keepouts [$layer getName] $area
}

set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer $covered_layers {
    set open [odb::subtractSet $die_set [odb::orSet [layer_set $obstructions $layer] [layer_set $pin_boxes $layer]]]
    if {[dict exists $keepouts $layer]} {
        set open [odb::subtractSet $open [dict get $keepouts $layer]]
    }
    set regions [llength [odb::getPolygons $open]]
    set text "obstruction $layer: $regions regions of the die open outside the pins' spacing rings and channels"
    if {$regions} {
        set rect [lindex [odb::getRectangles $open] 0]
        append text ", the first at ([um [$rect xMin]] [um [$rect yMin]]) to ([um [$rect xMax]] [um [$rect yMax]])"
    }
    verdict [expr {$regions == 0}] $text
}
foreach layer $free_layers {
    set blocked [llength [lsearch -all -index 0 [lmap box $obstructions { list [[$box getTechLayer] getName] }] $layer]]
    set on_layer [llength [lsearch -all -index 0 [lmap box $pin_boxes { list [[$box getTechLayer] getName] }] $layer]]
    verdict [expr {$blocked == 0 && $on_layer == 0}] "free $layer: $blocked obstructions, $on_layer pin shapes"
}

verdict [expr {$clear == [llength $pins]}] \
    "clearance: $clear of [llength $pins] pin shapes with no obstruction within their layer's spacing"
foreach item [lrange $blocked_pins 0 9] {
    puts "check_lef:   $item"
}
verdict [expr {$reached == $signals}] \
    "access: $reached of $signals signal pins reach their die edge free of obstructions"
foreach item [lrange $cut_off 0 9] {
    puts "check_lef:   $item"
}

if {$failed} {
    puts "check_lef: FAIL, $failed of the checks above failed"
    exit 1
}
puts "check_lef: PASS"
