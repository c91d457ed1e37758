# ---------------------------------------------------------------------------
# outline.tcl    Die and core outline from the synthesized area
# ---------------------------------------------------------------------------

# The core holds the standard cells at the floorplan and the macros at
# OUTLINE_UTILIZATION. Flops count at the area of the scan flop that
# replaces them later in this stage, so the figure holds after the swap.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Area at the floorplan
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
    set scan_master($plain) [$db findMaster $scan]
}

set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[info exists scan_master([$master getName])]} {
        set scan $scan_master([$master getName])
        set scan_area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
        set scan_extra [expr {$scan_extra + $scan_area - $area}]
    }
}

# Core size, snapped to whole sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set utilization [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set aspect      $::env(OUTLINE_ASPECT)
set floor_area  [expr {$cell_area + $scan_extra + $macro_area}]
set core_area   [expr {$floor_area / $utilization}]
set raw_width   [expr {sqrt($core_area / $aspect)}]
set raw_height  [expr {$aspect * $raw_width}]
set sites       [expr {int(round($raw_width / $site_width))}]
set rows        [expr {int(round($raw_height / $row_height))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Margins of whole sites and Metal2 tracks across (3.36 um), of rows up
set margin_x [expr {3 * 3.36}]
set margin_y [expr {3 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts ""
puts "Outline derivation"
puts [format "  standard cells       %12.1f um2  (%d cells)" $cell_area $cell_count]
puts [format "  scan flop increase   %12.1f um2" $scan_extra]
puts [format "  macros               %12.1f um2  (%d macros)" $macro_area $macro_count]
puts [format "  area at floorplan    %12.1f um2" $floor_area]
puts [format "  core area            %12.1f um2  = %.1f / %.2f" $core_area $floor_area $utilization]
puts [format "  core width           %12.2f um   = sqrt(%.1f / %.2f), %d sites of %.2f" $core_width $core_area $aspect $sites $site_width]
puts [format "  core height          %12.2f um   = %.2f x width, %d rows of %.2f" $core_height $aspect $rows $row_height]
puts [format "  utilization          %12.2f %%    after snapping" [expr {100.0 * $floor_area / ($core_width * $core_height)}]]
puts [format "  die                  %8.2f x %.2f um, margins %.2f and %.2f" $die_width $die_height $margin_x $margin_y]
puts ""

# The floorplan step reads these two after this hook and so builds the
# outline from them, as if DIE_AREA and CORE_AREA had been set
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
