diff -ru a/rtl/rbf_trunc.sv b/rtl/rbf_trunc.sv
--- a/rtl/rbf_trunc.sv
+++ b/rtl/rbf_trunc.sv
@@ -9,8 +9,9 @@
     logic [17:0] older;
 
     // the products of both lines pass one clock apart, so after the second both are held
+    // each product is rounded to the nearest, halves upward, before it is held
     always_ff @(posedge clk) begin
-        newer <= product[21:4];
+        newer <= product[21:4] + {17'd0, product[3]};
         older <= newer;
     end
 
