# ---------------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets of the layout
# ---------------------------------------------------------------------------

# STAGE=floorplan takes the floorplan's DEF, STAGE=placed the placed one.
# FLOORPLAN_TARGETS names the file of targets, such as
# scripts/floorplan_block.tcl. A file, target or setting that is missing
# fails the check.

set failures 0
proc check {ok text} {
    upvar #0 failures failures
    if {$ok} {
        puts "floorplan: pass  $text"
    } else {
        puts "floorplan: FAIL  $text"
        incr failures
    }
}

proc finish {} {
    upvar #0 failures failures
    if {$failures} {
        puts "floorplan: FAIL, $failures findings"
        exit 1
    }
    puts "floorplan: PASS"
    exit 0
}

foreach name {STAGE DEF CONFIG LEFS FLOORPLAN_TARGETS} {
    if {![info exists ::env($name)]} {
        check 0 "$name is not given"
        finish
    }
}
foreach file [concat $::env(DEF) $::env(CONFIG) $::env(LEFS) $::env(FLOORPLAN_TARGETS)] {
    if {![file readable $file]} {
        check 0 "$file cannot be read"
        finish
    }
}
set stage $::env(STAGE)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# Targets file and its keys
set targets_file $::env(FLOORPLAN_TARGETS)
if {[catch {source $targets_file} message]} {
    check 0 "$targets_file cannot be read: $message"
    finish
}
set missing 0
foreach key {utilization tolerance aspect halo chains min_layer max_layer grid_layers supply_pins
             macros arrangement pin_layers clock_corner pin_spans} {
    if {![info exists target($key)]} {
        check 0 "target $key is missing from $targets_file"
        incr missing
    }
}
if {$missing} finish
if {$target(arrangement) ni {columns regions} || ($target(arrangement) eq "regions" && ![info exists target(regions)])} {
    check 0 "target arrangement is columns, or regions with a table of regions, not $target(arrangement)"
    finish
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------

# CONFIG lists the block's settings first and a grade's own after them,
# which win where both set a key
foreach config $::env(CONFIG) {
    set channel [open $config]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
            set setting($key) [regsub -all {\s+} $value " "]
        }
    }
}

foreach {key expected} [list OUTLINE_UTILIZATION $target(utilization) OUTLINE_ASPECT $target(aspect) \
                             MACRO_PLACE_HALO "$target(halo) $target(halo)" SCAN_CHAINS $target(chains) \
                             MIN_ROUTING_LAYER $target(min_layer) MAX_ROUTING_LAYER $target(max_layer)] {
    if {![info exists setting($key)]} {
        check 0 "setting $key is missing"
    } elseif {[string is double -strict [lindex $expected 0]]} {
        set equal [expr {[llength $setting($key)] == [llength $expected]}]
        foreach value $setting($key) goal $expected {
            if {![string is double -strict $value] || abs($value - $goal) > 1e-6} { set equal 0 }
        }
        check $equal "setting $key = $setting($key), target $expected"
    } else {
        check [expr {$setting($key) eq $expected}] "setting $key = $setting($key), target $expected"
    }
}

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]

# Macros by master and instance name, wherever the hierarchy separator is
set macro_rules {
    table    {*_256x16_* *_256x32_*}  {u_(t0|rt|geom)_ml[01]\M}
    seed     {*_256x48_*}             {u_seed_mem\M}
    segment  {*_256x64_*}             {u_segment_mem\M}
    bank     {*_256x64_*}             {gen_engine\\?\[(\d+)\\?\]\W+u_bank\W+u_bank_([ab])\M}
}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set kind ""
    foreach {rule masters pattern} $macro_rules {
        set master_ok 0
        foreach master $masters { if {[string match $master [[$inst getMaster] getName]]} { set master_ok 1 } }
        if {$master_ok && [regexp $pattern [$inst getName] -> engine side]} {
            set kind $rule
            if {$rule eq "bank"} { set kind [list bank $engine $side] }
        }
    }
    check [expr {$kind ne ""}] "macro [$inst getName] is known to the floorplan"
    lappend macros $inst $kind
}
check [expr {[llength $macros] == 2 * $target(macros)}] "[expr {[llength $macros] / 2}] macros, target $target(macros)"

# Pin edge of a macro whose pins lie on its south edge in R0
proc pin_edge {orient} {
    dict get {R0 south MY south R180 north MX north R90 east MYR90 east R270 west MXR90 west} $orient
}

# ---------------------------------------------------------------------------
# Supply sources of the sign-off configuration
# ---------------------------------------------------------------------------

# TOML line without its comment, and its change of bracket depth
proc toml_line {line} {
    set text ""
    set depth 0
    set quote ""
    for {set i 0} {$i < [string length $line]} {incr i} {
        set char [string index $line $i]
        if {$quote ne ""} {
            if {$char eq "\\" && $quote eq "\""} {
                append text $char [string index $line [incr i]]
                continue
            }
            if {$char eq $quote} { set quote "" }
        } elseif {$char in {\" '}} {
            set quote $char
        } elseif {$char eq "#"} {
            break
        } elseif {$char eq "\["} {
            incr depth
        } elseif {$char eq "\]"} {
            incr depth -1
        }
        append text $char
    }
    return [list $text $depth]
}

# TOML values as text, by full dotted key. Multi-line strings are not
# read, and a line that is not understood stops the reading.
proc toml_values {file} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set values {}
    set table ""
    set statement ""
    set depth 0
    foreach line $lines {
        lassign [toml_line $line] text change
        if {$statement eq ""} {
            if {[string trim $text] eq ""} continue
            if {[regexp {^\s*\[\[?\s*([^\[\]]+?)\s*\]\]?\s*$} $text -> table]} continue
        }
        append statement $text "\n"
        incr depth $change
        if {$depth > 0} continue
        if {![regexp {^\s*([A-Za-z0-9_.-]+)\s*=\s*(.*?)\s*$} $statement -> key value]} {
            error "line not understood: [string trim $statement]"
        }
        dict set values [string trimleft "$table.$key" .] $value
        set statement ""
        set depth 0
    }
    if {$statement ne ""} { error "unclosed array: [string trim $statement]" }
    return $values
}

# Points of a TOML array of [layer, x, y]
proc toml_points {value} {
    set number {-?[0-9]+(?:\.[0-9]*)?}
    set point "\\\[\\s*\"(\[^\"\]+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
    if {![regexp {^\[(.*)\]$} [string trim $value] -> inner]} { error "not an array: $value" }
    set points {}
    foreach {match layer x y} [regexp -all -inline $point $inner] {
        lappend points [list $layer $x $y]
    }
    if {[string trim [regsub -all $point $inner ""] " ,\n\t"] ne ""} { error "not an array of points: $value" }
    return $points
}

# ---------------------------------------------------------------------------
# Floorplan stage: outline, utilization and grid
# ---------------------------------------------------------------------------

if {$stage eq "floorplan"} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set area [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    check [expr {abs($utilization - $target(utilization)) <= $target(tolerance)}] \
        [format "utilization %.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.1f +- %.1f %%" \
            $utilization $cell_area $macro_area $core_area $target(utilization) $target(tolerance)]

    set aspect [expr {double([$core dy]) / [$core dx]}]
    check [expr {abs($aspect - $target(aspect)) <= 0.01}] \
        [format "core %.2f x %.2f um, aspect %.3f with the long side north-south, target %.2f" \
            [um [$core dx]] [um [$core dy]] $aspect $target(aspect)]

    # Grid layers and the chip's taps
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            check 0 "supply net $net_name exists"
            continue
        }
        set layers {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
            }
        }
        set stray [lmap layer [dict keys $layers] { if {$layer in $target(grid_layers)} continue; set layer }]
        check [expr {![llength $stray]}] "$net_name grid on [lsort [dict keys $layers]], none outside $target(grid_layers)"

        set pins 0
        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    incr pins
                    dict set pin_layers [[$box getTechLayer] getName] 1
                }
            }
        }
        check [expr {$pins == $target(supply_pins) && [dict keys $pin_layers] eq "TopMetal1"}] \
            "$net_name has $pins pins on [dict keys $pin_layers], target $target(supply_pins) on TopMetal1"
    }

    # Sign-off supply sources on the pins
    if {[info exists target(supply_sources)]} {
        set sources_file $target(supply_sources)
        if {[catch {toml_values $sources_file} values]} {
            check 0 "$sources_file cannot be read: $values"
            set values {}
        }
        foreach net_name {VDD VSS} {
            set key power.sources.$net_name
            if {![dict exists $values $key]} {
                check 0 "$sources_file has no sources.$net_name under \[power\]"
                continue
            }
            if {[catch {toml_points [dict get $values $key]} sources] || ![llength $sources]} {
                check 0 "sources.$net_name of $sources_file not understood: [dict get $values $key]"
                continue
            }
            set net [$block findNet $net_name]
            set pins {}
            if {$net ne "NULL"} {
                foreach bterm [$net getBTerms] {
                    foreach bpin [$bterm getBPins] {
                        foreach box [$bpin getBoxes] {
                            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
                            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
            }
            set covered {}
            foreach source $sources {
                lassign $source layer x y
                set u [expr {round($x * $dbu)}]
                set v [expr {round($y * $dbu)}]
                set found ""
                foreach pin $pins {
                    lassign $pin x0 y0 x1 y1
                    if {$layer eq "TopMetal1" && $u >= $x0 && $u <= $x1 && $v >= $y0 && $v <= $y1} {
                        set found $pin
                        dict set covered $pin 1
                    }
                }
                if {$found eq ""} {
                    check 0 [format "%s source %s (%.2f %.2f) of %s on no TopMetal1 pin of %s" $net_name $layer $x $y $sources_file $net_name]
                } else {
                    lassign $found x0 y0 x1 y1
                    check 1 [format "%s source %s (%.2f %.2f) on the pin at (%.2f %.2f)-(%.2f %.2f)" \
                        $net_name $layer $x $y [um $x0] [um $y0] [um $x1] [um $y1]]
                }
            }
            foreach pin $pins {
                if {[dict exists $covered $pin]} continue
                lassign $pin x0 y0 x1 y1
                check 0 [format "%s pin at (%.2f %.2f)-(%.2f %.2f) has no source in %s" $net_name [um $x0] [um $y0] [um $x1] [um $y1] $sources_file]
            }
            if {![llength $pins]} {
                check 0 "$net_name has no TopMetal1 pin for the sources of $sources_file"
            } elseif {[dict size $covered] == [llength $pins]} {
                check 1 "$net_name: each of its [llength $pins] TopMetal1 pins holds a source of $sources_file"
            }
        }
    }
    finish
}

# ---------------------------------------------------------------------------
# Placed stage: macros, halos, pins and scan chains
# ---------------------------------------------------------------------------

if {$stage ne "placed"} {
    check 0 "STAGE is floorplan or placed, not $stage"
    finish
}

# Columns and orientations
if {$target(arrangement) eq "columns"} {
    set banks {}
    foreach {inst kind} $macros {
        set name   [$inst getName]
        set box    [$inst getBBox]
        set orient [$inst getOrient]
        set x_centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set y_centre [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        switch [lindex $kind 0] {
            table - seed {
                set facing [expr {$y_centre > $middle ? "south" : "north"}]
                check [expr {[$box getDX] > [$box getDY] && [pin_edge $orient] eq $facing
                             && $x_centre < $die_x0 + ($die_x1 - $die_x0) / 3.0}] \
                    "$name in the west column, long side east-west, pins facing $facing ($orient)"
            }
            segment {
                check [expr {$x_centre > $die_x0 + 2.0 * ($die_x1 - $die_x0) / 3.0
                             && [um [$box yMin]] < $middle && [um [$box yMax]] > $middle}] \
                    "$name in the east column at mid-height ($orient)"
            }
            bank {
                lassign $kind - engine side
                dict set banks $engine $side [list $inst $x_centre $y_centre $orient]
            }
        }
    }
    dict for {engine sides} $banks {
        if {![dict exists $sides a] || ![dict exists $sides b]} {
            check 0 "engine $engine has both banks"
            continue
        }
        lassign [dict get $sides a] bank_a x_a y_a orient_a
        lassign [dict get $sides b] bank_b x_b y_b orient_b
        set half [expr {$engine == 0 ? "south" : "north"}]
        check [expr {[[$bank_a getBBox] getDY] > [[$bank_a getBBox] getDX] && [[$bank_b getBBox] getDY] > [[$bank_b getBBox] getDX]}] \
            "engine $engine banks stand north-south ($orient_a, $orient_b)"
        check [expr {$x_a < $x_b && [pin_edge $orient_a] eq "east" && [pin_edge $orient_b] eq "west"}] \
            "engine $engine banks face the multiplier column between them"
        check [expr {($half eq "south") == ($y_a < $middle && $y_b < $middle)}] \
            "engine $engine lies $half of the mid-line"
    }
}

# Regions and orientations. A macro belongs to the region that names its
# instance or a parent of it.
if {$target(arrangement) eq "regions"} {
    set claimed {}
    foreach line [split $target(regions) "\n"] {
        set fields [string trim [regsub {#.*$} $line ""]]
        if {$fields eq ""} continue
        set understood [expr {![catch {llength $fields} count] && $count == 7}]
        if {$understood} {
            lassign $fields region orient edge x0 y0 x1 y1
            foreach value [list $x0 $y0 $x1 $y1] {
                if {![string is double -strict $value]} { set understood 0 }
            }
        }
        if {!$understood || $x0 >= $x1 || $y0 >= $y1 || [catch {pin_edge $orient}] || $edge ni {north south east west}} {
            check 0 "region line not understood: [string trim $line]"
            continue
        }
        set found {}
        foreach {inst kind} $macros {
            set name [string map {\\ "" / .} [$inst getName]]
            if {$name eq $region || [string equal -length [string length $region.] $region. $name]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            check 0 "region $region holds [llength $found] macros, target 1"
            continue
        }
        set inst   [lindex $found 0]
        set box    [$inst getBBox]
        set orient_placed [$inst getOrient]
        dict set claimed $inst 1
        set inside [expr {[$box xMin] >= round($x0 * $dbu) && [$box yMin] >= round($y0 * $dbu)
                          && [$box xMax] <= round($x1 * $dbu) && [$box yMax] <= round($y1 * $dbu)}]
        check [expr {$inside && $orient_placed eq $orient && [pin_edge $orient_placed] eq $edge}] \
            [format "%s at (%.2f %.2f)-(%.2f %.2f) %s pins %s, target (%s %s)-(%s %s) %s pins %s" \
                $region [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                $orient_placed [pin_edge $orient_placed] $x0 $y0 $x1 $y1 $orient $edge]
    }
    foreach {inst kind} $macros {
        if {![dict exists $claimed $inst]} { check 0 "macro [$inst getName] lies in no region of $targets_file" }
    }
}

# Halos: macros two halos apart, and no standard cell inside a halo
set halo [expr {round($target(halo) * $dbu)}]
set boxes {}
foreach {inst kind} $macros {
    set box [$inst getBBox]
    foreach {other other_box} $boxes {
        lassign $other_box u0 v0 u1 v1
        set gap [expr {max($u0 - [$box xMax], [$box xMin] - $u1, $v0 - [$box yMax], [$box yMin] - $v1)}]
        if {$gap < 2 * $halo} {
            check 0 [format "%s and %s are %.2f um apart, under two halos" [$inst getName] $other [um $gap]]
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach {name macro_box} $boxes {
        lassign $macro_box x0 y0 x1 y1
        if {[$box xMax] > $x0 - $halo && [$box xMin] < $x1 + $halo && [$box yMax] > $y0 - $halo && [$box yMin] < $y1 + $halo} {
            incr intruders
            if {$intruders <= 5} { puts "floorplan: [$inst getName] lies in the halo of $name" }
            break
        }
    }
}
check [expr {!$intruders}] "macros at least two halos apart, and $intruders standard cells inside a halo"

# Pins: edge, span and layer
set rules {}
if {[catch {llength $target(pin_spans)} count] || $count % 4} { set count 0 }
foreach {patterns side low high} [lrange $target(pin_spans) 0 [expr {$count - 1}]] {
    if {$side ni {west east south north} || ![string is double -strict $low] || ![string is double -strict $high]} {
        set count 0
        break
    }
    if {$side in {west east}} {
        lassign [list $die_y0 $die_y1] start end
    } else {
        lassign [list $die_x0 $die_x1] start end
    }
    lappend rules $patterns $side [expr {$start + $low * ($end - $start)}] [expr {$start + $high * ($end - $start)}]
}
if {!$count} {
    check 0 "target pin_spans not understood: $target(pin_spans)"
    set rules {}
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$port (no pin)"
        continue
    }
    set box   [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
                  : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    incr pins
    if {$layer ni $target(pin_layers)} { lappend misplaced "$port ($layer)" }
    if {$port eq "clk_core"} {
        set corner [expr {hypot($x - $die_x0, $y - $die_y0)}]
        check [expr {$edge in {south west} && $corner <= $target(clock_corner)}] \
            [format "clk_core %.1f um from the south-west corner, on the %s edge" $corner $edge]
        continue
    }
    set expected ""
    foreach {patterns side low high} $rules {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { lassign [list $side $low $high] expected span_low span_high }
        }
    }
    set along [expr {$expected in {west east} ? $y : $x}]
    if {$expected eq "" || $edge ne $expected || $along < $span_low || $along > $span_high} {
        lappend misplaced "$port ($edge)"
    }
}
check [expr {![llength $misplaced]}] "$pins signal pins on their edges, spans and layers; misplaced: [lrange $misplaced 0 9]"

# Density of the columns after halos. The west and east columns take the
# core beside the engine column, bank strips included, so that each row and
# cell counts once.
if {[info exists target(density)]} {
    set a_east ""
    set b_west ""
    foreach {inst kind} $macros {
        if {[lindex $kind 0] ne "bank"} continue
        set box [$inst getBBox]
        if {[lindex $kind 2] eq "a"} {
            set a_east [expr {$a_east eq "" ? [$box xMax] : max($a_east, [$box xMax])}]
        } else {
            set b_west [expr {$b_west eq "" ? [$box xMin] : min($b_west, [$box xMin])}]
        }
    }
    if {$a_east eq "" || $b_west eq "" || $a_east + 2 * $halo >= $b_west} {
        check 0 "no engine column between A and B banks to measure the density in"
    } else {
        set columns [list \
            west   [$core xMin]            [expr {$a_east + $halo}] \
            engine [expr {$a_east + $halo}] [expr {$b_west - $halo}] \
            east   [expr {$b_west - $halo}] [$core xMax]]
        foreach {column x0 x1} $columns {
            set row_area($column)  0.0
            set cell_area($column) 0.0
        }
        foreach row [$block getRows] {
            set box [$row getBBox]
            foreach {column x0 x1} $columns {
                set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
                if {$overlap > 0} {
                    set row_area($column) [expr {$row_area($column) + [um $overlap] * [um [$box getDY]]}]
                }
            }
        }
        set unplaced 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                incr unplaced
                continue
            }
            set box [$inst getBBox]
            foreach {column x0 x1} $columns {
                set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
                if {$overlap > 0} {
                    set cell_area($column) [expr {$cell_area($column) + [um $overlap] * [um [$box getDY]]}]
                }
            }
        }
        if {$unplaced} { check 0 "$unplaced standard cells are not placed, so the density is not known" }
        foreach {column x0 x1} $columns {
            if {$row_area($column) <= 0} {
                check 0 [format "%s column from x %.2f to %.2f um holds no rows" $column [um $x0] [um $x1]]
                continue
            }
            set density [expr {100.0 * $cell_area($column) / $row_area($column)}]
            check [expr {$density <= $target(density)}] \
                [format "%-6s column from x %7.2f to %7.2f um: cells %6.0f um2, rows %6.0f um2, density %.1f %%, target at most %.1f %%" \
                    $column [um $x0] [um $x1] $cell_area($column) $row_area($column) $density $target(density)]
        }
    }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Spares are named by one pattern and counted apart from the design's cells.
# Each row sample, every fourth row line at 20 um steps, is measured to the
# nearest cluster. Near the control logic means within 100 um of a register
# of its units.
set spare_names {}
if {[info exists target(spares)] && $stage ne "floorplan"} {
    set spare_cells 0
    set spare_area 0.0
    set spare_types {}
    set clusters {}
    set design_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
        if {![string match $target(spares) [$inst getName]]} {
            incr design_cells
            continue
        }
        dict set spare_names [$inst getName] 1
        incr spare_cells
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        dict incr spare_types [$master getName]
        set cluster [join [lrange [split [$inst getName] _] 0 1] _]
        if {![dict exists $clusters $cluster]} {
            dict set clusters $cluster [$inst getLocation]
        }
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
            check 0 "spare [$inst getName] is [$inst getPlacementStatus], not fixed in place"
        }
    }
    check [expr {$spare_cells > 0 && $spare_cells <= $target(spare_cells)}] \
        [format "%d spare cells in %d clusters, %.0f um2 (%.2f %% of the core), at most %d; %d other cells" \
            $spare_cells [dict size $clusters] $spare_area [expr {100.0 * $spare_area / ([um [$core dx]] * [um [$core dy]])}] \
            $target(spare_cells) $design_cells]
    puts "       spare cells by type: [join [lmap {name count} $spare_types {format %s=%d $name $count}] {, }]"

    # Tie cells within the kit's fanout
    set overloaded 0
    foreach inst [$block getInsts] {
        if {![string match $target(spares) [$inst getName]] || ![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL"} {
            incr overloaded
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads < 1 || $loads > 8} { incr overloaded }
    }
    check [expr {!$overloaded}] "$overloaded spare tie cells drive more than eight inputs or nothing"

    # Reach and spread
    set register_masters [concat [dict keys $setting(SCAN_FLOP_MAP)] [dict values $setting(SCAN_FLOP_MAP)]]
    set control_registers {}
    foreach inst [$block getInsts] {
        if {[lindex [split [$inst getName] .] 0] ni $target(spare_control_units)} continue
        if {[[$inst getMaster] getName] ni $register_masters} continue
        lappend control_registers [$inst getLocation]
    }
    proc near_control {x y registers} {
        foreach register $registers {
            if {abs([lindex $register 0] - $x) <= 100 * $::dbu && abs([lindex $register 1] - $y) <= 100 * $::dbu} { return 1 }
        }
        return 0
    }
    set row_lines [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
    set sampled {}
    set index 0
    foreach y $row_lines {
        if {$index % 4 == 0} { dict set sampled $y 1 }
        incr index
    }
    set samples 0
    set within 0
    set worst 0.0
    set near_samples 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {![dict exists $sampled [$box yMin]]} continue
        for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {20 * $dbu}]} {
            set nearest ""
            dict for {cluster location} $clusters {
                set distance [expr {hypot($x - [lindex $location 0], [$box yMin] - [lindex $location 1]) / $dbu}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            }
            incr samples
            if {$nearest ne "" && $nearest <= $target(spare_reach)} { incr within }
            if {$nearest ne "" && $nearest > $worst} { set worst $nearest }
            incr near_samples [near_control $x [$box yMin] $control_registers]
        }
    }
    check [expr {$samples && $worst <= $target(spare_reach_max)}] \
        [format "rows within %.0f um of a spare cluster: %.1f %% of %d samples; farthest %.1f um, at most %.0f um" \
            $target(spare_reach) [expr {$samples ? 100.0 * $within / $samples : 0}] $samples $worst $target(spare_reach_max)]
    set near_clusters 0
    dict for {cluster location} $clusters {
        incr near_clusters [near_control {*}$location $control_registers]
    }
    set near_density  [expr {$near_samples ? double($near_clusters) / $near_samples : 0}]
    set other_density [expr {$samples > $near_samples ? double([dict size $clusters] - $near_clusters) / ($samples - $near_samples) : 0}]
    check [expr {$near_samples && $near_density >= $other_density}] \
        [format "%d clusters near the control logic over %d row samples (%.4f), %d elsewhere over %d (%.4f)" \
            $near_clusters $near_samples $near_density [expr {[dict size $clusters] - $near_clusters}] \
            [expr {$samples - $near_samples}] $other_density]

    # Clusters by column, with the columns of the density check
    if {[info exists columns]} {
        foreach {column x0 x1} $columns {
            set count 0
            dict for {cluster location} $clusters {
                if {[lindex $location 0] >= $x0 && [lindex $location 0] < $x1} { incr count }
            }
            puts [format "       spare clusters in the %-6s column: %d" $column $count]
        }
    }
}

# Scan chains, traced from each scan input through scan data pins and
# lockup latches
set scan_masters [dict values $setting(SCAN_FLOP_MAP)]
set plain_masters [dict keys $setting(SCAN_FLOP_MAP)]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $spare_names [$inst getName]]} continue
    if {$master in $scan_masters} { incr scan_flops }
    if {$master in $plain_masters} { incr plain_flops }
}
check [expr {!$plain_flops}] "$plain_flops flops without scan"

# The next scan stage behind a net, seen through buffers: {flop inst},
# {latch inst}, {end} at the scan output, or nothing
proc next_stage {net end_net scan_masters} {
    set waiting [list $net]
    set seen {}
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$net eq $end_net} { return end }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [$master getName] in $scan_masters} { return [list flop $inst] }
            if {$pin eq "D" && [string match *lockup* [$inst getName]]} { return [list latch $inst] }
            set inputs [lmap other [$inst getITerms] { if {![$other isInputSignal]} continue; set other }]
            if {[llength $inputs] == 1 && ![$master isSequential] && [$inst getFirstOutput] ne "NULL"} {
                lappend waiting [[$inst getFirstOutput] getNet]
            }
        }
    }
    return ""
}

set lengths {}
set traced 0
for {set chain 0} {$chain < $target(chains)} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
        check 0 "chain $chain has connected scan_in and scan_out ports"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set complete 0
    while {$length <= $scan_flops} {
        set stage [next_stage $net [$scan_out getNet] $scan_masters]
        if {$stage eq "end"} {
            set complete 1
            break
        }
        if {$stage eq ""} break
        lassign $stage kind inst
        if {$kind eq "flop"} { incr length }
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    check $complete "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
    lappend lengths $length
    incr traced $length
}
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    check [expr {[llength $lengths] == $target(chains) && $spread <= 1}] \
        "[llength $lengths] chains of [lsort -integer -unique $lengths] flops, within one flop of each other"
}
check [expr {$traced == $scan_flops}] "$traced of $scan_flops scan flops on the chains"

finish
