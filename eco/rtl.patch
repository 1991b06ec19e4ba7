diff --git a/rtl/trq_ctrl.sv b/rtl/trq_ctrl.sv
index 45b834e..dc82522 100644
--- a/rtl/trq_ctrl.sv
+++ b/rtl/trq_ctrl.sv
@@ -59,6 +59,7 @@ module trq_ctrl
 
   // fields that control and the later units read
   typedef struct packed {
+    logic low_rounding;
     logic [1:0] plane;
     logic [2:0] log2_size;
     logic [11:2] x;
@@ -88,13 +89,13 @@ module trq_ctrl
   logic issue;
 
   always_comb begin
-    arrived = {disp_desc.plane, disp_desc.log2_size, disp_desc.x[11:2], disp_desc.y[11:2], disp_desc.mode,
-               disp_desc.qp_out, disp_desc.pass, disp_desc.strong_smooth, disp_desc.avail_left,
+    arrived = {disp_desc.low_rounding, disp_desc.plane, disp_desc.log2_size, disp_desc.x[11:2], disp_desc.y[11:2],
+               disp_desc.mode, disp_desc.qp_out, disp_desc.pass, disp_desc.strong_smooth, disp_desc.avail_left,
                disp_desc.avail_above, disp_desc.avail_corner, disp_desc.new_picture};
     head_valid = held_valid || disp_valid;
     head = '0;
-    {head.plane, head.log2_size, head.x[11:2], head.y[11:2], head.mode, head.qp_out, head.pass, head.strong_smooth,
-     head.avail_left, head.avail_above, head.avail_corner, head.new_picture} = held_valid ? held : arrived;
+    {head.low_rounding, head.plane, head.log2_size, head.x[11:2], head.y[11:2], head.mode, head.qp_out, head.pass,
+     head.strong_smooth, head.avail_left, head.avail_above, head.avail_corner, head.new_picture} = held_valid ? held : arrived;
     head_switched = held_valid && held_switched;
     head_luma = (head.plane == PLANE_Y);
     head_cx = head_luma ? head.x[11:6] : head.x[10:5];
diff --git a/rtl/trq_fwd_xform.sv b/rtl/trq_fwd_xform.sv
index ae47712..242c24f 100644
--- a/rtl/trq_fwd_xform.sv
+++ b/rtl/trq_fwd_xform.sv
@@ -40,8 +40,9 @@ module trq_fwd_xform #(
   localparam int DESC_DEPTH = 4;
 
   // Only the fields read further on are carried: the requantizer reads the size,
-  // qp_out and pass, and reconstruction the plane, x from bit 2 and y bits 2 to 5.
+  // qp_out, pass and the rounding choice, and reconstruction the plane, x from bit 2 and y bits 2 to 5.
   typedef struct packed {
+    logic low_rounding;
     logic [1:0] plane;
     logic [2:0] log2_size;
     logic [11:2] x;
@@ -1035,6 +1036,7 @@ module trq_fwd_xform #(
     coef_desc.y[5:2] = out_desc.y;
     coef_desc.qp_out = out_desc.qp_out;
     coef_desc.pass = out_desc.pass;
+    coef_desc.low_rounding = out_desc.low_rounding;
   end
 
   assign coef_data = ~coef_data_inverted;
@@ -1099,7 +1101,7 @@ module trq_fwd_xform #(
   // descriptor queue, inverted like the beat queue
   always_ff @(posedge clk) begin
     if (desc_push) begin
-      desc_queue[desc_tail] <= ~{pred_desc.plane, pred_desc.log2_size, pred_desc.x[11:2], pred_desc.y[5:2],
+      desc_queue[desc_tail] <= ~{pred_desc.low_rounding, pred_desc.plane, pred_desc.log2_size, pred_desc.x[11:2], pred_desc.y[5:2],
                                  pred_desc.qp_out, pred_desc.pass};
     end
   end
diff --git a/rtl/trq_pkg.sv b/rtl/trq_pkg.sv
index be39a47..0450fca 100644
--- a/rtl/trq_pkg.sv
+++ b/rtl/trq_pkg.sv
@@ -14,6 +14,7 @@ package trq_pkg;
   localparam logic [1:0] PLANE_CR = 2'd2;
 
   typedef struct packed {
+    logic low_rounding;
     logic [1:0] plane;
     logic [2:0] log2_size;
     logic [11:0] x;
diff --git a/rtl/trq_pred.sv b/rtl/trq_pred.sv
index 45f4471..1ce01e2 100644
--- a/rtl/trq_pred.sv
+++ b/rtl/trq_pred.sv
@@ -147,6 +147,7 @@ module trq_pred
   logic [5:2] desc_y_q;
   logic [5:0] desc_qp_q;
   logic desc_pass_q;
+  logic desc_low_rounding_q;
   logic [2:0] log2_q;
   logic [5:0] size_q;
   logic [1:0] plane_q;
@@ -997,6 +998,7 @@ module trq_pred
   logic [5:2] out_y_q;
   logic [5:0] out_qp_q;
   logic out_pass_q;
+  logic out_low_rounding_q;
 
   assign pred_data = {pred_lane[3], pred_lane[2], pred_lane[1], pred_lane[0]};
 
@@ -1009,6 +1011,7 @@ module trq_pred
     pred_desc.y[5:2] = out_y_q;
     pred_desc.qp_out = out_qp_q;
     pred_desc.pass = out_pass_q;
+    pred_desc.low_rounding = out_low_rounding_q;
   end
 
   always_ff @(posedge clk) begin
@@ -1030,6 +1033,7 @@ module trq_pred
         out_y_q <= desc_y_q;
         out_qp_q <= desc_qp_q;
         out_pass_q <= desc_pass_q;
+        out_low_rounding_q <= desc_low_rounding_q;
       end
       for (int j = 0; j < LANES; j++) begin
         logic signed [17:0] value;
@@ -1314,6 +1318,7 @@ module trq_pred
       desc_y_q <= iss_desc.y[5:2];
       desc_qp_q <= iss_desc.qp_out;
       desc_pass_q <= iss_desc.pass;
+      desc_low_rounding_q <= iss_desc.low_rounding;
       log2_q <= iss_log2;
       size_q <= 6'd1 << iss_log2;
       plane_q <= iss_desc.plane;
diff --git a/rtl/trq_requant.sv b/rtl/trq_requant.sv
index 3d0ce0f..832e02d 100644
--- a/rtl/trq_requant.sv
+++ b/rtl/trq_requant.sv
@@ -378,6 +378,7 @@ module trq_requant
   logic [6:0] scale_d [4];
   logic [3:0] shift_d [5];
   logic [3:0] qbits [3];
+  logic low_rounding;
   // qbits are held less 16
   // Each delay line alternates polarity from stage to stage, so the inverted flop output feeds the next
   // stage directly. Odd coef stages, kept_level stages 0 and 2, scale_d stages 1 and 3, even shift_d
@@ -414,6 +415,7 @@ module trq_requant
     scale_d[0] <= coef_desc.pass ? 7'd0 : level_scale(out_qp_rem);
     shift_d[0] <= ~4'(4'd6 + {1'b0, coef_desc.log2_size} - out_qp_div[3:0]);
     qbits[0] <= ~4'(4'd5 + out_qp_div[3:0] - {1'b0, coef_desc.log2_size});
+    low_rounding <= coef_desc.low_rounding;
     for (int stage = 1; stage < 4; stage++) begin
       scale_d[stage] <= ~scale_d[stage-1];
     end
@@ -429,7 +431,8 @@ module trq_requant
   logic [20:0] part [2][3];
   logic [25:0] offset_sign [2];
 
-  assign offset = 26'(15'(8'd171) << 7) << ~qbits[0];
+  // rounding offset of one third (171) or one sixth (85), in 512ths
+  assign offset = 26'(15'(low_rounding ? 8'd85 : 8'd171) << 7) << ~qbits[0];
 
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 2; lane++) begin
diff --git a/rtl/trq_unpack.sv b/rtl/trq_unpack.sv
index fd0f55a..40d8fe6 100644
--- a/rtl/trq_unpack.sv
+++ b/rtl/trq_unpack.sv
@@ -144,6 +144,7 @@ module trq_unpack
   logic [6:0] delta_y;
   logic [6:0] delta_cb;
   logic [6:0] delta_cr;
+  logic low_rounding;
   logic [11:0] pic_width;
   logic [11:0] pic_height;
 
@@ -356,6 +357,7 @@ module trq_unpack
       delta_y <= '0;
       delta_cb <= '0;
       delta_cr <= '0;
+      low_rounding <= 1'b0;
       pic_width <= '0;
       pic_height <= '0;
     end else begin
@@ -364,6 +366,7 @@ module trq_unpack
         delta_y <= beat[10:4];
         delta_cb <= beat[17:11];
         delta_cr <= beat[24:18];
+        low_rounding <= beat[25];
       end
       if (picture_take) begin
         have_picture <= 1'b1;
@@ -411,6 +414,7 @@ module trq_unpack
   logic [15:0] desc_avail_above;
   logic desc_avail_corner;
   logic desc_new_picture;
+  logic desc_low_rounding;
 
   logic header_clk;
 
@@ -434,6 +438,7 @@ module trq_unpack
     desc_avail_above <= avail_above;
     desc_avail_corner <= avail_corner;
     desc_new_picture <= new_picture;
+    desc_low_rounding <= low_rounding;
   end
 
   always_comb begin
@@ -450,6 +455,7 @@ module trq_unpack
     disp_desc.avail_above = desc_avail_above;
     disp_desc.avail_corner = desc_avail_corner;
     disp_desc.new_picture = desc_new_picture;
+    disp_desc.low_rounding = desc_low_rounding;
   end
 
   // order queue
