# ---------------------------------------------------------------------------
# hold_buffers.tcl    Hold buffer area as a share of the cell area
# ---------------------------------------------------------------------------

# Hold repair names its cells hold*, and they are buffers or delay cells.
# Fill cells count in neither area, and macros are not standard cells.

set limit 8.0

proc finish {failures text} {
    puts "hold_buffers: [expr {$failures ? "FAIL" : "PASS"}], $text"
    exit [expr {$failures ? 1 : 0}]
}

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
    finish 1 "no readable layout in DB"
}
read_db $::env(DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [string match sg13g2_fill_* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} $name]} {
        set hold_area [expr {$hold_area + $area}]
        dict incr holds $name
    }
}
if {$cell_area == 0.0} {
    finish 1 "the layout has no standard cells"
}

dict for {name count} $holds {
    puts [format "hold_buffers: %-22s %6d" $name $count]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set text [format "%d hold buffers, %.0f um2 of %.0f um2 of cells, %.2f %%, limit %.1f %%" \
    [tcl::mathop::+ 0 {*}[dict values $holds]] $hold_area $cell_area $share $limit]
finish [expr {$share >= $limit}] $text
