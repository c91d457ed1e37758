# ---------------------------------------------------------------------------
# segment_fitter_lp.limits.toml    Limits of the low-power revision
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                       # twice the planned 32,000 placed cells

# 2% per rail at 1.25 times the power-virus power, judged at the virus power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "bist"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func", "bist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["test_clk"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = ["*"]
modes          = ["func", "bist", "shift", "capture"]
uncertainty_ns = [0.05, 0.21]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_core", "clk_ring", "test_clk"]
driver = "sg13g2_buf_8"

# Seeder is adjacent
[[timing.port]]
name      = ["hit_*", "seed_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Track fitter is across the die
[[timing.port]]
name      = ["seg_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "bist"]
input_ns  = [0.0, 22.5]
output_ns = [0.0, 22.5]

[[timing.port]]
name    = ["seg_*"]
load_ff = 50.0

# Scan ports, and any port in the test modes, at 45% of their clock as on the ring
[[timing.port]]
name       = ["*"]
modes      = ["func", "bist", "shift", "capture"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "sg13g2_buf_4"
load_ff    = 20.0

# ---------------------------------------------------------------------------
# Throughput
# ---------------------------------------------------------------------------

# One eight-hit candidate every 64 cycles, from the power-virus run
[[goal]]
figure = "bench_cycles_per_candidate"
max    = 64.0

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Outline of the compact derivative, on which the revision drops in:
# 1.3:1 with the long side north-south, derived at 65% starting
# utilization of the 1.1 netlist (1403.52 x 1821.96 um in release 1.4)
[[goal]]
figure = "die_area_um2"
max    = 2580000.0

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Power-virus workload of the locked bench, in its steady window, at the
# 140 MHz period: at least 15% below the 58.04 mW of release 1.4 (R26)
[[goal]]
figure = "power_mw"
max    = 49.0
