diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -260,7 +260,7 @@
     end
   end
 
-  assign set_done = wt_buffer_empty && !empty_before && east_reset_n[2];
+  assign set_done = wt_buffer_empty && !empty_before;
   assign clear_done = write_status && held_strobe[0] && held_data[5];
   assign wt_done_seen = wt_done || set_done;
   assign wt_sets_next = wt_sets + {15'd0, set_done};
