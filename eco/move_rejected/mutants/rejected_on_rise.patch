diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -299,7 +299,7 @@
 
   assign rebuilding_before_d = !rst_n || !st_rebuilding;                              // u_spare_7.u_ao21
   assign rebuilding_before = rebuilding_before_qn;
-  assign rebuilding_fell = !(rebuilding_before && !st_rebuilding);                    // u_spare_7.u_nand2_0
+  assign rebuilding_fell = !(!rebuilding_before && st_rebuilding);                    // u_spare_7.u_nand2_0
   assign rebuilding_fell_kept = !(rebuilding_fell || st_last_accepted);               // u_spare_7.u_nor2_0
   assign set_rejected_n = !(rebuilding_fell_kept && east_reset_n[0]);                 // u_spare_7.u_nand2_1
   assign set_rejected = !set_rejected_n;                                              // u_spare_3.u_inv_0
