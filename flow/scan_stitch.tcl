# ---------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ---------------------------------------------------------------------------

# Every chain begins and ends on flops of the main clock tree, so that the
# scan ports keep one clock in every mode. The flops of a smaller tree join
# one chain as a block, behind a lockup latch at each change of tree.

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set scan_masters [dict values $::env(SCAN_FLOP_MAP)]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master   [$db findMaster sg13g2_tiehi]

# ---------------------------------------------------------------------------
# Flops, clock trees and synchronizer stages
# ---------------------------------------------------------------------------

# The driving instance or port of a net, seen through buffers, inverters
# and clock gates
proc net_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "open"}]
        }
        set inst   [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return $inst
        }
    }
    return "open"
}

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set root [net_source [[$inst findITerm CLK] getNet]]
    dict lappend tree_flops [expr {[string match port:* $root] || $root eq "open" ? $root : [$root getName]}] $inst
    lappend flops $inst
}
if {![llength $flops]} { error "scan_stitch: no scan flops" }

# A synchronizer's first stage takes its data from a port or from a flop on
# another clock tree
foreach {tree members} $tree_flops {
    foreach inst $members { set tree_of($inst) $tree }
}
foreach inst $flops {
    set source [net_source [[$inst findITerm D] getNet]]
    set first_stage($inst) [expr {[string match port:* $source]
        || ([info exists tree_of($source)] && $tree_of($source) ne $tree_of($inst))}]
}

# The main tree holds the most flops
set main ""
foreach {tree members} $tree_flops {
    if {$main eq "" || [llength $members] > [llength [dict get $tree_flops $main]]} { set main $tree }
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Balanced lengths over all flops
set total [llength $flops]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
}

# Main flops in columns by x, each column up its west half and down its
# east half, so that a chain starts and ends near the south edge
set sorted_main [lsort -integer -index 1 [lmap inst [dict get $tree_flops $main] { list $inst {*}[centre $inst] }]]
set others {}
foreach {tree members} $tree_flops {
    if {$tree ne $main} { lappend others $tree $members }
}

# Each other tree joins the chain whose column holds its centroid
set column_of {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend column_of [lindex $sorted_main [expr {min($start + [lindex $lengths $chain], [llength $sorted_main]) - 1}] 1]
    incr start [lindex $lengths $chain]
}
set joined {}
foreach {tree members} $others {
    set x 0
    foreach inst $members { incr x [lindex [centre $inst] 0] }
    set x [expr {$x / [llength $members]}]
    set chain 0
    while {$chain < $chains - 1 && $x > [lindex $column_of $chain]} { incr chain }
    dict lappend joined $chain $tree
    lset lengths $chain [expr {[lindex $lengths $chain] - [llength $members]}]
}

set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count  [lindex $lengths $chain]
    set column [lrange $sorted_main $start [expr {$start + $count - 1}]]
    incr start $count
    set half   [expr {($count + 1) / 2}]
    set up     [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down   [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set list   [lmap entry [concat $up $down] { lindex $entry 0 }]

    # Other trees go in as blocks where the chain passes nearest to them,
    # never at either end
    if {[dict exists $joined $chain]} {
        foreach tree [dict get $joined $chain] {
            set members [lsort -integer -index 2 [lmap inst [dict get $tree_flops $tree] { list $inst {*}[centre $inst] }]]
            lassign [centre [lindex $members 0 0]] x y
            set position 1
            set nearest ""
            for {set index 1} {$index < [llength $list]} {incr index} {
                lassign [centre [lindex $list $index]] u v
                set distance [expr {abs($u - $x) + abs($v - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest  $distance
                    set position $index
                }
            }
            set list [linsert $list $position {*}[lmap entry $members { lindex $entry 0 }]]
        }
    }

    # A synchronizer's first stage moves away from the chain's end
    if {$first_stage([lindex $list end])} {
        for {set index [expr {[llength $list] - 2}]} {$index > 0} {incr index -1} {
            set inst [lindex $list $index]
            if {!$first_stage($inst) && $tree_of($inst) eq $tree_of([lindex $list end])} {
                set list [linsert [lreplace $list $index $index] end $inst]
                break
            }
        }
    }
    lappend order $list
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set block [$inst getBlock]
        $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    }
    return [$iterm getNet]
}

set tie_net ""
set lockups 0
set freed {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: no scan_in or scan_out port for chain $chain" }

    set previous ""
    set source_net [$scan_in getNet]
    foreach inst [lindex $order $chain] {
        if {$previous ne "" && $tree_of($previous) ne $tree_of($inst)} {
            # Lockup latch, open while the launching clock is low
            if {$tie_net eq ""} {
                set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
                set tie_net [odb::dbNet_create $block scan_lockup_high]
                [$tie findITerm L_HI] connect $tie_net
                $tie setLocation {*}[centre $previous]
                $tie setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
            [$latch findITerm D] connect $source_net
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_net
            $latch setLocation {*}[centre $previous]
            $latch setPlacementStatus PLACED
            set source_net [output_net $latch Q]
            incr lockups
        }
        [$inst findITerm SCD] connect $source_net
        set source_net [output_net $inst Q]
        set previous $inst
    }

    # The scan output leaves its tie cell for the chain's last flop
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source_net
    if {$old_net ne "NULL"} { lappend freed $old_net }
    puts [format "scan_stitch: chain %d has %d flops" $chain [llength [lindex $order $chain]]]
}

# Tie cells that now drive nothing
foreach net [lsort -unique $freed] {
    if {[$net getBTermCount] > 0} continue
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
puts "scan_stitch: $total flops in $chains chains, $lockups lockup latches"

# The new latches and tie cell join the supply nets
global_connect
