Reset check of the compact derivative's ECO netlist, on top of the check of
release 1.1: every scan output whose chain ends on a flop that the reset
sets is judged beside the four handshake outputs, as RESET_X_SCAN_JUDGED
gives them

--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -109,12 +109,12 @@
 
   localparam int CONTROLS = 12;
 
-  // Only the first CHECKED controls are judged, and the scan outputs are
-  // sampled for the record. In a netlist each scan_out is the last flop of
-  // its chain, and a chain can end on a datapath flop that the RTL leaves
-  // without reset, so the output holds X in function mode until that flop is
-  // loaded. The RTL drives the scan outputs low.
-  localparam int CHECKED = 4;
+  // The four handshake outputs are judged, and each scan output whose chain
+  // ends on a flop that the reset sets, as RESET_X_SCAN_JUDGED gives them,
+  // one bit per chain. The other scan outputs are sampled for the record,
+  // since their chains end on datapath flops that the RTL leaves without
+  // reset, which hold X in function mode until they are loaded.
+  localparam bit [CONTROLS-1:0] JUDGED = {8'(`RESET_X_SCAN_JUDGED), 4'hF};
 
   wire [CONTROLS-1:0] controls = {scan_out, ring_out_valid, seg_valid, seed_ready, hit_ready};
 
@@ -151,7 +151,7 @@
     for (int index = 0; index < CONTROLS; index++) begin
       if ($isunknown(controls[index])) begin
         x_samples[phase][index]++;
-        if (x_samples[phase][index] == 1 && index < CHECKED)
+        if (x_samples[phase][index] == 1 && JUDGED[index])
           $error("reset_x: %s: %s is %b %s, first seen at a falling edge of %s at %0.1f ns",
                  order_name(ORDER), control_name(index), controls[index], phase_text[phase], clock, $realtime);
       end
@@ -481,8 +481,8 @@
   function automatic int outputs_with_x();
     int count;
     count = 0;
-    for (int index = 0; index < CHECKED; index++)
-      if (x_samples[0][index] || x_samples[1][index])
+    for (int index = 0; index < CONTROLS; index++)
+      if (JUDGED[index] && (x_samples[0][index] || x_samples[1][index]))
         count++;
     return count;
   endfunction
@@ -490,8 +490,8 @@
   function automatic string result();
     string with_x;
     with_x = "";
-    for (int index = 0; index < CHECKED; index++)
-      if (x_samples[0][index] || x_samples[1][index])
+    for (int index = 0; index < CONTROLS; index++)
+      if (JUDGED[index] && (x_samples[0][index] || x_samples[1][index]))
         with_x = {with_x, (with_x == "") ? "" : " ", control_name(index)};
     return $sformatf("%s, X on %s in %0d samples, %0d of %0d state checks failed",
                      (outputs_with_x() == 0 && check_errors == 0) ? "PASS" : "FAIL",
@@ -530,7 +530,8 @@
 
   localparam int ORDERS   = 6;
   localparam int CONTROLS = 12;
-  localparam int CHECKED  = 4;
+
+  localparam bit [CONTROLS-1:0] JUDGED = {8'(`RESET_X_SCAN_JUDGED), 4'hF};
 
   string order_lines[ORDERS];
   bit    order_passed[ORDERS];
@@ -584,14 +585,14 @@
     for (int index = 0; index < CONTROLS; index++) begin
       $display("reset_x: %s %s, X in %0d of %0d samples in reset, %0d of %0d after release",
                gen_order[0].u_order.control_name(index),
-               (index >= CHECKED) ? "unchecked" : (x_samples[0][index] || x_samples[1][index]) ? "FAIL" : "ok",
+               !JUDGED[index] ? "left out" : (x_samples[0][index] || x_samples[1][index]) ? "FAIL" : "ok",
                x_samples[0][index], samples[0], x_samples[1][index], samples[1]);
-      if (index < CHECKED && (x_samples[0][index] || x_samples[1][index]))
+      if (JUDGED[index] && (x_samples[0][index] || x_samples[1][index]))
         errors++;
     end
     $display("reset_x: data outputs at the end: seg_data and ring_out_data %s", data_x ? "have X" : "known");
     $display("reset_x: %0d control outputs, %0d with X, %0d of %0d orders passed, %0d samples, finished at %0.1f ns",
-             CHECKED, errors, passed, ORDERS, samples[0] + samples[1], $realtime);
+             $countones(JUDGED), errors, passed, ORDERS, samples[0] + samples[1], $realtime);
     $finish;
   end
 
