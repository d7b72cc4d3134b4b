diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -305,7 +305,7 @@
   assign set_rejected = !set_rejected_n;                                              // u_spare_3.u_inv_0
   assign rejected_kept_n = !((move_rejected && !(write_status && held_strobe[0]))
                              || (move_rejected && !held_data[6]));                    // u_spare_3.u_aoi22
-  assign rejected_next = !(rejected_kept_n && set_rejected_n);                        // u_spare_3.u_nand2_0
+  assign rejected_next = !(rejected_kept_n && set_rejected_n) && !(write_status && held_strobe[0] && held_data[6]);                        // u_spare_3.u_nand2_0
   assign move_rejected_d = !(rst_n && rejected_next);                                 // u_spare_3.u_nand2_1
   assign move_rejected = move_rejected_qn;
   assign rejected_seen_n = !(move_rejected || set_rejected);                          // u_spare_3.u_nor2_0
