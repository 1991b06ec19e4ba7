--- a/rtl/trq_requant.sv
+++ b/rtl/trq_requant.sv
@@ -432,7 +432,7 @@
   logic [25:0] offset_sign [2];
 
   // rounding offset of one third (171) or one sixth (85), in 512ths
-  assign offset = 26'(15'(low_rounding ? 8'd85 : 8'd171) << 7) << ~qbits[0];
+  assign offset = 26'(15'(coef_desc.low_rounding ? 8'd85 : 8'd171) << 7) << ~qbits[0];
 
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 2; lane++) begin
