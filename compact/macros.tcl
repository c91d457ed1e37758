# ---------------------------------------------------------------------------
# macros.tcl    Macro placement of the compact derivative
# ---------------------------------------------------------------------------

# Every macro must match exactly one rule below, and a plan that leaves the
# core or breaks a halo stops the floorplan before any macro is moved.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [lindex $::env(MACRO_PLACE_HALO) 0]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set middle  [expr {($core_y0 + $core_y1) / 2.0}]

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# ---------------------------------------------------------------------------
# Macros by query
# ---------------------------------------------------------------------------

# Rule name, master pattern, instance name pattern. The database may keep
# the escapes of bracketed names.
set rules {
    t0_ml0      *_256x16_*  {u_t0_ml0\M}
    t0_ml1      *_256x16_*  {u_t0_ml1\M}
    rt_ml0      *_256x32_*  {u_rt_ml0\M}
    rt_ml1      *_256x32_*  {u_rt_ml1\M}
    geom_ml0    *_256x32_*  {u_geom_ml0\M}
    geom_ml1    *_256x32_*  {u_geom_ml1\M}
    seed_mem    *_256x48_*  {u_seed_mem\M}
    segment_mem *_256x64_*  {u_segment_mem\M}
    bank        *_256x64_*  {gen_engine\\?\[(\d+)\\?\]\W+u_bank\W+u_bank_([ab])\M}
}

set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set matched {}
    foreach {rule master_pattern name_pattern} $rules {
        if {![string match $master_pattern [$master getName]]} continue
        if {![regexp $name_pattern [$inst getName] -> engine side]} continue
        lappend matched $rule
        if {$rule eq "bank"} {
            dict set banks $engine $side $inst
        } else {
            if {[info exists macro($rule)]} { error "macros: two macros match $rule" }
            set macro($rule) $inst
        }
    }
    if {[llength $matched] != 1} {
        error "macros: [$inst getName] ([$master getName]) matches [llength $matched] rules"
    }
}
foreach {rule master_pattern name_pattern} $rules {
    if {$rule ne "bank" && ![info exists macro($rule)]} { error "macros: no macro matches $rule" }
}
if {[dict size $banks] < 1 || [dict size $banks] > 2} {
    error "macros: the centre column holds one or two engines, found [dict size $banks]"
}

# ---------------------------------------------------------------------------
# Placement plan
# ---------------------------------------------------------------------------

# Size of a master in microns as placed: {width height}
proc placed_size {inst orient} {
    set master [$inst getMaster]
    set dbu    [[$inst getBlock] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$orient in {R90 R270 MXR90 MYR90}} { return [list $height $width] }
    return [list $width $height]
}

# Each entry: instance, orientation, lower-left x and y
set plan {}

# West column: tables stacked away from the pipeline band at mid-height,
# long side east-west. The north ones stand upright with their pins (south
# edge) facing the band, the south ones are mirrored to face it too.
#
# Two stacked tables of one width leave only halos between them, and the
# outer table's pins would face a channel without rows: its read data then
# ran 300 to 450 um to the first cell, past the SRAM outputs' load limit.
# Each gap in the stack therefore holds a few rows for the capture
# registers beyond the two halos.
set pipeline_band $::env(COMPACT_PIPELINE_BAND)
set pin_channel   [expr {8 * $row_height}]
set north_y [expr {$middle + $pipeline_band / 2.0 + $halo}]
set south_y [expr {$middle - $pipeline_band / 2.0 - $halo}]
set west_edge $core_x0
foreach name {rt_ml1 geom_ml1 t0_ml1} {
    lassign [placed_size $macro($name) R0] width height
    set y [expr {ceil(($north_y - $core_y0) / $row_height) * $row_height + $core_y0}]
    lappend plan [list $macro($name) R0 $west_edge $y]
    set north_y [expr {$y + $height + 2 * $halo + $pin_channel}]
}
foreach name {rt_ml0 geom_ml0 t0_ml0} {
    lassign [placed_size $macro($name) MX] width height
    set y [expr {floor(($south_y - $height - $core_y0) / $row_height) * $row_height + $core_y0}]
    lappend plan [list $macro($name) MX $west_edge $y]
    set south_y [expr {$y - 2 * $halo - $pin_channel}]
}

# Seed memory at the north end of the west column, facing the tables
lassign [placed_size $macro(seed_mem) R0] seed_width seed_height
set seed_y [expr {floor(($core_y1 - $seed_height - $core_y0) / $row_height) * $row_height + $core_y0}]
lappend plan [list $macro(seed_mem) R0 $west_edge $seed_y]

# Centre column: each engine's banks as north-south strips, bank_a west of
# the engine column with its pins east (R90), bank_b east of it with its
# pins west (R270). The engine column holds both engines, the solver and the
# sequencer, so that no bank lies between an engine and the solver. Bank A
# stands two halos east of the tables, bank B two halos west of the segment
# memory, and the engine column takes the width between them.
set table_east 0.0
foreach name {t0_ml0 t0_ml1 rt_ml0 rt_ml1 geom_ml0 geom_ml1} {
    lassign [placed_size $macro($name) R0] width height
    set table_east [expr {max($table_east, $core_x0 + $width)}]
}
lassign [placed_size [dict get $banks 0 a] R90] bank_width bank_height
lassign [placed_size $macro(segment_mem) R90] segment_width segment_height

# East column: the segment memory at mid-height with its pins east, beyond
# its halo the rows of the segment output beside the seg_* pins
set output_rows $::env(COMPACT_OUTPUT_ROWS)
set segment_x [expr {floor(($core_x1 - $output_rows - $halo - $segment_width - $core_x0) / $site_width) * $site_width + $core_x0}]
set segment_y [expr {floor(($middle - $segment_height / 2.0 - $core_y0) / $row_height) * $row_height + $core_y0}]

set west_rows $::env(COMPACT_WEST_ROWS)
set bank_a_x [expr {ceil(($table_east + 2 * $halo + $west_rows - $core_x0) / $site_width) * $site_width + $core_x0}]
set bank_b_x [expr {floor(($segment_x - 2 * $halo - $bank_width - $core_x0) / $site_width) * $site_width + $core_x0}]
set engine_width [expr {$bank_b_x - $halo - ($bank_a_x + $bank_width + $halo)}]
if {$engine_width < 5 * $halo} {
    error [format "macros: the engine column is %.1f um wide, under five halos" $engine_width]
}

# The banks stand as far south as the halo lets them, so that the rows
# between engine 1's banks and the seed memory take the solver's and the
# seed queue's wires westward
set engine0_y [expr {ceil(($core_y0 + $halo - $core_y0) / $row_height) * $row_height + $core_y0}]
set engine1_y [expr {ceil(($engine0_y + $bank_height + 2 * $halo - $core_y0) / $row_height) * $row_height + $core_y0}]
lassign [placed_size $macro(seed_mem) R0] seed_width seed_height
set seed_gap [expr {$seed_y - ($engine1_y + $bank_height)}]
if {$bank_a_x < $core_x0 + $seed_width + 2 * $halo && $seed_gap < 2 * $halo} {
    error [format "macros: engine 1's banks reach %.1f um below the seed memory, under two halos" $seed_gap]
}

dict for {engine sides} $banks {
    set y [expr {$engine == 0 ? $engine0_y : $engine1_y}]
    lappend plan [list [dict get $sides a] R90  $bank_a_x $y]
    lappend plan [list [dict get $sides b] R270 $bank_b_x $y]
}
lappend plan [list $macro(segment_mem) R90 $segment_x $segment_y]

# ---------------------------------------------------------------------------
# Checks and placement
# ---------------------------------------------------------------------------

set boxes {}
foreach entry $plan {
    lassign $entry inst orient x y
    lassign [placed_size $inst $orient] width height
    set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        error [format "macros: [$inst getName] at (%.2f %.2f)-(%.2f %.2f) leaves the core" $x0 $y0 $x1 $y1]
    }
    foreach {other other_box} $boxes {
        lassign $other_box u0 v0 u1 v1
        set gap [expr {max($u0 - $x1, $x0 - $u1, $v0 - $y1, $y0 - $v1)}]
        if {$gap < 2 * $halo - 1e-6} {
            error [format "macros: [$inst getName] and $other are %.2f um apart, under two halos" $gap]
        }
    }
    lappend boxes [$inst getName] $box
}

foreach entry $plan {
    lassign $entry inst orient x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set_macro_halo -macro_name [$inst getName] -halo [list $halo $halo]
    $inst setPlacementStatus FIRM
    puts [format "macros: %-48s %-5s (%8.2f %8.2f)" [$inst getName] $orient $x $y]
}
puts [format "macros: engine column %.1f um of rows between the banks' halos, west channel %.1f um, segment output %.1f um, %.1f um from engine 1's banks to the seed memory" \
    $engine_width $west_rows $output_rows $seed_gap]
