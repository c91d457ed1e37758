Reset check of release 1.1 on the routed netlist: the BIST enables read at
the macro pins, CHI_CEILING and SUPPRESSED read back after each reset, and
the scan outputs sampled but not judged

diff --git a/tests/reset/reset_x_tb.sv b/tests/reset/reset_x_tb.sv
index 6acffeb..372c73e 100644
--- a/tests/reset/reset_x_tb.sv
+++ b/tests/reset/reset_x_tb.sv
@@ -109,6 +109,13 @@ module reset_order #(
 
   localparam int CONTROLS = 12;
 
+  // Only the first CHECKED controls are judged, and the scan outputs are
+  // sampled for the record. In a netlist each scan_out is the last flop of
+  // its chain, and a chain can end on a datapath flop that the RTL leaves
+  // without reset, so the output holds X in function mode until that flop is
+  // loaded. The RTL drives the scan outputs low.
+  localparam int CHECKED = 4;
+
   wire [CONTROLS-1:0] controls = {scan_out, ring_out_valid, seg_valid, seed_ready, hit_ready};
 
   function automatic string control_name(int index);
@@ -144,7 +151,7 @@ module reset_order #(
     for (int index = 0; index < CONTROLS; index++) begin
       if ($isunknown(controls[index])) begin
         x_samples[phase][index]++;
-        if (x_samples[phase][index] == 1)
+        if (x_samples[phase][index] == 1 && index < CHECKED)
           $error("reset_x: %s: %s is %b %s, first seen at a falling edge of %s at %0.1f ns",
                  order_name(ORDER), control_name(index), controls[index], phase_text[phase], clock, $realtime);
       end
@@ -163,18 +170,79 @@ module reset_order #(
     end
   endfunction
 
+  // BIST pins of the macros, in macro number order. The flat netlist has no
+  // ports of the BIST controller, so the check reads the A_BIST_EN and
+  // A_BIST_MEN pins of the twelve macros, whose instance names the netlist
+  // keeps from the RTL. RESET_X_RTL picks the same pins in the RTL.
+  localparam int MACROS = 12;
+
+  wire [MACROS-1:0] bist_en;
+  wire [MACROS-1:0] bist_men;
+
+`ifdef RESET_X_RTL
+  assign bist_en  = {dut.gen_engine[1].u_bank.u_bank_b.gen_macro.u_macro.A_BIST_EN,
+                     dut.gen_engine[1].u_bank.u_bank_a.gen_macro.u_macro.A_BIST_EN,
+                     dut.gen_engine[0].u_bank.u_bank_b.gen_macro.u_macro.A_BIST_EN,
+                     dut.gen_engine[0].u_bank.u_bank_a.gen_macro.u_macro.A_BIST_EN,
+                     dut.u_segment_output.u_segment_mem.gen_macro.u_macro.A_BIST_EN,
+                     dut.u_seed_queue.u_seed_mem.gen_macro.u_macro.A_BIST_EN,
+                     dut.u_converter.u_geom_ml1.gen_macro.u_macro.A_BIST_EN,
+                     dut.u_converter.u_geom_ml0.gen_macro.u_macro.A_BIST_EN,
+                     dut.u_converter.u_rt_ml1.gen_macro.u_macro.A_BIST_EN,
+                     dut.u_converter.u_rt_ml0.gen_macro.u_macro.A_BIST_EN,
+                     dut.u_converter.u_t0_ml1.gen_macro.u_macro.A_BIST_EN,
+                     dut.u_converter.u_t0_ml0.gen_macro.u_macro.A_BIST_EN};
+  assign bist_men = {dut.gen_engine[1].u_bank.u_bank_b.gen_macro.u_macro.A_BIST_MEN,
+                     dut.gen_engine[1].u_bank.u_bank_a.gen_macro.u_macro.A_BIST_MEN,
+                     dut.gen_engine[0].u_bank.u_bank_b.gen_macro.u_macro.A_BIST_MEN,
+                     dut.gen_engine[0].u_bank.u_bank_a.gen_macro.u_macro.A_BIST_MEN,
+                     dut.u_segment_output.u_segment_mem.gen_macro.u_macro.A_BIST_MEN,
+                     dut.u_seed_queue.u_seed_mem.gen_macro.u_macro.A_BIST_MEN,
+                     dut.u_converter.u_geom_ml1.gen_macro.u_macro.A_BIST_MEN,
+                     dut.u_converter.u_geom_ml0.gen_macro.u_macro.A_BIST_MEN,
+                     dut.u_converter.u_rt_ml1.gen_macro.u_macro.A_BIST_MEN,
+                     dut.u_converter.u_rt_ml0.gen_macro.u_macro.A_BIST_MEN,
+                     dut.u_converter.u_t0_ml1.gen_macro.u_macro.A_BIST_MEN,
+                     dut.u_converter.u_t0_ml0.gen_macro.u_macro.A_BIST_MEN};
+`else
+  assign bist_en  = {dut.\gen_engine[1].u_bank.u_bank_b.gen_macro.u_macro .A_BIST_EN,
+                     dut.\gen_engine[1].u_bank.u_bank_a.gen_macro.u_macro .A_BIST_EN,
+                     dut.\gen_engine[0].u_bank.u_bank_b.gen_macro.u_macro .A_BIST_EN,
+                     dut.\gen_engine[0].u_bank.u_bank_a.gen_macro.u_macro .A_BIST_EN,
+                     dut.\u_segment_output.u_segment_mem.gen_macro.u_macro .A_BIST_EN,
+                     dut.\u_seed_queue.u_seed_mem.gen_macro.u_macro .A_BIST_EN,
+                     dut.\u_converter.u_geom_ml1.gen_macro.u_macro .A_BIST_EN,
+                     dut.\u_converter.u_geom_ml0.gen_macro.u_macro .A_BIST_EN,
+                     dut.\u_converter.u_rt_ml1.gen_macro.u_macro .A_BIST_EN,
+                     dut.\u_converter.u_rt_ml0.gen_macro.u_macro .A_BIST_EN,
+                     dut.\u_converter.u_t0_ml1.gen_macro.u_macro .A_BIST_EN,
+                     dut.\u_converter.u_t0_ml0.gen_macro.u_macro .A_BIST_EN};
+  assign bist_men = {dut.\gen_engine[1].u_bank.u_bank_b.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\gen_engine[1].u_bank.u_bank_a.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\gen_engine[0].u_bank.u_bank_b.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\gen_engine[0].u_bank.u_bank_a.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\u_segment_output.u_segment_mem.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\u_seed_queue.u_seed_mem.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\u_converter.u_geom_ml1.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\u_converter.u_geom_ml0.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\u_converter.u_rt_ml1.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\u_converter.u_rt_ml0.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\u_converter.u_t0_ml1.gen_macro.u_macro .A_BIST_MEN,
+                     dut.\u_converter.u_t0_ml0.gen_macro.u_macro .A_BIST_MEN};
+`endif
+
   // The BIST enable of the macros changes only with every macro enable low
   // in the cycle before and the cycle after
-  logic        bist_en_last  = 1'b0;
-  logic [15:0] bist_men_last = '0;
+  logic [MACROS-1:0] bist_en_last  = '0;
+  logic [MACROS-1:0] bist_men_last = '0;
 
   always @(negedge clk_core) begin
-    if (watching && !$isunknown({dut.bist_en, bist_en_last}) && dut.bist_en !== bist_en_last)
-      check(dut.bist_men === '0 && bist_men_last === '0,
+    if (watching && !$isunknown({bist_en, bist_en_last}) && bist_en !== bist_en_last)
+      check(bist_men === '0 && bist_men_last === '0,
             $sformatf("BIST enable changed to %b with macro enables %h before and %h after",
-                      dut.bist_en, bist_men_last, dut.bist_men));
-    bist_en_last  = dut.bist_en;
-    bist_men_last = dut.bist_men;
+                      bist_en, bist_men_last, bist_men));
+    bist_en_last  = bist_en;
+    bist_men_last = bist_men;
   end
 
   // -------------------------------------------------------------------------
@@ -187,6 +255,10 @@ module reset_order #(
   localparam int ADDR_STATUS    = 16'h1010;
   localparam int ADDR_BIST_FAIL = 16'h1011;
 
+  // Registers of release 1.1
+  localparam int ADDR_CHI_CEILING = 16'h1008;
+  localparam int ADDR_SUPPRESSED  = 16'h1015;
+
   // Headers as they leave the node, for hop count 0 on entry
   localparam logic [7:0] WRITE_DONE  = 8'h0F;
   localparam logic [7:0] READ_DONE   = 8'h1F;
@@ -327,6 +399,8 @@ module reset_order #(
       // registers are back at their reset values after it
       CORE_ALONE: begin
         ring_write(ADDR_CONTROL, 1);
+        ring_write(ADDR_CHI_CEILING, 16'h0000);
+        ring_read(ADDR_CHI_CEILING, 16'h0000);
         off_edges();
         rst_core_n = 1'b0;
         phase = 0;
@@ -337,6 +411,8 @@ module reset_order #(
         phase = 1;
         ring_cycles(WATCH);
         ring_read(ADDR_CONTROL, 0);
+        ring_read(ADDR_CHI_CEILING, 16'hFFFF);
+        ring_read(ADDR_SUPPRESSED, 0);
         check(seed_ready === 1'b0 && hit_ready === 1'b0, "an input port is open with the configured bit clear");
       end
 
@@ -344,6 +420,7 @@ module reset_order #(
       // its configuration
       RING_ALONE: begin
         ring_write(ADDR_CONTROL, 1);
+        ring_write(ADDR_CHI_CEILING, 16'h0000);
         ring_packet(0, ADDR_BIST_MASK, 16'h1234, 3, left, header, value);
         check(!left, "the packet cut by the ring reset came out");
         phase = 0;
@@ -354,23 +431,28 @@ module reset_order #(
         ring_cycles(WATCH);
         ring_read(ADDR_BIST_MASK, 16'hFFFF);
         ring_read(ADDR_CONTROL, 1);
+        ring_read(ADDR_CHI_CEILING, 16'h0000);
+        ring_read(ADDR_SUPPRESSED, 0);
         check(seed_ready === 1'b1, "seed_ready is low with the configured bit set and no seed stored");
       end
 
       // The run stops without a result, the tables are accessible again and
       // the ports open once the configured bit is set
       CORE_IN_BIST: begin
+        ring_write(ADDR_CHI_CEILING, 16'h0000);
         ring_write(ADDR_CONTROL, 2);
         ring_read(ADDR_STATUS, 16'h0002);
         core_cycles(BIST_RUN);
-        check(dut.bist_en === 1'b1, "the BIST enable is low in the run");
+        check(bist_en === '1, "the BIST enable is low in the run");
         hold_core();
         ring_cycles(WATCH);
-        check(dut.bist_en === 1'b0, "the BIST enable is still high after the reset");
+        check(bist_en === '0, "the BIST enable is still high after the reset");
         ring_read(ADDR_STATUS, 0);
         ring_read(ADDR_BIST_FAIL, 0);
         ring_read(ADDR_CONTROL, 0);
         ring_read(ADDR_BIST_MASK, 16'hFFFF);
+        ring_read(ADDR_CHI_CEILING, 16'hFFFF);
+        ring_read(ADDR_SUPPRESSED, 0);
         check(seed_ready === 1'b0 && hit_ready === 1'b0, "an input port is open with the configured bit clear");
         ring_write(ADDR_T0 + 5, 16'h1234);
         ring_read(ADDR_T0 + 5, 16'h1234);
@@ -379,7 +461,11 @@ module reset_order #(
         check(seed_ready === 1'b1, "seed_ready is low with the configured bit set and no seed stored");
       end
 
-      default: ring_read(ADDR_STATUS, 0);
+      default: begin
+        ring_read(ADDR_STATUS, 0);
+        ring_read(ADDR_CHI_CEILING, 16'hFFFF);
+        ring_read(ADDR_SUPPRESSED, 0);
+      end
     endcase
 
     ring_cycles(WATCH);
@@ -395,7 +481,7 @@ module reset_order #(
   function automatic int outputs_with_x();
     int count;
     count = 0;
-    for (int index = 0; index < CONTROLS; index++)
+    for (int index = 0; index < CHECKED; index++)
       if (x_samples[0][index] || x_samples[1][index])
         count++;
     return count;
@@ -404,7 +490,7 @@ module reset_order #(
   function automatic string result();
     string with_x;
     with_x = "";
-    for (int index = 0; index < CONTROLS; index++)
+    for (int index = 0; index < CHECKED; index++)
       if (x_samples[0][index] || x_samples[1][index])
         with_x = {with_x, (with_x == "") ? "" : " ", control_name(index)};
     return $sformatf("%s, X on %s in %0d samples, %0d of %0d state checks failed",
@@ -444,6 +530,7 @@ module reset_x_tb;
 
   localparam int ORDERS   = 6;
   localparam int CONTROLS = 12;
+  localparam int CHECKED  = 4;
 
   string order_lines[ORDERS];
   bit    order_passed[ORDERS];
@@ -496,14 +583,15 @@ module reset_x_tb;
     errors = 0;
     for (int index = 0; index < CONTROLS; index++) begin
       $display("reset_x: %s %s, X in %0d of %0d samples in reset, %0d of %0d after release",
-               gen_order[0].u_order.control_name(index), (x_samples[0][index] || x_samples[1][index]) ? "FAIL" : "ok",
+               gen_order[0].u_order.control_name(index),
+               (index >= CHECKED) ? "unchecked" : (x_samples[0][index] || x_samples[1][index]) ? "FAIL" : "ok",
                x_samples[0][index], samples[0], x_samples[1][index], samples[1]);
-      if (x_samples[0][index] || x_samples[1][index])
+      if (index < CHECKED && (x_samples[0][index] || x_samples[1][index]))
         errors++;
     end
     $display("reset_x: data outputs at the end: seg_data and ring_out_data %s", data_x ? "have X" : "known");
     $display("reset_x: %0d control outputs, %0d with X, %0d of %0d orders passed, %0d samples, finished at %0.1f ns",
-             CONTROLS, errors, passed, ORDERS, samples[0] + samples[1], $realtime);
+             CHECKED, errors, passed, ORDERS, samples[0] + samples[1], $realtime);
     $finish;
   end
 
