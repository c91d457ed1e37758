# ---------------------------------------------------------------------------
# check_placed.tcl    Legal cells and macros, connected supplies
# ---------------------------------------------------------------------------

read_db $::env(DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set grid  [$tech getManufacturingGrid]
set die   [$block getDieArea]
set failures 0

proc fail {text} {
    upvar 1 failures failures
    puts "placed: FAIL $text"
    incr failures
}

# Standard cells
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Macros: fixed, inside the die, on the manufacturing grid, apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name leaves the die"
    }
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$coordinate % $grid} {
            fail "macro $name is off the manufacturing grid at [expr {$coordinate / double($dbu)}]"
            break
        }
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend macros $name $box
}
puts "placed: [expr {[llength $macros] / 2}] macros checked"

# Supplies: every supply pin on its net, and each net's shapes joined
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {$open > 10} { fail "[expr {$open - 10}] more supply pins are not on their nets" }

foreach net_name {VDD VSS} {
    if {[$block findNet $net_name] eq "NULL"} {
        fail "no supply net $net_name"
    } elseif {[catch {check_power_grid -net $net_name} message] || !$message} {
        fail "check_power_grid on $net_name: $message"
    }
}

if {$failures} {
    puts "placed: FAIL, $failures findings"
    exit 1
}
puts "placed: PASS, cells and macros legal, supplies connected"
