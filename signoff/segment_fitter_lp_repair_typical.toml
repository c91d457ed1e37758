# ---------------------------------------------------------------------------
# segment_fitter_lp_repair_typical.toml    Power of release 1.5.1 at the typical workload
# ---------------------------------------------------------------------------

# A measurement of the power item alone (signoff run ... --only power), with
# the level's limits, the repaired copy's design file and its final layout.
# The window is given in ns, since the bench prints window figures for the
# virus and the BIST alone.
include = "signoff/segment_fitter_lp.limits.toml"
design  = "build/lp_repair/design.json"

[files]
synth = "build/lp_repair/flow/synth/segment_fitter.v"
def   = "build/lp_repair/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def"
gds   = "build/lp_repair/flow/results/ihp-sg13g2/segment_fitter/base/6_final.gds"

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

# The random run with seed 1 of the repaired bench from its first transfer
# on the hit, seed and segment ports to its last, so that the traffic's gaps
# count. make repair-power-windows reads the stretch off this copy's own
# waveform with scripts/power_windows.py: 274406.4 to 622093.2 ns, 5967
# transfers, as on the bench of 1.5.
[power]
workload = "test=random,seed=1"
from_ns  = 274400.0
to_ns    = 622100.0
mode     = "func"
