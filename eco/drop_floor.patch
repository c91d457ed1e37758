Drop floor of release 1.4: a pass drops its worst hit only with at least
five hits in the mask, so that no hit is dropped below four

diff --git a/rtl/iteration_sequencer.v b/rtl/iteration_sequencer.v
--- a/rtl/iteration_sequencer.v
+++ b/rtl/iteration_sequencer.v
@@ -82,7 +82,9 @@
             wire [23:0] chi_step = chi_diff[24] ? (24'd0 - chi_diff[23:0]) : chi_diff[23:0];
 
             wire unfit   = solve_singular || ((pass == 2'd0) && (count < 4'd3));
-            wire drop    = worst_valid[g] && (count >= 4'd4);
+            // No hit is dropped below four, which the track fitter's
+            // resolution model needs, so a pass drops only from five.
+            wire drop    = worst_valid[g] && (count >= 4'd5);
             wire settled = (pass != 2'd0) && !drop && (chi_step <= {8'd0, settle_tol});
 
             wire at_decide  = (engine_phase == PHASE_DECIDE);
