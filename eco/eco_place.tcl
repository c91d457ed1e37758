# ---------------------------------------------------------------------------
# eco_place.tcl    Release 1.1 cells placed on the routed layout
# ---------------------------------------------------------------------------

set setup_margin      0.0
set hold_margin       0.05
set placement_density 0.7
set max_fanout        8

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

set db    [ord::get_db]
set block [ord::get_db_block]
file mkdir $::env(REPORTS)

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ---------------------------------------------------------------------------
# Layout before the change
# ---------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set name [$inst getName]
    set before($name) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set status($name) [$inst getPlacementStatus]
}
set fill_masters [lsort -unique [lmap inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    [$inst getMaster] getName
}]]
remove_fillers

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

foreach {plain scan} $::env(SCAN_FLOP_MAP) {
    set scan_master($plain) $scan
}

proc patch_net {reference} {
    set block [ord::get_db_block]
    lassign [split $reference :] kind
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
        }
        net { set net [$block findNet $name] }
        port {
            set port [$block findBTerm $name]
            set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        }
        default { error "eco_place: reference $reference" }
    }
    if {$net eq "NULL"} { error "eco_place: no net for $reference" }
    return $net
}

set touched {}
set added {}
set removed 0
set flops {}
set channel [open $::env(PATCH)]
while {[gets $channel line] >= 0} {
    set words [string trim $line]
    if {$words eq ""} continue
    switch [lindex $words 0] {
        remove {
            set inst [$block findInst [lindex $words 1]]
            if {$inst eq "NULL"} { error "eco_place: no cell [lindex $words 1] to remove" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        cell {
            lassign $words - name master
            if {[info exists scan_master($master)]} {
                set master $scan_master($master)
                lappend flops $name
            }
            set cell_master [$db findMaster $master]
            if {$cell_master eq "NULL"} { error "eco_place: no master $master" }
            odb::dbInst_create $block $cell_master $name
            lappend added $name
        }
        connect {
            lassign $words - name pin reference
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco_place: no cell $name" }
            set iterm [$inst findITerm $pin]
            if {[string match tie:* $reference]} {
                set tied($name,$pin) [string index $reference end]
                continue
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            set net [patch_net $reference]
            $iterm connect $net
            dict set touched [$net getName] 1
        }
        clock {
            set partner([lindex $words 1]) [lindex $words 2]
        }
        default { error "eco_place: unknown patch line '$line'" }
    }
}
close $channel

# Nets that the removed cells leave without any pin
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
puts "eco_place: [llength $added] cells added ([llength $flops] scan flops), $removed removed, $emptied empty nets removed"

# Every net that the patch touched must still have a driver
set undriven {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] ne "NULL"} continue
    if {[llength [lmap port [$net getBTerms] { if {[$port getIoType] ne "INPUT"} continue; set port }]]} continue
    lappend undriven "$name ([$net getITermCount] pins)"
}
if {[llength $undriven]} {
    error "eco_place: FAIL, [llength $undriven] nets of the patch without a driver: [lrange $undriven 0 9]"
}

# ---------------------------------------------------------------------------
# First places
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of its placed neighbours, in passes, so
# that a chain of new gates spreads between its placed ends
for {set pass 0} {$pass < 25} {incr pass} {
    foreach name $added {
        set inst [$block findInst $name]
        set x 0; set y 0; set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$net getITermCount] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                lassign [centre $neighbour] u v
                incr x $u; incr y $v; incr count
            }
            foreach port [$net getBTerms] {
                lassign [$port getFirstPinLocation] found u v
                if {!$found} continue
                incr x $u; incr y $v; incr count
            }
        }
        if {!$count} continue
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
    }
}
foreach name $added {
    set inst [$block findInst $name]
    if {![$inst isPlaced]} {
        set core [$block getCoreArea]
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
        $inst setPlacementStatus PLACED
        puts "eco_place: $name has no placed neighbour"
    }
}

# ---------------------------------------------------------------------------
# Clock, reset and scan enable of the new flops
# ---------------------------------------------------------------------------

# The source of a clock net through buffers and inverters. A clock gate is
# a source of its own, so that a new flop never joins a gated branch that
# its partner is not on.
proc net_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "open"}]
        }
        set inst   [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential] && [$inst findITerm GCLK] eq "NULL"} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [$inst getName]
        }
    }
    return "open"
}

# The constant on a tie net, through the buffers and inverters of the repair
proc tie_value {net} {
    set flip 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set master [[[$driver getInst] getMaster] getName]
        switch -glob $master {
            sg13g2_tiehi  { return [expr {!$flip}] }
            sg13g2_tielo  { return $flip }
            sg13g2_buf_*  {}
            sg13g2_inv_*  { set flip [expr {!$flip}] }
            default       { return "" }
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set scan_masters [dict values $::env(SCAN_FLOP_MAP)]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [lsearch -exact $flops [$inst getName]] >= 0} continue
    set root [net_source [[$inst findITerm CLK] getNet]]
    dict lappend tree_flops $root $inst
    set tree_of([$inst getName]) $root
}

# A new flop takes the clock leaf and the scan enable of its nearest flops
# whose nets have room under the cells' fanout limit, which holds on clock
# nets too. Each such net has one driver.
proc has_room {net} {
    expr {$net ne "NULL" && [$net getITermCount] - 1 < $::max_fanout}
}

set leaf_load {}
foreach name $flops {
    set inst [$block findInst $name]
    set tree $tree_of($partner($name))
    set here [centre $inst]
    set nearest [lsort -integer -index 1 [lmap other [dict get $tree_flops $tree] {
        list $other [distance $here [centre $other]]
    }]]
    set clock ""
    foreach entry $nearest {
        set other [lindex $entry 0]
        if {[has_room [[$other findITerm CLK] getNet]]} {
            set clock [[$other findITerm CLK] getNet]
            break
        }
    }
    if {$clock eq ""} { error "eco_place: no clock leaf of $tree has room for $name" }
    set enable ""
    foreach entry $nearest {
        if {[has_room [[[lindex $entry 0] findITerm SCE] getNet]]} {
            set enable [[[lindex $entry 0] findITerm SCE] getNet]
            break
        }
    }
    if {$enable eq ""} { error "eco_place: no scan enable net has room for $name" }
    dict incr leaf_load [$clock getName]
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SCE] connect $enable
    set tree_of($name) $tree
    set clock_neighbour($name) $other

    # A nearby flop's tie net serves, so that no tie cell is added. The
    # repair has buffered some tie nets, which counts as the tie.
    foreach pin [array names tied] {
        if {[string first "$name," $pin] != 0} continue
        set pin_name [lindex [split $pin ,] end]
        foreach entry $nearest {
            set tie_net [[[lindex $entry 0] findITerm $pin_name] getNet]
            if {[has_room $tie_net] && [tie_value $tie_net] eq $tied($pin)} break
            set tie_net ""
        }
        if {$tie_net eq ""} { error "eco_place: $name/$pin_name has no tie net of $tied($pin) nearby" }
        [$inst findITerm $pin_name] connect $tie_net
        dict set touched [$tie_net getName] 1
        unset tied($pin)
    }
    foreach net [list $clock $enable] { dict set touched [$net getName] 1 }
}
if {[array size tied]} { error "eco_place: tied pins left on gates: [array names tied]" }
puts "eco_place: [llength $flops] flops on [dict size $leaf_load] clock leaves"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# The next scan data pin or scan output behind a net. The repairs of 1.0
# put buffers, delay cells and inverter pairs on some scan hops.
proc scan_hop {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} { return [list iterm $iterm] }
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
        }
    }
    return {none {}}
}

# Each chain is traced from its scan input through the scan data pins
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        lassign [scan_hop $net] kind object
        if {$kind ne "iterm"} break
        set next [$object getInst]
        lappend members $next
        set net [[$next findITerm Q] getNet]
    }
    if {$kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} {
        error "eco_place: chain $chain does not end on scan_out\[$chain\] ($kind after [llength $members] cells, last [[lindex $members end] getName])"
    }
    set chain_members($chain) $members
    set length($chain) [llength [lmap inst $members { if {[$inst findITerm SCD] eq "NULL"} continue; set inst }]]
}

# The chains end within one flop of each other: the longest chains now are
# the first to reach the longer length
set total 0
foreach chain [array names length] { incr total $length($chain) }
incr total [llength $flops]
set extra [expr {$total % $chains}]
foreach chain [lsort -integer -decreasing -command {apply {{a b} {
        expr {$::length($a) - $::length($b)}}}} [lsort -integer [array names length]]] {
    set target [expr {$total / $chains + ($extra > 0)}]
    incr extra -1
    set room($chain) [expr {$target - $length($chain)}]
}

# Hosts: chain flops of the same clock tree whose successor is not the scan
# output, so that a new flop sits between a host and its next element
set pairs {}
foreach name $flops {
    set here [centre [$block findInst $name]]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members $chain_members($chain)
        for {set index 0} {$index < [llength $members] - 1} {incr index} {
            set host [lindex $members $index]
            if {[$host findITerm SCD] eq "NULL" || $tree_of([$host getName]) ne $tree_of($name)} continue
            lappend pairs [list [distance $here [centre $host]] $name $chain [$host getName]]
        }
    }
}
set used_host {}
set stitched {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap name chain host
    if {[dict exists $stitched $name] || [dict exists $used_host $host] || $room($chain) <= 0} continue
    set host_inst [$block findInst $host]
    set inst [$block findInst $name]
    lassign [scan_hop [[$host_inst findITerm Q] getNet]] kind next_iterm
    set host_net [$next_iterm getNet]
    $next_iterm disconnect
    [$inst findITerm SCD] connect $host_net
    $next_iterm connect [[$inst findITerm Q] getNet]
    dict set touched [$host_net getName] 1
    dict set touched [[[$inst findITerm Q] getNet] getName] 1
    dict set stitched $name $chain
    dict set used_host $host 1
    incr room($chain) -1
    incr length($chain)
}
if {[dict size $stitched] != [llength $flops]} { error "eco_place: [dict size $stitched] of [llength $flops] flops stitched" }
for {set chain 0} {$chain < $chains} {incr chain} {
    puts [format "eco_place: chain %d has %d flops" $chain $length($chain)]
}

global_connect

# ---------------------------------------------------------------------------
# Legal places
# ---------------------------------------------------------------------------

# Unchanged cells are locked, so that only the new cells move. The global
# placer spreads the new cells over free room near their first places. The
# legaliser alone packed them site by site, up to 200 um away, and strung
# the comparator over long wires: -5.3 ns at the placed estimate, against
# -1.3 ns after the global placer.
foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_placement -incremental -density $placement_density
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing of the new paths
# ---------------------------------------------------------------------------

# The routed nets are estimated as placed nets here too. On the 1.0 layout
# no unchanged endpoint misses setup at this estimate, so the repair works
# on the new paths alone.
estimate_parasitics -placement
foreach corner {slow fast} {
    puts [format "eco_place: placed %-4s setup WNS %7.3f  hold WNS %7.3f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 \
    > $::env(REPORTS)/eco_place_setup.rpt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists status($name)] && [$inst getPlacementStatus] eq "LOCKED" && $status($name) eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set counts {added 0 removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        dict incr counts added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
        continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[lindex $before($name) 0] ne [lindex $now 0]} { dict incr counts resized }
    if {[lrange $before($name) 1 end] ne [lrange $now 1 end]} { dict incr counts moved }
    set seen($name) 1
}
foreach name [array names before] {
    if {![info exists seen($name)] && ![string match sg13g2_fill_* [lindex $before($name) 0]]} {
        dict incr counts removed
    }
}
foreach corner {slow fast} {
    puts [format "eco_place: estimated %-4s setup WNS %7.3f  hold WNS %7.3f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts "eco_place: cells added [dict get $counts added], removed [dict get $counts removed],\
 resized [dict get $counts resized], moved [dict get $counts moved]"

set channel [open $::env(TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $channel $name }
}
close $channel
set channel [open [file rootname $::env(OUTPUT)].cells w]
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} { puts $channel [$inst getName] }
}
close $channel
set channel [open [file rootname $::env(OUTPUT)].fill w]
puts $channel $fill_masters
close $channel
write_db $::env(OUTPUT)
