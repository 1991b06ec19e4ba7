--- a/rtl/trq_requant.sv
+++ b/rtl/trq_requant.sv
@@ -379,6 +379,7 @@
   logic [3:0] shift_d [5];
   logic [3:0] qbits [3];
   logic low_rounding;
+  logic low_rounding_early;
   // qbits are held less 16
   // Each delay line alternates polarity from stage to stage, so the inverted flop output feeds the next
   // stage directly. Odd coef stages, kept_level stages 0 and 2, scale_d stages 1 and 3, even shift_d
@@ -415,7 +416,8 @@
     scale_d[0] <= coef_desc.pass ? 7'd0 : level_scale(out_qp_rem);
     shift_d[0] <= ~4'(4'd6 + {1'b0, coef_desc.log2_size} - out_qp_div[3:0]);
     qbits[0] <= ~4'(4'd5 + out_qp_div[3:0] - {1'b0, coef_desc.log2_size});
-    low_rounding <= coef_desc.low_rounding;
+    low_rounding_early <= coef_desc.low_rounding;
+    low_rounding <= low_rounding_early;
     for (int stage = 1; stage < 4; stage++) begin
       scale_d[stage] <= ~scale_d[stage-1];
     end
