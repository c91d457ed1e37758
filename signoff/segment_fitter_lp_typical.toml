# ---------------------------------------------------------------------------
# segment_fitter_lp_typical.toml    Power of the low-power revision at the typical workload
# ---------------------------------------------------------------------------

# A measurement of the power item alone (signoff run ... --only power), with
# the level's limits, design and final layout. The window is given in ns,
# since the bench prints window figures for the virus and the BIST alone.
include = "signoff/segment_fitter_lp.limits.toml"
design  = "build/lowpower/design.json"

[files]
synth = "build/lowpower/flow/synth/segment_fitter.v"
def   = "build/lowpower/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def"
gds   = "build/lowpower/flow/results/ihp-sg13g2/segment_fitter/base/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The random run with seed 1 from its first transfer on the hit, seed and
# segment ports to its last (scripts/power_windows.py on its waveform), so
# that the traffic's gaps count
[power]
workload = "test=random,seed=1"
from_ns  = 274400.0
to_ns    = 622100.0
mode     = "func"
