diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -338,7 +338,7 @@
         read_value[3] = |lag_range;
         read_value[4] = st_last_accepted;
         read_value[5] = wt_done_seen;
-        read_value[6] = rejected_read;                                                // u_spare_3.u_ao21
+        read_value[7] = rejected_read;                                                // u_spare_3.u_ao21
         read_value[11:8] = lag_range;
       end
       ADDRESS_LAMBDA_K: begin
