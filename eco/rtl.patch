Chi-square ceiling of release 1.1: the registers CHI_CEILING and SUPPRESSED,
and a judgement cycle after the output register takes a segment

diff --git a/rtl/config_registers.v b/rtl/config_registers.v
index 08f39fb..abc1259 100644
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -27,6 +27,7 @@ module config_registers (
     output reg  [15:0] residual_cut,
     output reg  [15:0] settle_tol,
     output wire [63:0] weight_table,
+    output reg  [15:0] chi_ceiling,
 
     output reg         bist_start,
     output reg  [15:0] bist_mask,
@@ -38,7 +39,8 @@ module config_registers (
 
     input  wire        stale_group,
     input  wire        dropped_hit,
-    input  wire        segment_sent
+    input  wire        segment_sent,
+    input  wire        segment_held
 );
 
     localparam ADDR_CONTROL      = 16'h1000;
@@ -49,11 +51,13 @@ module config_registers (
     localparam ADDR_WEIGHT_1     = 16'h1005;
     localparam ADDR_WEIGHT_2     = 16'h1006;
     localparam ADDR_WEIGHT_3     = 16'h1007;
+    localparam ADDR_CHI_CEILING  = 16'h1008;
     localparam ADDR_STATUS       = 16'h1010;
     localparam ADDR_BIST_FAIL    = 16'h1011;
     localparam ADDR_STALE_GROUPS = 16'h1012;
     localparam ADDR_DROPPED_HITS = 16'h1013;
     localparam ADDR_SEGMENTS     = 16'h1014;
+    localparam ADDR_SUPPRESSED   = 16'h1015;
 
     localparam KIND_T0   = 2'd0;
     localparam KIND_RT   = 2'd1;
@@ -65,6 +69,7 @@ module config_registers (
     reg  [15:0] stale_groups_q;
     reg  [15:0] dropped_hits_q;
     reg  [15:0] segments_q;
+    reg  [15:0] suppressed_q;
     reg         table_busy_q;
 
     assign ports_open   = configured_q;
@@ -97,11 +102,13 @@ module config_registers (
             ADDR_WEIGHT_1:     register_rdata = weight_q[1];
             ADDR_WEIGHT_2:     register_rdata = weight_q[2];
             ADDR_WEIGHT_3:     register_rdata = weight_q[3];
+            ADDR_CHI_CEILING:  register_rdata = chi_ceiling;
             ADDR_STATUS:       register_rdata = {12'd0, bist_failed, bist_done, bist_running, configured_q};
             ADDR_BIST_FAIL:    register_rdata = bist_fail;
             ADDR_STALE_GROUPS: register_rdata = stale_groups_q;
             ADDR_DROPPED_HITS: register_rdata = dropped_hits_q;
             ADDR_SEGMENTS:     register_rdata = segments_q;
+            ADDR_SUPPRESSED:   register_rdata = suppressed_q;
             default:           register_rdata = 16'd0;
         endcase
     end
@@ -167,6 +174,7 @@ module config_registers (
             weight_q[1]  <= 16'h0000;
             weight_q[2]  <= 16'h0000;
             weight_q[3]  <= 16'h0000;
+            chi_ceiling  <= 16'hFFFF;
         end else begin
             bist_start <= 1'b0;
             if (reg_write) begin
@@ -182,6 +190,7 @@ module config_registers (
                     ADDR_WEIGHT_1:     weight_q[1]  <= cmd_wdata;
                     ADDR_WEIGHT_2:     weight_q[2]  <= cmd_wdata;
                     ADDR_WEIGHT_3:     weight_q[3]  <= cmd_wdata;
+                    ADDR_CHI_CEILING:  chi_ceiling  <= cmd_wdata;
                     default: ;
                 endcase
             end
@@ -194,6 +203,7 @@ module config_registers (
             stale_groups_q <= 16'd0;
             dropped_hits_q <= 16'd0;
             segments_q     <= 16'd0;
+            suppressed_q   <= 16'd0;
         end else begin
             if (stale_group && (stale_groups_q != 16'hFFFF)) begin
                 stale_groups_q <= stale_groups_q + 16'd1;
@@ -204,6 +214,9 @@ module config_registers (
             if (segment_sent) begin
                 segments_q <= segments_q + 16'd1;
             end
+            if (segment_held) begin
+                suppressed_q <= suppressed_q + 16'd1;
+            end
         end
     end
 
diff --git a/rtl/segment_fitter.v b/rtl/segment_fitter.v
index 9f527e0..31bf5c5 100644
--- a/rtl/segment_fitter.v
+++ b/rtl/segment_fitter.v
@@ -119,6 +119,8 @@ module segment_fitter #(
     wire        stale_group;
     wire        dropped_hit;
     wire        segment_sent;
+    wire [15:0] chi_ceiling;
+    wire        segment_held;
 
     wire        bist_start;
     wire [15:0] bist_mask;
@@ -189,6 +191,7 @@ module segment_fitter #(
         .residual_cut (residual_cut),
         .settle_tol   (settle_tol),
         .weight_table (weight_table),
+        .chi_ceiling  (chi_ceiling),
         .bist_start   (bist_start),
         .bist_mask    (bist_mask),
         .bist_busy    (bist_busy),
@@ -198,7 +201,8 @@ module segment_fitter #(
         .bist_fail    (bist_fail),
         .stale_group  (stale_group),
         .dropped_hit  (dropped_hit),
-        .segment_sent (segment_sent)
+        .segment_sent (segment_sent),
+        .segment_held (segment_held)
     );
 
     // =========================================================================
@@ -343,6 +347,8 @@ module segment_fitter #(
         .seg_ready    (seg_ready),
         .retire       (retire),
         .segment_sent (segment_sent),
+        .chi_ceiling  (chi_ceiling),
+        .segment_held (segment_held),
         .bist_en      (bist_en),
         .bist_men     (bist_men[7]),
         .bist_wen     (bist_wen),
diff --git a/rtl/segment_output.v b/rtl/segment_output.v
index c530bcb..61bbd87 100644
--- a/rtl/segment_output.v
+++ b/rtl/segment_output.v
@@ -19,6 +19,9 @@ module segment_output #(
     output reg                   retire,
     output reg                   segment_sent,
 
+    input  wire [15:0]           chi_ceiling,
+    output wire                  segment_held,
+
     input  wire                  bist_en,
     input  wire                  bist_men,
     input  wire                  bist_wen,
@@ -34,6 +37,7 @@ module segment_output #(
     reg  [8:0]  write_ptr_q;
     reg  [8:0]  read_ptr_q;
     reg  [3:1]  read_q;
+    reg         judge_q;
 
     reg         mem_men_q;
     reg         mem_wen_q;
@@ -72,9 +76,9 @@ module segment_output #(
 
     // Prefetch of the head into the output register
     // A write wins the port. The next read starts once the output register is
-    // empty and no read is in flight, which keeps seg_ready off the memory
-    // port registers.
-    wire fetch = !take && (stored != 9'd0) && !seg_valid && !(|read_q);
+    // empty, no read is in flight and no segment is judged, which keeps
+    // seg_ready off the memory port registers.
+    wire fetch = !take && (stored != 9'd0) && !seg_valid && !(|read_q) && !judge_q;
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -136,15 +140,26 @@ module segment_output #(
         .bist_din  (bist_din)
     );
 
+    // Chi-square ceiling
+    // The segment is judged in the cycle after the output register takes it,
+    // so the compare starts at registers and stays off the memory read path.
+    wire above_ceiling = seg_data[47:32] > chi_ceiling;
+
+    assign segment_held = judge_q && above_ceiling;
+
     // Output register
     always @(posedge clk) begin
         if (!rst_n) begin
+            judge_q   <= 1'b0;
             seg_valid <= 1'b0;
             seg_data  <= 64'd0;
         end else begin
+            judge_q <= read_q[3];
             if (read_q[3]) begin
-                seg_valid <= 1'b1;
-                seg_data  <= mem_dout;
+                seg_data <= mem_dout;
+            end
+            if (judge_q) begin
+                seg_valid <= !above_ceiling;
             end else if (seg_ready) begin
                 seg_valid <= 1'b0;
             end
