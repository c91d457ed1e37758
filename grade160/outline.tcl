# ---------------------------------------------------------------------------
# outline.tcl    Utilization of the fixed outline
# ---------------------------------------------------------------------------

# The die and core are those of release 1.1. The utilization counts flops
# at the area of the scan flop that replaces them later in this stage, as
# the block's outline does.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach {plain scan} $::env(SCAN_FLOP_MAP) {
    set scan_master($plain) [$db findMaster $scan]
}

set cell_area  0.0
set scan_extra 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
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

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area  [expr {($x1 - $x0) * ($y1 - $y0)}]
set floor_area [expr {$cell_area + $scan_extra + $macro_area}]

puts ""
puts "Fixed outline"
puts [format "  standard cells       %12.1f um2  (%d cells)" $cell_area $cell_count]
puts [format "  scan flop increase   %12.1f um2" $scan_extra]
puts [format "  macros               %12.1f um2" $macro_area]
puts [format "  area at floorplan    %12.1f um2" $floor_area]
puts [format "  core area            %12.1f um2  (%.2f x %.2f um)" $core_area [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
puts [format "  utilization          %12.2f %%" [expr {100.0 * $floor_area / $core_area}]]
puts ""
