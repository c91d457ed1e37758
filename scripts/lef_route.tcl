# ---------------------------------------------------------------------------
# lef_route.tcl    Routed read-back of the LEF abstract in a scratch top
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(LEF)

set db     [ord::get_db]
set tech   [$db getTech]
set macro  [$db findMaster $::env(DESIGN)]
set dbu    [$tech getDbUnitsPerMicron]
set failed 0

proc verdict {ok text} {
    global failed
    if {!$ok} { incr failed }
    puts "lef_route: [expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc um {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------------------
# Pins to reach
# ---------------------------------------------------------------------------

# Signal pins of each edge in order along it: the first three, which are
# neighbours, two at the middle and the last
proc edge_of {box} {
    global macro
    if {[$box xMin] == 0} { return W }
    if {[$box xMax] == [$macro getWidth]} { return E }
    if {[$box yMin] == 0} { return S }
    return inside
}

set edges {}
foreach mterm [$macro getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box   [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set edge  [edge_of $box]
    set along [expr {$edge in {W E} ? [$box yMin] : [$box xMin]}]
    dict lappend edges $edge [list $along [$mterm getName] $box]
}

set targets {}
foreach edge {W E S} {
    set pins   [lsort -integer -index 0 [dict get $edges $edge]]
    set last   [expr {[llength $pins] - 1}]
    set middle [expr {$last / 2}]
    foreach index [lsort -unique -integer [list 0 1 2 $middle [expr {$middle + 1}] $last]] {
        lappend targets [list $edge {*}[lrange [lindex $pins $index] 1 2]]
    }
}

# ---------------------------------------------------------------------------
# Scratch top
# ---------------------------------------------------------------------------

# The block sits 16 rows (60.48 um, 126 sites) in from the west, east and
# south edges, so that its pins fall on the top's tracks, and 4 rows from
# the north edge. Each target pin gets one buffer in the rows beside it.
set margin  60.48
set block_x [expr {double([$macro getWidth]) / $dbu}]
set block_y [expr {double([$macro getHeight]) / $dbu}]
set die_x   [expr {$margin + $block_x + $margin}]
set die_y   [expr {$margin + $block_y + 15.12}]

set netlist [open $::env(NETLIST) w]
puts $netlist "module lef_route ();"
puts $netlist "  $::env(DESIGN) block ();"
for {set number 0} {$number < [llength $targets]} {incr number} {
    puts $netlist "  sg13g2_buf_2 reach_$number ();"
}
puts $netlist "endmodule"
close $netlist
read_verilog $::env(NETLIST)
link_design lef_route

set block [ord::get_db_block]
initialize_floorplan -die_area [list 0 0 $die_x $die_y] -core_area [list 0 0 $die_x $die_y] -site CoreSite
source $::env(TRACKS)

place_inst -name block -origin [list $margin $margin] -status FIRM
set block_inst [$block findInst block]
set offset     [expr {round($margin * $dbu)}]
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# Buffers 12 to 18 um out from the block, staggered so that neighbours
# stay apart, then legalized
set buffer_pins {}
set number 0
foreach target $targets {
    lassign $target edge name box
    set x    [expr {double($offset + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
    set y    [expr {double($offset + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
    set step [expr {12.0 + 3.0 * ($number % 3)}]
    switch $edge {
        W { set location [list [expr {$margin - $step - 2.0}] [expr {$y - 1.9}]] }
        E { set location [list [expr {$margin + $block_x + $step}] [expr {$y - 1.9}]] }
        S { set location [list [expr {$x - 1.0}] [expr {$margin - $step - 4.0}]] }
    }
    place_inst -name reach_$number -location $location

    set net  [odb::dbNet_create $block net_$number]
    set inst [$block findInst reach_$number]
    [$block_inst findITerm $name] connect $net
    set iterm [$inst findITerm [expr {[[$macro findMTerm $name] getIoType] eq "INPUT" ? "X" : "A"}]]
    $iterm connect $net
    lappend buffer_pins $iterm
    incr number
}
detailed_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ---------------------------------------------------------------------------
# TopMetal2 straps on the supply pins
# ---------------------------------------------------------------------------

# A VDD strap over the lowest VDD pins and a VSS strap over the middle VSS
# pins, so that the two lie apart, with the block joined to them by TopVia2
# alone
set supply {}
foreach {name rank} {VDD first VSS middle} {
    set boxes {}
    foreach mpin [[$macro findMTerm $name] getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $boxes]
    dict set supply $name [lindex $boxes [expr {$rank eq "first" ? 0 : [llength $boxes] / 2}]]
}

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top
dict for {name box} $supply {
    set width  [expr {double([$box dy]) / $dbu}]
    set centre [expr {$margin + double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    add_pdn_stripe -grid top -layer TopMetal2 -width $width -offset $centre -pitch $die_y -number_of_straps 1 -nets $name
}
define_pdn_grid -macro -name block_taps -instances block -halo 0
add_pdn_connect -grid block_taps -layers {TopMetal1 TopMetal2}
pdngen

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5
verdict [expr {![catch {pin_access} message]}] "pin access of the buffers and the block[expr {$message ne {} ? ": $message" : {}}]"
global_route -critical_nets_percentage 0
detailed_route -output_drc $::env(DRC_REPORT)

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# Obstructions of the block in the top's coordinates, by layer
set obstructions {}
foreach box [$macro getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] \
        [list [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
              [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]
}

proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc touch {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
          [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc on_obstruction {layer rect} {
    global obstructions
    if {![dict exists $obstructions $layer]} { return 0 }
    foreach blocked [dict get $obstructions $layer] {
        if {[overlap $rect $blocked]} { return 1 }
    }
    return 0
}

# Metal of a net's wire as groups of {layer rect}: one group for a segment,
# one for all the layers of a via
proc wire_groups {net} {
    set groups {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $groups }
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend groups [list [list [[$shape getTechLayer] getName] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        set group {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            lappend group [list [$layer getName] [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                                       [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]]
        }
        lappend groups $group
    }
    return $groups
}

# Groups joined by touching metal on one layer, from the first group on
proc reached {groups first} {
    set seen [list $first]
    set queue [list $first]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        for {set other 0} {$other < [llength $groups]} {incr other} {
            if {$other in $seen} continue
            foreach a [lindex $groups $current] {
                foreach b [lindex $groups $other] {
                    if {[lindex $a 0] eq [lindex $b 0] && [touch [lindex $a 1] [lindex $b 1]]} {
                        lappend seen $other
                        lappend queue $other
                        break
                    }
                }
                if {$other in $seen} break
            }
        }
    }
    return $seen
}

# Each net must join its block pin to its buffer pin in one piece of metal,
# and no metal of it may lie on an obstruction of the block
set joined 0
set clear 0
set faults {}
set number 0
foreach target $targets {
    lassign $target edge name box
    set net    [$block findNet net_$number]
    set pin    [list [[$box getTechLayer] getName] [list [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
                                                         [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]]
    set bbox   [[lindex $buffer_pins $number] getBBox]
    set cell   [list Metal1 [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]
    set groups [list [list $pin] [list $cell] {*}[wire_groups $net]]
    set on {}
    foreach group [lrange $groups 2 end] {
        foreach item $group {
            if {[on_obstruction {*}$item]} { lappend on [lindex $item 0] }
        }
    }
    set on [lsort -unique $on]
    set side   [dict get {W west E east S south} $edge]
    if {1 in [reached $groups 0]} {
        incr joined
    } else {
        lappend faults "$name ($side, [lindex $pin 0]) is not joined to reach_$number"
    }
    if {![llength $on]} {
        incr clear
    } else {
        lappend faults "$name ($side, [lindex $pin 0]) is reached over an obstruction on [join $on {, }]"
    }
    puts "lef_route: $name on [lindex $pin 0] at the $side edge, from reach_$number, [expr {[llength $groups] - 2}] wire shapes"
    incr number
}
verdict [expr {$joined == [llength $targets]}] "nets: $joined of [llength $targets] pins on the west, east and south edges joined to their buffers"
verdict [expr {$clear == [llength $targets]}] "access: $clear of [llength $targets] pins reached clear of the block's obstructions"
foreach fault [lrange $faults 0 9] {
    puts "lef_route:   $fault"
}

# Each strap must land TopVia2 vias on its pin, none on an obstruction
dict for {name box} $supply {
    set pin [list [expr {[$box xMin] + $offset}] [expr {[$box yMin] + $offset}] \
                  [expr {[$box xMax] + $offset}] [expr {[$box yMax] + $offset}]]
    set vias 0
    set blocked 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            foreach via_box [$sbox getViaBoxes] {
                set layer [[$via_box getTechLayer] getName]
                set rect  [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                if {$layer eq "TopVia2" && [overlap $rect $pin]} { incr vias }
                if {$layer ne "TopVia2" && [on_obstruction $layer $rect]} { incr blocked }
            }
        }
    }
    verdict [expr {$vias > 0 && $blocked == 0}] \
        "taps: $vias TopVia2 cuts on the $name pin at ([um [lindex $pin 0]] [um [lindex $pin 1]]), $blocked via shapes of $name on an obstruction"
}

# Violations that the router leaves
if {[file exists $::env(DRC_REPORT)]} {
    set report [open $::env(DRC_REPORT)]
    set violations [regexp -all -line {^violation type} [read $report]]
    close $report
    verdict [expr {$violations == 0}] "routing: $violations violations in [file tail $::env(DRC_REPORT)]"
} else {
    verdict 0 "routing: the router wrote no report of its violations"
}

if {$failed} {
    puts "lef_route: FAIL, $failed of the checks above failed"
    exit 1
}
puts "lef_route: PASS"
