Drop floor of release 1.4 in the model: a pass drops its worst hit only
with at least five hits in the mask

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
