# ---------------------------------------------------------------------------
# floorplan_block.tcl    Floorplan targets of the block's layouts
# ---------------------------------------------------------------------------

# The floorplan of release 1.0.1, which 1.1 and the 160 MHz grade keep.
# scripts/check_floorplan.tcl reads this file unless FLOORPLAN_TARGETS
# names another.

# ---------------------------------------------------------------------------
# Outline and settings
# ---------------------------------------------------------------------------

set target(utilization)    53.0
set target(tolerance)      1.0
set target(aspect)         1.3
set target(halo)           40.0
set target(chains)         8
set target(min_layer)      Metal2
set target(max_layer)      Metal5

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set target(grid_layers)    {Metal1 Metal4 Metal5 TopMetal1}
set target(supply_pins)    5

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Tables and seed memory in the west third, the segment memory in the east
# third, each engine's banks facing the multiplier column between them
set target(macros)         12
set target(arrangement)    columns

# ---------------------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------------------

# Ports by pattern, their edge, and the span along that edge in fractions
# of the die's side from its west or south end
set target(pin_layers)     {Metal2 Metal3}
set target(clock_corner)   50.0
set target(pin_spans) [list \
    {hit_* seed_*}                          west   [expr {1 / 3.0}]  [expr {2 / 3.0}] \
    {seg_*}                                 east   [expr {1 / 3.0}]  [expr {2 / 3.0}] \
    {ring_* scan_* test_* rst_* clk_ring}   south  0.0               1.0]
