# ---------------------------------------------------------------------------
# segment_fitter_lp_repair.toml    Sign-off configuration of release 1.5.1
# ---------------------------------------------------------------------------

# The limits are the compact derivative's with the power goal. The design is
# the patched copy of release 1.4 with the power patch and the core-reset
# repair on top, whose design file make lp-repair-src writes with every path
# from the project's root.
include = "signoff/segment_fitter_lp.limits.toml"
design  = "build/lp_repair/design.json"

# The power-virus workload in its steady window; the BIST workload is judged
# with -D workload=test=bist -D window_from=bist_start_ns -D window_to=bist_end_ns
[vars]
workload    = "test=power_virus"
window_from = "virus_start_ns"
window_to   = "virus_end_ns"

# The patched RTL synthesized with the block's own settings and laid out
# anew with the compact base's settings (make lp-repair-layout)
[files]
synth = "build/lp_repair/flow/synth/segment_fitter.v"
def   = "build/lp_repair/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def"
gds   = "build/lp_repair/flow/results/ihp-sg13g2/segment_fitter/base/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen footprint
# ---------------------------------------------------------------------------

# The chip drops release 1.5.1 in where the 1.4 base sits: same outline,
# same ports, each pin on its layer with its shape and place. Every mask
# is new.
[frozen]
start  = "build/compact/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5.1 replaces the 1.4 block in the chip without a change to the chip's wiring to it"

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

# The sign-off constraints of release 1.0, which the ECO leaves as they are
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

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# ---------------------------------------------------------------------------
# Power and static drop
# ---------------------------------------------------------------------------

# The power-virus run of the patched bench, with the ceiling at its reset
# value, is the workload, from its first steady segment to its last, when
# both engines iterate four times. Each rail is fed only at its five
# TopMetal1 supply pins, one near each corner of the core and one at the
# centre, where the chip's TopMetal2 taps land.
[power]
workload = "$workload"
from_ns  = "$window_from"
to_ns    = "$window_to"
mode     = "func"
sources.VDD = [["TopMetal1",  160.08,  149.68], ["TopMetal1", 1240.08,  149.68],
               ["TopMetal1",  160.08, 1672.28], ["TopMetal1", 1240.08, 1672.28],
               ["TopMetal1",  700.08,  910.98]]
sources.VSS = [["TopMetal1",  130.08,  149.68], ["TopMetal1", 1270.08,  149.68],
               ["TopMetal1",  130.08, 1672.28], ["TopMetal1", 1270.08, 1672.28],
               ["TopMetal1",  730.08,  910.98]]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the clk_ring and clk_core trees, added by the chain stitching"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge.ack_q", "u_ring_bridge.req_q"]
reason = "four-phase request and acknowledge of the ring bridge, two stages each way"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.held_write_q", "u_ring_bridge.held_addr_q", "u_ring_bridge.held_wdata_q"]
reason = "the ring side holds the command while its request is high; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge.response_q"]
reason = "the core side holds the response while its acknowledge is high; the ring takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_rst_core_sync.stage1_q"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer of clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_rst_ring_sync.stage1_q"]
reason = "asynchronous assertion, release through the two-stage reset synchronizer of clk_ring"

# ---------------------------------------------------------------------------
# Extra bench
# ---------------------------------------------------------------------------

# The fault bench of release 1.0 on the patched copy, with the runs of the
# block's own configuration. It includes the directed case through the
# patched testbench.
[[extra_bench]]
top      = "segment_fitter_fault_tb"
files    = ["build/lp_repair/src/tb/fit_model.sv", "build/lp_repair/src/tb/fit_stimulus.sv",
            "build/lp_repair/src/tb/segment_fitter_tb.sv", "build/lp_repair/src/tb/segment_fitter_fault_tb.sv"]
inc      = ["build/lp_repair/src/tests/cases"]
plusargs = ["+test=bist",
            "+test=random +seed=1",
            "+test=bist +fault_macro=1 +fault_bit=5 +fault_value=0 +bist_fail=1",
            "+test=bist +fault_macro=6 +fault_bit=40 +fault_value=1 +bist_fail=6",
            "+test=bist +fault_macro=10 +fault_bit=63 +fault_value=1 +bist_fail=10"]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The faults of release 1.0, planted in the project's RTL, reach the patched
# copy through make lp-repair-src, which the fault target runs first
[[fault]]
patch   = "tests/faults/bist_compare_low_bits.patch"
command = "make lp-repair-bist-fault"
says    = "BIST_FAIL 0000, expected 0040"

[[fault]]
patch   = "tests/faults/bank_swap_while_fitting.patch"
command = "make lp-repair-bist-fault"
says    = "o1_fill_not_fit"

[[fault]]
patch   = "tests/faults/bist_select_with_enables.patch"
command = "make lp-repair-bist-fault"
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
