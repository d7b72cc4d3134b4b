--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -1,6 +1,7 @@
 module rls_register_file (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        core_rst_n,
   output logic        core_alive,
   input  logic        request,
   input  logic        request_write,
@@ -47,6 +48,7 @@
   localparam logic [9:0] ADDRESS_BEST_LAG_3 = 10'h00F;
   localparam logic [9:0] ADDRESS_MOVES = 10'h010;
   localparam logic [9:0] ADDRESS_UPDATES = 10'h011;
+  localparam logic [9:0] ADDRESS_WT_SETS = 10'h012;
 
   localparam logic [31:0] ID_VALUE = 32'h524C_5301;
   localparam logic [8:0] DELAY_LIMIT = 9'd445;
@@ -226,7 +228,51 @@
     end
   end
 
+  // weight-set completion
+  // The buffer's empty flag also rises when a core reset clears the buffer, several cycles before this
+  // register file takes its own reset. A rise counts only if the east zone was out of reset when the
+  // flag's value was made: east_reset_n[0] follows the east zone's reset register, and east_reset_n[2]
+  // is aligned to the flag.
+  logic [2:0] east_reset_n;
+  logic empty_before;
+  logic set_done;
+  logic clear_done;
+  logic wt_done;
+  logic wt_done_seen;
+  logic [15:0] wt_sets;
+  logic [15:0] wt_sets_next;
+
+  always_ff @(posedge clk) begin
+    east_reset_n <= {east_reset_n[1:0], core_rst_n};
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      empty_before <= 1'b1;
+    end else begin
+      empty_before <= wt_buffer_empty;
+    end
+  end
+
+  assign set_done = wt_buffer_empty && !empty_before && east_reset_n[2];
+  assign clear_done = write_status && held_strobe[0] && held_data[5];
+  assign wt_done_seen = wt_done || set_done;
+  assign wt_sets_next = wt_sets + {15'd0, set_done};
+
+  // a set and a clear in one cycle leave the flag set
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      wt_done <= 1'b0;
+      wt_sets <= '0;
+    end else begin
+      wt_done <= set_done || (wt_done && !clear_done);
+      wt_sets <= wt_sets_next;
+    end
+  end
+
   // read mux
+  // WT_DONE and WT_SETS are read with the rise of this cycle, so that no read shows the buffer empty
+  // before it shows the set done.
   logic [8:0] delay_read;
   logic [8:0] best_lag_read;
 
@@ -250,6 +296,7 @@
         read_value[2] = !wt_buffer_empty;
         read_value[3] = |lag_range;
         read_value[4] = st_last_accepted;
+        read_value[5] = wt_done_seen;
         read_value[11:8] = lag_range;
       end
       ADDRESS_LAMBDA_K: begin
@@ -273,6 +320,9 @@
       ADDRESS_UPDATES: begin
         read_value = updates_sent;
       end
+      ADDRESS_WT_SETS: begin
+        read_value[15:0] = wt_sets_next;
+      end
       default: begin
         if (held_address >= ADDRESS_DELAY_0 && held_address <= ADDRESS_DELAY_3) begin
           read_value[8:0] = delay_read;
--- a/rtl/top/rls_top.sv
+++ b/rtl/top/rls_top.sv
@@ -151,6 +151,7 @@
   rls_register_file u_register_file (
     .clk              (clk),
     .rst_n            (register_file_rst_n),
+    .core_rst_n       (core_rst_n),
     .core_alive       (core_alive),
     .request          (request),
     .request_write    (request_write),
