# ---------------------------------------------------------------------------
# segment_fitter_160.toml    Sign-off configuration of the 160 MHz grade
# ---------------------------------------------------------------------------

# The grade's limits are the block's with clk_core at 6.25 ns. The design
# file is the patched copy's with that period, which make grade-src writes.
include = "signoff/segment_fitter_160.limits.toml"
design  = "build/grade160/design.json"

# The power workload; the BIST workload is judged with -D workload=test=bist
# -D window_from=bist_start_ns -D window_to=bist_end_ns
[vars]
workload    = "test=power_virus"
window_from = "virus_start_ns"
window_to   = "virus_end_ns"

# The patched RTL synthesized against the grade's constraints, laid out by
# the block's flow with the grade's settings (make grade-final)
[files]
synth = "build/grade160/flow/synth/segment_fitter.v"
def   = "build/grade160/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def"
gds   = "build/grade160/flow/results/ihp-sg13g2/segment_fitter/base/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen footprint
# ---------------------------------------------------------------------------

# The grade takes the place of release 1.1 in the chip, so it keeps that
# layout's ports, pin shapes, pin order and outline. Cells, macros and wires
# are laid out anew.
[frozen]
start  = "build/eco/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 160 MHz grade is laid out anew on the footprint of release 1.1, so that the chip can take either grade into the same place"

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

# The block's sign-off constraints with clk_core at 6.25 ns, copied by
# make grade-constraints
[[mode]]
name = "func"
sdc  = ["build/grade160/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["build/grade160/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/grade160/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["build/grade160/constraints/capture.sdc"]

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
sources.VDD = [["TopMetal1",  160.08,  164.46], ["TopMetal1", 1360.08,  164.46],
               ["TopMetal1",  160.08, 1850.28], ["TopMetal1", 1360.08, 1850.28],
               ["TopMetal1",  760.08, 1007.37]]
sources.VSS = [["TopMetal1",  190.08,  164.46], ["TopMetal1", 1390.08,  164.46],
               ["TopMetal1",  190.08, 1850.28], ["TopMetal1", 1390.08, 1850.28],
               ["TopMetal1",  790.08, 1007.37]]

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

# The fault bench of release 1.1, with its runs and the edge run. At 6.25 ns
# with the wandering ring clock neither the bist nor the random run makes a
# fill write into a bank whose candidates the engine still holds, which the
# bank-swap fault needs to fire o1_fill_not_fit; the edge run makes one.
[[extra_bench]]
top      = "segment_fitter_fault_tb"
files    = ["build/eco/src/tb/fit_model.sv", "build/eco/src/tb/fit_stimulus.sv",
            "build/eco/src/tb/segment_fitter_tb.sv", "build/eco/src/tb/segment_fitter_fault_tb.sv"]
plusargs = ["+test=bist",
            "+test=random +seed=1",
            "+test=edge",
            "+test=bist +fault_macro=1 +fault_bit=5 +fault_value=0 +bist_fail=1",
            "+test=bist +fault_macro=6 +fault_bit=40 +fault_value=1 +bist_fail=6",
            "+test=bist +fault_macro=10 +fault_bit=63 +fault_value=1 +bist_fail=10"]

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------

# The faults of release 1.1, planted in the project's RTL, reach the patched
# copy through make eco-src, which the fault target runs first. Its runs
# take the grade's period.
[[fault]]
patch   = "tests/faults/bist_compare_low_bits.patch"
command = "make grade-bist-fault"
says    = "BIST_FAIL 0000, expected 0040"

[[fault]]
patch   = "tests/faults/bank_swap_while_fitting.patch"
command = "make grade-bist-fault"
says    = "o1_fill_not_fit"

[[fault]]
patch   = "tests/faults/bist_select_with_enables.patch"
command = "make grade-bist-fault"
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
