diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -308,7 +308,7 @@
   assign rejected_next = !(rejected_kept_n && set_rejected_n);                        // u_spare_3.u_nand2_0
   assign move_rejected_d = !(rst_n && rejected_next);                                 // u_spare_3.u_nand2_1
   assign move_rejected = move_rejected_qn;
-  assign rejected_seen_n = !(move_rejected || set_rejected);                          // u_spare_3.u_nor2_0
+  assign rejected_seen_n = !move_rejected;                          // u_spare_3.u_nor2_0
   assign rejected_read = !(rejected_seen_n || held_address[1:0] != 2'd2);             // u_spare_3.u_nor2_1
 
   // read mux
