# ---------------------------------------------------------------------------
# outline.tcl    Die and core of the 1.4 base
# ---------------------------------------------------------------------------

# The revision drops in where the 1.4 base sits, so its die is that of the
# base's final DEF, and its core keeps the block's margins (flow/outline.tcl).
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set start $::env(LOWPOWER_START_DEF)

set handle [open $start]
set text [read $handle 20000]
close $handle
if {![regexp {\nUNITS DISTANCE MICRONS (\d+)} $text -> start_dbu]} {
    error "outline: no UNITS in $start"
}
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y]} {
    error "outline: no DIEAREA from the origin in $start"
}
set die_width  [expr {double($die_x) / $start_dbu}]
set die_height [expr {double($die_y) / $start_dbu}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x   [expr {3 * 3.36}]
set margin_y   [expr {3 * $row_height}]

# Area at the floorplan, scan flops at their final size
foreach {plain scan} $::env(SCAN_FLOP_MAP) {
    set scan_master($plain) [$db findMaster $scan]
}
set floor_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists scan_master([$master getName])]} {
        set master $scan_master([$master getName])
    }
    set floor_area [expr {$floor_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]

puts ""
puts "Outline of the 1.4 base"
puts [format "  die                  %8.2f x %.2f um from %s" $die_width $die_height [file tail $start]]
puts [format "  area at floorplan    %12.1f um2" $floor_area]
puts [format "  utilization          %12.2f %%" [expr {100.0 * $floor_area / ($core_width * $core_height)}]]
puts ""

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
