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

set obstructions [$master getObstructions]
set pin_boxes {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend pin_boxes {*}[$mpin getGeometry] }
}
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer $covered_layers {
    set open [odb::subtractSet $die_set [odb::orSet [layer_set $obstructions $layer] [layer_set $pin_boxes $layer]]]
    set regions [llength [odb::getPolygons $open]]
    verdict [expr {$regions == 0}] "obstruction $layer: $regions regions of the die open apart from the pins"
}
foreach layer $free_layers {
    set blocked [llength [lsearch -all -index 0 [lmap box $obstructions { list [[$box getTechLayer] getName] }] $layer]]
    set pins    [llength [lsearch -all -index 0 [lmap box $pin_boxes { list [[$box getTechLayer] getName] }] $layer]]
    verdict [expr {$blocked == 0 && $pins == 0}] "free $layer: $blocked obstructions, $pins pin shapes"
}

if {$failed} {
    puts "check_lef: FAIL, $failed of the checks above failed"
    exit 1
}
puts "check_lef: PASS"
