# ---------------------------------------------------------------------------
# segment_fitter_eco.toml    Sign-off configuration of the release 1.1 ECO
# ---------------------------------------------------------------------------

# The limits are those of the block. The design file is the patched copy's,
# which make eco-src writes with every path from the project's root.
include = "signoff/segment_fitter.limits.toml"
design  = "build/eco/design.json"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# The ECO places its cells on the routed layout of release 1.0.1, which
# keeps its ports, pin shapes and outline
[frozen]
start  = "build/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]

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
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# ---------------------------------------------------------------------------
# Extra bench
# ---------------------------------------------------------------------------

# The fault bench of release 1.0 on the patched copy, with the runs of the
# block's own configuration
[[extra_bench]]
top      = "segment_fitter_fault_tb"
files    = ["build/eco/src/tb/fit_model.sv", "build/eco/src/tb/fit_stimulus.sv",
            "build/eco/src/tb/segment_fitter_tb.sv", "build/eco/src/tb/segment_fitter_fault_tb.sv"]
plusargs = ["+test=bist",
            "+test=random +seed=1",
            "+test=bist +fault_macro=1 +fault_bit=5 +fault_value=0 +bist_fail=1",
            "+test=bist +fault_macro=6 +fault_bit=40 +fault_value=1 +bist_fail=6",
            "+test=bist +fault_macro=10 +fault_bit=63 +fault_value=1 +bist_fail=10"]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The faults of release 1.0, planted in the project's RTL, reach the patched
# copy through make eco-src, which the fault target runs first
[[fault]]
patch   = "tests/faults/bist_compare_low_bits.patch"
command = "make eco-bist-fault"
says    = "BIST_FAIL 0000, expected 0040"

[[fault]]
patch   = "tests/faults/bank_swap_while_fitting.patch"
command = "make eco-bist-fault"
says    = "o1_fill_not_fit"

[[fault]]
patch   = "tests/faults/bist_select_with_enables.patch"
command = "make eco-bist-fault"
says    = "l2_bist_en_quiet"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "fit_cos_table"
text   = ["default: begin base = 15'd0; step = 9'd0; end"]
reason = "the index is the magnitude of a 16-bit slope shifted right by 8, at most 128"

[[coverage.exclude]]
module = "fit_engine"
text   = ["PF_CALC: if (seed_issue_q) prefetch_state <= PF_READY;"]
reason = "PF_CALC follows the seed pick, and seed_issue_q is that pick registered, so it is always high in PF_CALC"

[[coverage.exclude]]
module = "fit_engine"
text   = ["default: prefetch_state <= PF_IDLE;"]
reason = "prefetch_state takes only its seven state codes"

[[coverage.exclude]]
module = "fit_solver"
text   = ["wire [5:0] shift_b_clamp = (shift_b_raw < -9'sd16) ? 6'd0 :"]
reason = "the shift of the slope is at least -16 for any hits, as Specification, section 4.6 derives from the widths of the sums"

[[coverage.exclude]]
module = "fit_solver"
text   = ["wire [5:0] shift_a_clamp = (shift_a_raw < -9'sd20) ? 6'd0 :"]
reason = "the shift of the intercept is at least -20 for any hits, as Specification, section 4.6 derives from the widths of the sums"
