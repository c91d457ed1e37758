Drop floor of release 1.4 in the model and the testbench: a pass drops its
worst hit only with at least five hits in the mask, and the directed case
of four and five hits with one far off the track, which the edge run takes
as its last phase and the run drop_floor alone

diff --git a/tb/fit_model.sv b/tb/fit_model.sv
--- a/tb/fit_model.sv
+++ b/tb/fit_model.sv
@@ -28,6 +28,10 @@
   localparam int CHI_MAX       = 24'hFFFFFF;
   localparam int CEILING_RESET = 16'hFFFF;
 
+  // Fewest hits in the mask of a pass that drops, four before release 1.4.
+  // A fit may still ask for four, to give the segment of those releases.
+  localparam int DROP_FROM     = 5;
+
   typedef struct {
     longint v;
     int     e;
@@ -267,7 +271,8 @@
     // The fit of one candidate
     // -------------------------------------------------------------------------
 
-    static function fit_result_t fit_candidate(seed_t seed, conv_hit_t hits[$], int cut, int tol);
+    static function fit_result_t fit_candidate(seed_t seed, conv_hit_t hits[$], int cut, int tol,
+                                               int drop_from = DROP_FROM);
       fit_result_t res;
       longint y0;
       longint z0;
@@ -407,7 +412,7 @@
           return res;
         end
         res.saturations |= solve_saturations;
-        drop = (worst >= 0) && (count >= 4);
+        drop = (worst >= 0) && (count >= drop_from);
         stop = (p == 4) || (p >= 2 && !drop && abs64(chi - prev_chi) <= tol);
         chi_word = (chi > 16'hFFFE) ? 16'hFFFE : 16'(chi);
         intercept = sat((a + 4 * y0 - ((b * z0) >>> 10)) >>> 2, 16);
@@ -445,8 +450,9 @@
     return fit_math::sign_extend(x, n);
   endfunction
 
-  function automatic fit_result_t fit_candidate(seed_t seed, conv_hit_t hits[$], int cut, int tol);
-    return fit_math::fit_candidate(seed, hits, cut, tol);
+  function automatic fit_result_t fit_candidate(seed_t seed, conv_hit_t hits[$], int cut, int tol,
+                                                int drop_from = DROP_FROM);
+    return fit_math::fit_candidate(seed, hits, cut, tol, drop_from);
   endfunction
 
   // A segment is held back when its chi-square is above the ceiling
diff --git a/tb/fit_stimulus.sv b/tb/fit_stimulus.sv
--- a/tb/fit_stimulus.sv
+++ b/tb/fit_stimulus.sv
@@ -381,7 +381,8 @@
     raw_hit_t hits[$];
   } template_t;
 
-  function automatic fit_result_t template_fit(chamber ch, template_t t, int cut, int tol);
+  function automatic fit_result_t template_fit(chamber ch, template_t t, int cut, int tol,
+                                               int drop_from = DROP_FROM);
     conv_hit_t conv[$];
     seed_t     s;
     foreach (t.hits[i])
@@ -389,7 +390,7 @@
     s.slope = t.slope & 16'hFFFF;
     s.intercept = t.intercept & 16'hFFFF;
     s.id = 0;
-    return fit_candidate(s, conv, cut, tol);
+    return fit_candidate(s, conv, cut, tol, drop_from);
   endfunction
 
   // Hill climb on the geometry of the template's own entries, its drift
diff --git a/tb/segment_fitter_tb.sv b/tb/segment_fitter_tb.sv
--- a/tb/segment_fitter_tb.sv
+++ b/tb/segment_fitter_tb.sv
@@ -2798,11 +2798,16 @@
     end
     check_counters();
 
+    drop_floor_case();
+
     if (directed.size() != 0)
       fail($sformatf("%0d directed edge cases never came out", directed.size()));
     $display("%0d directed edge cases checked", directed_seen);
   endtask
 
+  // Drop floor of release 1.4, a phase of the edge run and a run of its own
+  `include "drop_floor.svh"
+
   // Table writes and reads during hit traffic
   task automatic table_window(int m, bit open);
     if (open) begin
@@ -3411,6 +3416,7 @@
       "resets":       run_resets();
       "edge":         run_edge();
       "ring_traffic": run_ring_traffic();
+      "drop_floor":   run_drop_floor();
       default:        fail({"unknown test ", test_name});
     endcase
     wait_idle();
diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,7 +60,9 @@
       "tb/fit_stimulus.sv",
       "tb/segment_fitter_tb.sv"
     ],
-    "inc": [],
+    "inc": [
+      "tests/cases"
+    ],
     "data": [],
     "seconds": 40,
     "plusargs": [
