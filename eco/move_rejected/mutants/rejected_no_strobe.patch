diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -303,7 +303,7 @@
   assign rebuilding_fell_kept = !(rebuilding_fell || st_last_accepted);               // u_spare_7.u_nor2_0
   assign set_rejected_n = !(rebuilding_fell_kept && east_reset_n[0]);                 // u_spare_7.u_nand2_1
   assign set_rejected = !set_rejected_n;                                              // u_spare_3.u_inv_0
-  assign rejected_kept_n = !((move_rejected && !(write_status && held_strobe[0]))
+  assign rejected_kept_n = !((move_rejected && !write_status)
                              || (move_rejected && !held_data[6]));                    // u_spare_3.u_aoi22
   assign rejected_next = !(rejected_kept_n && set_rejected_n);                        // u_spare_3.u_nand2_0
   assign move_rejected_d = !(rst_n && rejected_next);                                 // u_spare_3.u_nand2_1
