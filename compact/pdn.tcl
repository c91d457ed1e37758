# ---------------------------------------------------------------------------
# pdn.tcl    Power grid of the compact derivative
# ---------------------------------------------------------------------------

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# TopMetal1 runs north-south, carries the bulk current and reaches the
# Metal1 rails through via stacks. Metal5 runs east-west and spreads the
# current across the width. TopMetal2 belongs to the chip.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set row_height  [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0  -pitch 60.0 -offset 30.0

# Metal5 runs along the rails. A strap lies in the gap between two rails,
# clear of the via stacks that join every rail to TopMetal1 above it, so
# its width stays under the rail pitch.
set strap_pitch [expr {14 * $row_height}]
set strap_width 2.0
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -offset [expr {3.5 * $row_height}] -spacing [expr {7 * $row_height - $strap_width}]

# At the chip's taps, one near each corner and one at the centre as
# supply_taps.tcl places them, the six rows of the gap between regular
# straps that holds the tap's row take straps too, so that the gap becomes
# a band of eight straps across the tap's pin
set inset    [expr {round(0.1 * min([[$block getCoreArea] dx], [[$block getCoreArea] dy])) / double($dbu)}]
set tap_rows {}
foreach tap_y [list $inset [expr {$core_height / 2.0}] [expr {$core_height - $inset}]] {
    set gap [expr {int(floor(($tap_y / $row_height - 3.5) / 7.0))}]
    lappend tap_rows [expr {3.5 + 7 * $gap}]
}
foreach row $tap_rows {
    add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_width -pitch [expr {2 * $row_height}] \
        -offset [expr {($row + 1) * $row_height}] \
        -spacing [expr {$row_height - $strap_width}] -number_of_straps 3
}
puts "pdn: tap bands above the straps in rows $tap_rows"

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# A macro lying east-west has upright Metal4 supply pins, which dense Metal5
# straps cross
define_pdn_grid -name sram_east_west -voltage_domains CORE -macro \
    -cells {RM_IHPSG13_1P_.*} -orient {R0 R180 MX MY} -halo 2.0 -grid_over_boundary
add_pdn_stripe  -grid sram_east_west -layer Metal5 -width 2.0 -pitch 10.0 -offset 3.0
add_pdn_connect -grid sram_east_west -layers {Metal4 Metal5}
add_pdn_connect -grid sram_east_west -layers {Metal5 TopMetal1}

# A macro standing north-south has east-west Metal4 pins, which the core
# grid's TopMetal1 straps cross and reach through via stacks. The macro
# blocks only Metal1 to Metal4, so the stacks pass through Metal5 freely.
define_pdn_grid -name sram_north_south -voltage_domains CORE -macro \
    -cells {RM_IHPSG13_1P_.*} -orient {R90 R270 MXR90 MYR90} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram_north_south -layers {Metal4 TopMetal1}
