diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -254,7 +254,7 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      empty_before <= 1'b1;
+      empty_before <= 1'b0;
     end else begin
       empty_before <= wt_buffer_empty;
     end
