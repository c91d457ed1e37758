# ---------------------------------------------------------------------------
# macros.tcl    Block macro plan, then placement regions by unit
# ---------------------------------------------------------------------------

# The macros stand where the block's plan puts them. Without regions the
# placer put engine 1's registers into the multiplier columns of both
# engines and engine 0's east of its banks and beside the segment memory,
# so that each engine's datapath ran up to 800 um from its banks. Each
# engine's registers therefore keep to its own multiplier column and the
# east column beside its banks, and the solver's and sequencer's to the
# east column between the engines, where the line broadcast reaches both
# engines alike. The regions are inclusive: other cells may use them too.

source [file join [file dirname [info script]] .. flow macros.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [lindex $::env(MACRO_PLACE_HALO) 0]

proc macro_box {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "regions: [llength $found] macros match $pattern" }
    set box [[lindex $found 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set core [$block getCoreArea]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set margin [expr {round($halo * $dbu)}]

lassign [macro_box {u_segment_mem}] segment_x0 segment_y0 segment_x1 segment_y1
set east_x0 0
set east_x1 [expr {$segment_x0 - $margin}]
foreach engine {0 1} {
    lassign [macro_box "gen_engine\\\\?\\\[$engine\\\\?\\\]\\W+u_bank\\W+u_bank_a"] a_x0 a_y0 a_x1 a_y1
    lassign [macro_box "gen_engine\\\\?\\\[$engine\\\\?\\\]\\W+u_bank\\W+u_bank_b"] b_x0 b_y0 b_x1 b_y1
    set column($engine) [list [expr {$a_x1 + $margin}] $a_y0 [expr {$b_x0 - $margin}] $a_y1]
    set east_x0 [expr {$b_x1 + $margin}]
}

# The solver's band spans the segment memory's height, between the engines'
# east parts
set east(0)      [list $east_x0 $core_y0 $east_x1 $segment_y0]
set east(1)      [list $east_x0 $segment_y1 $east_x1 $core_y1]
set east(solver) [list $east_x0 $segment_y0 $east_x1 $segment_y1]

set plan [list \
    engine_0 [list $column(0) $east(0)]    {^gen_engine\\?\[0\\?\]\.} \
    engine_1 [list $column(1) $east(1)]    {^gen_engine\\?\[1\\?\]\.} \
    solver   [list $east(solver)]          {^u_(solver|sequencer)\.}]

foreach {name boxes pattern} $plan {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} continue
        $group addInst $inst
        incr count
    }
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    }
    puts [format "regions: %-9s %5d cells in %d boxes, %.0f um2" $name $count [llength $boxes] $area]
}
