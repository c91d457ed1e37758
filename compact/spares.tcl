# ---------------------------------------------------------------------------
# spares.tcl    Spare cell clusters for metal-only changes
# ---------------------------------------------------------------------------

# Clusters stand on a staggered grid over the rows, with extra ones between
# the grid points near the control logic. Each is placed on legal sites and
# marked FIRM before the main global placement, so that the placer and the
# legalizer work round it and no later step moves it. The scan chains are
# stitched before this step, so the spare flip-flops stay off them.

# The flow sources this script inside a procedure, so the variables that
# the procedures below read are declared global
global rows taken site_width row_height search first_width second_width cluster_width \
       control_registers near_logic samples

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Cluster contents, first row then second row. One inverter suffices,
# since a spare NAND2 or NOR2 with its inputs joined is another.

set cluster_cells {
    dff   sg13g2_sdfrbpq_1
    mux2  sg13g2_mux2_1
    tie0  sg13g2_tielo
    tie1  sg13g2_tielo
    inv   sg13g2_inv_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    aoi21 sg13g2_a21oi_1
    oai21 sg13g2_o21ai_1
    xor2  sg13g2_xor2_1
    xnor2 sg13g2_xnor2_1
    buf4  sg13g2_buf_4
    diode sg13g2_antennanp
    tie2  sg13g2_tielo
}
set first_row_cells 4
set tie_fanout      8

# Plan: cluster centres by k-means over samples of the rows, so that the
# farthest row site is as close to a cluster as the count allows. Samples
# near the control logic weigh more, which draws clusters to it, since late
# fixes gather there. Extra clusters follow near the control logic while it
# has fewer clusters for its rows than the rest.

set grid_clusters   $::env(SPARE_CLUSTERS)
set max_clusters    $::env(SPARE_CLUSTERS_MAX)
set sample_pitch    [expr {round(20.0 * $dbu)}]
set row_step        4
set near_logic      [expr {round(100.0 * $dbu)}]
set control_weight  $::env(SPARE_CONTROL_WEIGHT)
set search          [expr {round(40.0 * $dbu)}]
set control_units   {u_sequencer u_segment_output u_ring_node u_ring_bridge u_config u_mbist}

# Rows and the sites that fixed cells already hold

set site_width 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 4] - [lindex $rows 0 0]}]

set taken [dict create]
proc take {y x0 x1} {
    dict lappend ::taken $y [list $x0 $x1]
}
proc is_free {y x0 x1} {
    if {![dict exists $::taken $y]} {
        return 1
    }
    foreach span [dict get $::taken $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        take $y [$box xMin] [$box xMax]
    }
}

# Row samples, and which of them lie near the control logic by the
# registers of its units after the first global placement

set control_registers {}
foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] .] 0] ni $control_units} continue
    if {[[$inst getMaster] getName] ni $::env(SCAN_FLOP_MAP)} continue
    lappend control_registers [$inst getLocation]
}

proc is_near {x y} {
    foreach register $::control_registers {
        if {abs([lindex $register 0] - $x) <= $::near_logic && abs([lindex $register 1] - $y) <= $::near_logic} {
            return 1
        }
    }
    return 0
}

set samples {}
set row_lines [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
set sampled_lines {}
set index 0
foreach y $row_lines {
    if {$index % $row_step == 0} {
        dict set sampled_lines $y 1
    }
    incr index
}
foreach row $rows {
    lassign $row y x0 x1
    if {![dict exists $sampled_lines $y]} continue
    for {set x $x0} {$x <= $x1} {incr x $sample_pitch} {
        lappend samples [list $x $y [is_near $x $y]]
    }
}

proc nearest {x y centres} {
    set best -1
    set best_distance 0
    set index 0
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

# Farthest-point start, then k-means

set centres [list [lrange [lindex $samples 0] 0 1]]
set distances [lmap sample $samples {expr {hypot([lindex $sample 0] - [lindex $centres 0 0], [lindex $sample 1] - [lindex $centres 0 1])}}]
while {[llength $centres] < $grid_clusters} {
    set far 0
    set index 0
    foreach distance $distances {
        if {$distance > [lindex $distances $far]} {
            set far $index
        }
        incr index
    }
    set centre [lrange [lindex $samples $far] 0 1]
    lappend centres $centre
    set distances [lmap sample $samples distance $distances {
        expr {min($distance, hypot([lindex $sample 0] - [lindex $centre 0], [lindex $sample 1] - [lindex $centre 1]))}
    }]
}

for {set iteration 0} {$iteration < 20} {incr iteration} {
    set sums [lrepeat [llength $centres] {0 0 0}]
    foreach sample $samples {
        lassign $sample x y near
        set weight [expr {$near ? $control_weight : 1}]
        set owner [lindex [nearest $x $y $centres] 0]
        lassign [lindex $sums $owner] sum_x sum_y count
        lset sums $owner [list [expr {$sum_x + $weight * $x}] [expr {$sum_y + $weight * $y}] [expr {$count + $weight}]]
    }
    set centres [lmap centre $centres sum $sums {
        lassign $sum sum_x sum_y count
        expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $centre}
    }]
}

# Extra clusters near the control logic

proc density_gap {centres} {
    set near_samples 0
    foreach sample $::samples {
        incr near_samples [lindex $sample 2]
    }
    set near_clusters 0
    foreach centre $centres {
        incr near_clusters [is_near {*}$centre]
    }
    set other_samples  [expr {[llength $::samples] - $near_samples}]
    set other_clusters [expr {[llength $centres] - $near_clusters}]
    return [expr {double($other_clusters) / $other_samples - double($near_clusters) / $near_samples}]
}

while {[llength $centres] < $max_clusters && [density_gap $centres] > 0} {
    set far -1
    set far_distance 0
    foreach sample $samples {
        if {![lindex $sample 2]} continue
        set distance [lindex [nearest [lindex $sample 0] [lindex $sample 1] $centres] 1]
        if {$distance > $far_distance} {
            set far [lrange $sample 0 1]
            set far_distance $distance
        }
    }
    lappend centres $far
}
set points {}
set index 0
foreach centre $centres {
    lappend points [list {*}$centre [expr {$index < $grid_clusters ? "grid" : "control"}]]
    incr index
}

# Legal place of a cluster: two adjacent rows with a free span each

set widths {}
foreach {type master_name} $cluster_cells {
    lappend widths [[$db findMaster $master_name] getWidth]
}
set first_width  0
set second_width 0
set index 0
foreach width $widths {
    if {$index < $first_row_cells} {
        incr first_width $width
    } else {
        incr second_width $width
    }
    incr index
}
set cluster_width [expr {max($first_width, $second_width)}]

proc row_at {y x0 x1} {
    foreach row $::rows {
        if {[lindex $row 0] == $y && [lindex $row 1] <= $x0 && [lindex $row 2] >= $x1} {
            return $row
        }
    }
    return ""
}

proc find_spot {px py} {
    set best ""
    set best_cost 0
    foreach row $::rows {
        lassign $row y x0 x1
        if {abs($y - $py) > $::search} continue
        set upper_y [expr {$y + $::row_height}]
        set start [expr {$px - $::cluster_width / 2}]
        set start [expr {$x0 + (($start - $x0) / $::site_width) * $::site_width}]
        for {set step 0} {$step * $::site_width <= $::search} {incr step} {
            set found ""
            foreach x [list [expr {$start + $step * $::site_width}] [expr {$start - $step * $::site_width}]] {
                if {$x < $x0 || $x + $::cluster_width > $x1} continue
                if {[row_at $upper_y $x [expr {$x + $::cluster_width}]] eq ""} continue
                if {![is_free $y $x [expr {$x + $::first_width}]]} continue
                if {![is_free $upper_y $x [expr {$x + $::second_width}]]} continue
                set found $x
                break
            }
            if {$found eq ""} continue
            set cost [expr {abs($found - $px) + abs($y - $py)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $found $y $upper_y]
                set best_cost $cost
            }
            break
        }
    }
    return $best
}

# Clusters

set clusters {}
foreach point $points {
    if {[llength $clusters] >= $max_clusters} break
    lassign $point px py kind
    set spot [find_spot $px $py]
    if {$spot eq ""} {
        puts [format "spares: no free sites within %.0f um of (%.1f, %.1f)" \
                  [expr {double($search) / $dbu}] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
        continue
    }
    lassign $spot x y upper_y
    take $y $x [expr {$x + $first_width}]
    take $upper_y $x [expr {$x + $second_width}]
    lappend clusters [list $x $y $upper_y $kind]
}

set spare_cells 0
set spare_area 0
set index 0
foreach cluster $clusters {
    lassign $cluster x y upper_y kind
    set prefix [format "spare_%02d" $index]
    set cell_index 0
    set cursor $x
    set ties {}
    set inputs {}
    set fixed_cells {}
    foreach {type master_name} $cluster_cells {
        if {$cell_index == $first_row_cells} {
            set cursor $x
        }
        set row_y [expr {$cell_index < $first_row_cells ? $y : $upper_y}]
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$type]
        $inst setOrient [lindex [row_at $row_y $cursor [expr {$cursor + [$master getWidth]}]] 3]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        incr cursor [$master getWidth]
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        if {[string match tie* $type]} {
            lappend ties $inst
        } elseif {$type ne "diode"} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        if {$type ne "dff"} {
            lappend fixed_cells $inst
        }
        incr cell_index
    }

    # Inputs tied low, at most eight on a tie cell. The nets take names of
    # their own, since a net named as its tie cell is not annotated by
    # the sign-off's timer.
    if {[llength $inputs] > [llength $ties] * $tie_fanout} {
        error "spares: $prefix has [llength $inputs] inputs for [llength $ties] tie cells"
    }
    set tie_index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block ${prefix}_low$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie_index * $tie_fanout}] [expr {$tie_index * $tie_fanout + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr tie_index
    }

    # dont_touch only after the ties are wired, and never on the flip-flop,
    # which the clock tree builder must be free to pass over
    foreach inst $fixed_cells {
        $inst setDoNotTouch 1
    }
    incr index
}

global_connect

# Report

set grid_clusters 0
foreach cluster $clusters {
    if {[lindex $cluster 3] eq "grid"} {
        incr grid_clusters
    }
}
puts [format "spares: %d clusters (%d on the grid, %d near control logic), %d cells, %.0f um2" \
          [llength $clusters] $grid_clusters [expr {[llength $clusters] - $grid_clusters}] \
          $spare_cells [expr {double($spare_area) / $dbu / $dbu}]]
