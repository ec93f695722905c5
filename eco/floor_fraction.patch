deliberate fault for make eco-values-fault: a floored pivot keeps its fraction

diff -ru a/rtl/pivot_unit.sv b/rtl/pivot_unit.sv
--- a/rtl/pivot_unit.sv
+++ b/rtl/pivot_unit.sv
@@ -92,7 +92,7 @@
 
   always_comb begin
     if (floor_hit) begin
-      normal = 17'h08000;
+      normal = {8'd64, s5_pivot[8:0]};
     end else if (s5_zeros < 5'd3) begin
       normal = s5_pivot[18:2];
     end else begin
