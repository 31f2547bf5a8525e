--- a/rtl/sjp_s_combine.sv
+++ b/rtl/sjp_s_combine.sv
@@ -81,6 +81,7 @@
   // Keep only the shift bits a lane can use
   always_ff @(posedge stage_clk) begin
     stage_mask <= mask;
+    stage_mask[3] <= mask[3] ~^ join_inner[3];
     stage_count <= count;
     for (int j = 1; j < 8; j++) begin
       stage_shift_one[j] <= gap[j][0];
