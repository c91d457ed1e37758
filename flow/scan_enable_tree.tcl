# ---------------------------------------------------------------------------
# scan_enable_tree.tcl    Balanced buffer tree on scan_en
# ---------------------------------------------------------------------------

# Placement leaves scan_en as long chains of repair buffers, over 30 deep.
# They are removed, and the scan enable pins get a tree of at most eight
# loads a driver, grouped by place, with one buffer at the port.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set fanout $::env(SCAN_ENABLE_FANOUT)

# ---------------------------------------------------------------------------
# Present network
# ---------------------------------------------------------------------------

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_enable_tree: no connected scan_en port" }
set port_net [$port getNet]

# Sinks behind buffers and inverter pairs, and the repeaters to remove
set sinks {}
set repeaters {}
set waiting [list [list $port_net 0]]
while {[llength $waiting]} {
    set waiting [lassign $waiting entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
            lappend repeaters $inst
            lappend waiting [list [[$inst getFirstOutput] getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        } elseif {$inverted} {
            error "scan_enable_tree: [$inst getName] takes scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}

foreach inst $repeaters {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_enable_tree: [llength $repeaters] repeaters removed, [llength $sinks] scan enable pins"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

proc centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups of at most size entries {iterm x y}, by halving along the longer side
proc split_by_place {entries size} {
    if {[llength $entries] <= $size} { return [list $entries] }
    set xs [lmap entry $entries { lindex $entry 1 }]
    set ys [lmap entry $entries { lindex $entry 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $entries]
    set groups [expr {int(ceil([llength $entries] / double($size)))}]
    set half   [expr {(($groups + 1) / 2) * $size}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_by_place [lrange $sorted $half end] $size]
}

set nodes [lmap iterm $sinks { list $iterm {*}[centre $iterm] }]
set level 0
while {[llength $nodes] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? $::env(SCAN_ENABLE_LEAF_BUFFER) : $::env(SCAN_ENABLE_BUFFER)}]]
    set next {}
    set index 0
    foreach group [split_by_place $nodes $fanout] {
        set name   "scan_enable_${level}_$index"
        set buffer [odb::dbInst_create $block $master ${name}_buf]
        set net    [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach entry $group {
            [lindex $entry 0] connect $net
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        lappend next [list $input {*}[centre $input]]
        incr index
    }
    puts "scan_enable_tree: level $level has $index buffers of [$master getName]"
    set nodes $next
    incr level
}

# The port buffer stands at the pin and drives the top level
set master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set root   [odb::dbInst_create $block $master scan_enable_port_buf]
set net    [odb::dbNet_create $block scan_enable_port]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $net
foreach entry $nodes {
    [lindex $entry 0] connect $net
}
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
$root setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 2 * [[$root getMaster] getHeight]}]
$root setPlacementStatus PLACED
puts "scan_enable_tree: $level levels below the port buffer"

global_connect
