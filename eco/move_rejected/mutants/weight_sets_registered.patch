diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -363,7 +363,7 @@
         read_value = updates_sent;
       end
       ADDRESS_WT_SETS: begin
-        read_value[15:0] = wt_sets_next;
+        read_value[15:0] = wt_sets;
       end
       default: begin
         if (held_address >= ADDRESS_DELAY_0 && held_address <= ADDRESS_DELAY_3) begin
