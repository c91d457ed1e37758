# ---------------------------------------------------------------------------
# spare_route.tcl    Spare gates bound and wired on the routed base
# ---------------------------------------------------------------------------

# Each gate of the patch takes the nearest free spare of its type. No cell
# is added, removed, resized or moved: the spares' pins leave their tie
# nets, the moved loads change nets, and only the nets whose pins changed
# lose their wires and are routed again.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
file mkdir $::env(REPORTS)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "spare_route: no net $name" }
    return $net
}

# A spare is free while every signal input sits on a tie net of its
# cluster and its output drives nothing
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} { return 0 }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

set gates {}
set moves {}
set channel [open $::env(PATCH)]
while {[gets $channel line] >= 0} {
    switch [lindex $line 0] {
        cut  { puts "spare_route: cut of engine [lindex $line 1] at [lindex $line 2] ([lindex $line 3])" }
        gate { lappend gates [lrange $line 1 end] }
        move { lappend moves [lrange $line 1 end] }
        ""   {}
        default { error "spare_route: unknown patch line '$line'" }
    }
}
close $channel

# Free spares by type
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_([a-z]+\d*)$} [$inst getName] - type] && [is_free $inst]} {
        dict lappend spares $type $inst
    }
}

# A spare whose open output lies under another net's Metal2 wiring or Via1
# cuts is left out, since the router reaches that pin only by moving the
# other net. The ties' own nets are routed again anyway.
set bin [expr {20 * [$block getDbUnitsPerMicron]}]
set outputs {}
dict for {type list} $spares {
    foreach inst $list {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
                for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
                    dict lappend outputs $x,$y [list $inst $area]
                }
            }
        }
    }
}
set covered {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [string match spare_*_low* [$net getName]]} continue
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
        } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
            continue
        }
        set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
        for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
            for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
                if {![dict exists $outputs $x,$y]} continue
                foreach pin [dict get $outputs $x,$y] {
                    lassign [lindex $pin 1] px0 py0 px1 py1
                    if {$x1 > $px0 && $x0 < $px1 && $y1 > $py0 && $y0 < $py1} { dict set covered [lindex $pin 0] 1 }
                }
            }
        }
    }
}
dict for {type list} $spares {
    set open [lmap inst $list { expr {[dict exists $covered $inst] ? [continue] : $inst} }]
    dict set spares $type $open
    puts "spare_route: [llength $open] free spares of type $type, [expr {[llength $list] - [llength $open]}] more with their output under other wiring"
}

# Where each new net's pins lie: the drivers of its inputs and the loads
# that move onto it
set points {}
foreach move $moves {
    lassign $move load pin old new
    dict lappend points $new [centre [$block findInst $load]]
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Binding
# ---------------------------------------------------------------------------

set touched {}
set bound {}
foreach gate $gates {
    set name [lindex $gate 0]
    set type [lindex $gate 1]
    set output ""
    set here {}
    foreach {pin net} [lrange $gate 2 end] {
        if {$net eq "tie"} continue
        set existing [$block findNet $net]
        if {$existing ne "NULL" && [$existing getITerms] ne ""} {
            foreach iterm [$existing getITerms] {
                if {[$iterm isOutputSignal]} { lappend here [centre [$iterm getInst]] }
            }
        }
    }
    foreach {pin net} [lrange $gate 2 end] {
        if {[dict exists $points $net]} { lappend here {*}[dict get $points $net] }
    }
    if {$here eq ""} { error "spare_route: gate $name touches no placed cell" }
    set x [expr {[tcl::mathop::+ {*}[lmap point $here { lindex $point 0 }]] / [llength $here]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $here { lindex $point 1 }]] / [llength $here]}]

    # Nearest free spare of the type
    if {![dict exists $spares $type] || [dict get $spares $type] eq ""} { error "spare_route: no free spare of type $type" }
    set best ""
    foreach inst [dict get $spares $type] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set spares $type [lsearch -all -inline -not -exact [dict get $spares $type] $best]
    $best setDoNotTouch 0

    # Pins leave their tie nets; a pin of the patch at tie stays there
    foreach {pin net} [lrange $gate 2 end] {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} { error "spare_route: [$best getName] has no pin $pin" }
        if {$net eq "tie"} continue
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        set target [$block findNet $net]
        if {$target eq "NULL"} { set target [odb::dbNet_create $block $net] }
        $iterm connect $target
        dict set touched $net $target
    }
    lassign [$best getLocation] lx ly
    set micron [$block getDbUnitsPerMicron]
    puts [format "spare_route: %-12s %-6s on %-18s at (%.2f, %.2f) um, %.1f um from its pins" $name $type \
        [$best getName] [expr {double($lx) / $micron}] [expr {double($ly) / $micron}] [expr {double($best_distance) / $micron}]]
    lappend bound [list $name $type [$best getName] $lx $ly]
}

# Loads onto the new nets
foreach move $moves {
    lassign $move load pin old new
    set iterm [[$block findInst $load] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old} { error "spare_route: $load/$pin is not on $old" }
    $iterm disconnect
    $iterm connect [find_net $new]
    dict set touched $old [find_net $old]
    puts "spare_route: $load/$pin moved from $old to $new"
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Every net whose pins changed loses its wires, and the incremental global
# route gives it new guides
set channel [open [file join $::env(REPORTS) touched_nets.txt] w]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $channel $name
}
close $channel
puts "spare_route: [llength $bound] spares bound, [llength $moves] loads moved, [dict size $touched] nets routed again"

# With HELD_DEF the changed nets are routed in a scratch session around the
# held wiring, from this DEF
if {[info exists ::env(HELD_DEF)]} {
    write_def $::env(HELD_DEF)
    exit
}

global_route -end_incremental

set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
    -output_drc [file join $::env(REPORTS) spare_route_drc.rpt] -verbose 1
check_antennas -report_file [file join $::env(REPORTS) spare_route_antennas.rpt]
check_placement

write_db $::env(OUTPUT)
write_sdc [file rootname $::env(OUTPUT)].sdc
