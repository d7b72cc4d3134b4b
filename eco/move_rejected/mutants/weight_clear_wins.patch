diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -271,7 +271,7 @@
       wt_done <= 1'b0;
       wt_sets <= '0;
     end else begin
-      wt_done <= set_done || (wt_done && !clear_done);
+      wt_done <= !clear_done && (set_done || wt_done);
       wt_sets <= wt_sets_next;
     end
   end
