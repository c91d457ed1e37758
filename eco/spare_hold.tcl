# ---------------------------------------------------------------------------
# spare_hold.tcl    Changed nets routed around the held wiring
# ---------------------------------------------------------------------------

# The router also moves neighbours and clock trunks of the nets that it
# routes, and wires of type FIXED do not stop it. In this scratch session
# every other routed net is made special, with its shapes as special wires,
# so that the router sees them as fixed metal and routes the changed nets
# alone. Only the changed nets' wiring is taken from it. The session starts
# from the DEF, since special nets made on the layout tool's database stop
# it.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set changed {}
set channel [open $::env(CHANGED)]
while {[gets $channel name] >= 0} {
    if {$name ne ""} { dict set changed $name 1 }
}
close $channel

# ---------------------------------------------------------------------------
# Held wiring
# ---------------------------------------------------------------------------

# A spare's output was open in the base, so the wires of other nets may
# cover it. The binding takes spares whose output no Metal2 wire or Via1 cut
# covers; nets with such shapes within a margin of a bound spare's output
# are still routed again with the changed nets, or the router finds no
# access to that pin.
set margin [expr {round($::env(PIN_MARGIN) * [$block getDbUnitsPerMicron])}]
set windows {}
dict for {name -} $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match spare_*_low* $name]} continue
    foreach iterm [$net getITerms] {
        if {![string match spare_* [[$iterm getInst] getName]] || ![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set lowest [lmap index {0 1 2 3} { tcl::mathfunc::min {*}[lmap window $windows { lindex $window $index }] }]
set highest [lmap index {0 1 2 3} { tcl::mathfunc::max {*}[lmap window $windows { lindex $window $index }] }]
set near_layers {Metal2}

proc near_pins {shape} {
    global windows lowest highest near_layers
    set layer [expr {[$shape isVia] ? "Via1" : [[$shape getTechLayer] getName]}]
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} { return 0 }
    } elseif {$layer ni $near_layers} {
        return 0
    }
    set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
    if {$x1 < [lindex $lowest 0] || $x0 > [lindex $highest 2] || $y1 < [lindex $lowest 1] || $y0 > [lindex $highest 3]} {
        return 0
    }
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 >= $wx0 && $x0 <= $wx1 && $y1 >= $wy0 && $y0 <= $wy1} { return 1 }
    }
    return 0
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set released {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[near_pins $shape]} {
            lappend released [$net getName]
            odb::dbWire_destroy [$net getWire]
            dict set changed [$net getName] 1
            break
        }
    }
}
puts "spare_hold: [llength $released] nets near the bound spares' pins routed again: [join $released {, }]"
set channel [open $::env(RELEASED) w]
puts $channel [join $released "\n"]
close $channel

set held 0
set shapes 0
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net FIXED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "spare_hold: $held nets held as special wiring in $shapes shapes, [dict size $changed] nets to route"

# ---------------------------------------------------------------------------
# Changed nets
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 -output_drc $::env(DRC_REPORT) -verbose 1

set open 0
dict for {name -} $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr open
        puts "spare_hold: $name has no wire"
    }
}
if {$open} { error "spare_hold: $open changed nets left without wire" }

# The held nets leave the DEF without wiring, since only the changed nets
# are taken from it and some special shapes can't be written as DEF paths
foreach net $held_nets {
    odb::dbNet_destroySWires $net
    $net clearSpecial
}
write_def $::env(OUTPUT)
