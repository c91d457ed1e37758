# ---------------------------------------------------------------------------
# eco_route.tcl    Incremental route of the release 1.1 cells
# ---------------------------------------------------------------------------

# Routed new paths under this setup slack get a repair round. No unchanged
# path of 1.0 is under it in this reading (+0.406 ns at the slow corner).
# Hold is repaired only on a miss, with the margin of the placement.
set setup_margin 0.1
set hold_margin  0.05

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
source $::env(RC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "eco_route: %s %-4s setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f" $stage $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    puts "eco_route: $stage [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load limits missed"
}

# ---------------------------------------------------------------------------
# Nets whose pins changed
# ---------------------------------------------------------------------------

# The placement wrote the names. Each pin is joined again inside the
# incremental session, so that the global router sees the net as changed,
# and the old wire goes.
global_route -start_incremental

set channel [open $::env(TOUCHED)]
set names [split [string trim [read $channel]] \n]
close $channel
set routed 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr routed
}
puts "eco_route: $routed nets routed again"

global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------------------

set bottom [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
    -output_drc [file join $::env(REPORTS) eco_route_drc.rpt] -verbose 1

set antennas [check_antennas]
puts "eco_route: $antennas antenna nets after the first route"
if {$antennas} {
    repair_antennas
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
        -output_drc [file join $::env(REPORTS) eco_route_drc.rpt] -verbose 1
    puts "eco_route: [check_antennas] antenna nets after the repair"
}

set channel [open $::env(FILL)]
set fill_masters [string trim [read $channel]]
close $channel
filler_placement $fill_masters
global_connect
check_placement

# ---------------------------------------------------------------------------
# Parasitics and a repair round
# ---------------------------------------------------------------------------

# One extraction, with capacitance scaled for each corner as sign-off
# scales it
proc read_corner_parasitics {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal [file join $::env(REPORTS) eco_nominal.spef]
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    foreach {corner spread} {slow 1.12 fast 0.88} {
        set file [file join $::env(REPORTS) eco_$corner.spef]
        set channel [open $file w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $spread PF"]
        close $channel
        read_spef -corner $corner $file
    }
}

read_corner_parasitics
report_slack routed

# The placement estimate can come out kinder than the extraction on the new
# paths, so the routed new paths get one repair round as the 1.0 layout
# did, with the cells of 1.0 locked. Slew and load misses are
# repaired in the same round.
set channel [open $::env(NEW_CELLS)]
foreach name [split [string trim [read $channel]] \n] { set new_cell($name) 1 }
close $channel

set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < 0 || $limits} {
    foreach inst [$block getInsts] {
        set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    remove_fillers
    global_route -start_incremental

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists new_cell($name)] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Each repair runs only on a miss. The hold repair also pads endpoints
    # that meet hold narrowly, which put 22 buffers on unchanged ring paths.
    if {$limits} {
        repair_design
    }
    if {[worst_slack -max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[worst_slack -min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[info exists before($name)] && $before($name) eq $now} continue
        if {![info exists before($name)]} { set new_cell($name) 1 }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco_route: repair round, [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter 64 \
        -output_drc [file join $::env(REPORTS) eco_route_drc.rpt] -verbose 1
    puts "eco_route: [check_antennas] antenna nets after the repair round"
    filler_placement $fill_masters
    global_connect
    check_placement
    read_corner_parasitics
    report_slack repaired
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set channel [open [file rootname $::env(OUTPUT)].cells w]
puts $channel [join [lsort [array names new_cell]] \n]
close $channel
write_db $::env(OUTPUT)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} [file rootname $::env(OUTPUT)].v
