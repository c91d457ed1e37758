# ---------------------------------------------------------------------------
# floorplan_compact.tcl    Floorplan targets of the compact derivative
# ---------------------------------------------------------------------------

# scripts/check_floorplan.tcl reads this file through FLOORPLAN_TARGETS,
# which compact/compact.mk sets for the derivative's steps.

# ---------------------------------------------------------------------------
# Outline and settings
# ---------------------------------------------------------------------------

set target(utilization)    65.0
set target(tolerance)      1.0
set target(aspect)         1.3
set target(halo)           12.0
set target(chains)         8
set target(min_layer)      Metal2
set target(max_layer)      Metal5

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# Each source of the sign-off's static drop must lie on a TopMetal1 supply
# pin of its net, and each such pin must hold a source
set target(grid_layers)    {Metal1 Metal4 Metal5 TopMetal1}
set target(supply_pins)    5
set target(supply_sources) signoff/segment_fitter_compact.toml

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set target(macros)         12
set target(arrangement)    regions

# Each macro lies inside its box (um, lower-left and upper-right corners)
# in its orientation, with its pins on the named edge. The boxes are the
# macros of compact/macros.tcl grown by about 50 um and rounded to 10 um,
# so that a macro moved by 100 um leaves its box. The core's mid-height is
# at y 910.98 um.
set target(regions) {
    # macro                              orient  pins   x0      y0      x1      y1
    u_seed_queue.u_seed_mem              R0      south     0    1630     660    1822   # west column, north end
    u_converter.u_t0_ml1                 R0      south     0    1260     300    1490   # west column, third table north of mid-height
    u_converter.u_geom_ml1               R0      south     0    1080     480    1310   # west column, second table north of mid-height
    u_converter.u_rt_ml1                 R0      south     0     910     480    1140   # west column, first table north of mid-height
    u_converter.u_rt_ml0                 MX      north     0     680     480     910   # west column, first table south of mid-height
    u_converter.u_geom_ml0               MX      north     0     510     480     740   # west column, second table south of mid-height
    u_converter.u_t0_ml0                 MX      north     0     330     300     560   # west column, third table south of mid-height
    gen_engine[1].u_bank.u_bank_a        R90     east    440     780     660    1670   # west of the engine column, north half
    gen_engine[0].u_bank.u_bank_a        R90     east    440       0     660     870   # west of the engine column, south half
    gen_engine[1].u_bank.u_bank_b        R270    west   1020     780    1250    1670   # east of the engine column, north half
    gen_engine[0].u_bank.u_bank_b        R270    west   1020       0    1250     870   # east of the engine column, south half
    u_segment_output.u_segment_mem       R90     east   1170     460    1400    1360   # east column, across mid-height
}

# At the placed stage, standard-cell area over the row area after halos in
# the engine column between the A and B banks and in the columns west and
# east of it
set target(density)        70.0

# ---------------------------------------------------------------------------
# Signal pins
# ---------------------------------------------------------------------------

# Ports by pattern, their edge, and the span along that edge in fractions
# of the die's side from its west or south end: the block's spans on the
# smaller die, with the south edge's two groups of specification, section 8.3
set target(pin_layers)     {Metal2 Metal3}
set target(clock_corner)   50.0
set target(pin_spans) [list \
    {hit_* seed_*}                          west   [expr {1 / 3.0}]  [expr {2 / 3.0}] \
    {seg_*}                                 east   [expr {1 / 3.0}]  [expr {2 / 3.0}] \
    {test_* rst_* clk_ring scan_en}         south  0.03              0.25 \
    {ring_* scan_in* scan_out*}             south  0.25              0.50]

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Spares are counted apart by their name pattern, at most about 1,100 cells.
# Every row lies within about 100 um of a cluster, and none farther than the
# reach limit. The control logic is found by the registers of its units.
set target(spares)              spare_*
set target(spare_cells)         1100
set target(spare_reach)         100
set target(spare_reach_max)     150
set target(spare_control_units) {u_sequencer u_segment_output u_ring_node u_ring_bridge u_config u_mbist}
