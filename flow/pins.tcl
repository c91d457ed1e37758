# ---------------------------------------------------------------------------
# pins.tcl    Pin edges and spans of the block's ports
# ---------------------------------------------------------------------------

# The flow's place_pins, which runs right after this hook, orders the pins
# inside the spans below, on Metal2 at the south edge and on Metal3 at the
# west and east edges.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set middle [expr {$height / 2.0}]

# Edge, span and port patterns of each group
set groups [list \
    seeder    [format "left:%.1f-%.1f"   [expr {$middle - 0.15 * $height}] [expr {$middle + 0.15 * $height}]] {hit_* seed_*} \
    segments  [format "right:%.1f-%.1f"  [expr {$middle - 0.15 * $height}] [expr {$middle + 0.15 * $height}]] {seg_*} \
    test      [format "bottom:%.1f-%.1f" [expr {0.03 * $width}] [expr {0.25 * $width}]] {test_clk clk_ring rst_core_n rst_ring_n test_mode scan_en} \
    ring_scan [format "bottom:%.1f-%.1f" [expr {0.25 * $width}] [expr {0.50 * $width}]] {ring_* scan_in* scan_out*}]

# Core clock at the south-west corner
place_pin -pin_name clk_core -layer Metal2 -location [list 8.0 0.0] -force_to_die_boundary

foreach {name region patterns} $groups {
    set_io_pin_constraint -pin_names $patterns -region $region
    puts "pins: $name on $region"
}

# Every port must belong to one group
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    set found [expr {$port eq "clk_core"}]
    foreach {name region patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $port]} { incr found }
        }
    }
    if {$found != 1} { error "pins: port $port is in $found groups" }
}
