--- a/rtl/rls_reset_sync.sv
+++ b/rtl/rls_reset_sync.sv
@@ -8,15 +8,12 @@
   logic stage_1;
   logic stage_2;
 
-  // the only flops with an asynchronous clear, kept out of scan
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      stage_1 <= 1'b0;
-      stage_2 <= 1'b0;
-    end else begin
-      stage_1 <= 1'b1;
-      stage_2 <= stage_1;
-    end
+  // Assertion and release both pass the two flops. Every register of the domain then takes the reset
+  // from stage_2 at one clock edge, over a timed path, where an asynchronous clear of stage_2 would
+  // reach them at arbitrary points of a period.
+  always_ff @(posedge clk) begin
+    stage_1 <= rst_n;
+    stage_2 <= stage_1;
   end
 
   // The test-mode bypass is an and-or of kit cells, kept as written. A mux that synthesis merges keeps
--- a/rtl/spare/rls_revision.sv
+++ b/rtl/spare/rls_revision.sv
@@ -1,14 +1,13 @@
-// Metal revision field: ID[7:0] of the register file.
+// Revision field: ID[7:0] of the register file.
 // Each bit has one tie-high and one tie-low cell, and the bit's net is joined to one of them. A change
 // in the metal layers alone raises the revision by moving a bit's net from one cell to the other, so
-// no new cell is needed. The module holds cell instances and nets only. Release 1.3 read 0x01; release
-// 1.4 reads 0x02, with bits 0 and 1 moved to their other cells.
+// no new cell is needed. The module holds cell instances and nets only. The field reads 0x03.
 module rls_revision (
   output logic [7:0] revision
 );
 
-  TIEHIx1_ASAP7_75t_R u_rev_hi_0 (.H());
-  TIELOx1_ASAP7_75t_R u_rev_lo_0 (.L(revision[0]));
+  TIEHIx1_ASAP7_75t_R u_rev_hi_0 (.H(revision[0]));
+  TIELOx1_ASAP7_75t_R u_rev_lo_0 (.L());
   TIEHIx1_ASAP7_75t_R u_rev_hi_1 (.H(revision[1]));
   TIELOx1_ASAP7_75t_R u_rev_lo_1 (.L());
   TIEHIx1_ASAP7_75t_R u_rev_hi_2 (.H());
--- a/rtl/spare/rls_spare_cluster.sv
+++ b/rtl/spare/rls_spare_cluster.sv
@@ -28,11 +28,10 @@
 
 endmodule
 
-// A spare cluster whose flop u_flop_0 holds a register of a metal-only change: the flop's D and QN are
+// A spare cluster whose flop u_flop_0 holds a register of the register file: the flop's D and QN are
 // brought out, so that the register keeps the flop's instance name. The flop has no reset pin and only
 // an inverted output, so the logic that drives D gives any reset synchronously and reads QN. Every other
-// cell is as in rls_spare_cluster; the gates that the change uses are named in the logic that they
-// replace (rls_register_file).
+// cell is as in rls_spare_cluster.
 module rls_spare_cluster_flop_0 (
   input  logic clk,
   input  logic scan_en,
--- a/rtl/top/rls_axi_slave.sv
+++ b/rtl/top/rls_axi_slave.sv
@@ -1,6 +1,7 @@
 module rls_axi_slave (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        port_rst_n,
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
   // verilator lint_off UNUSEDSIGNAL
@@ -112,6 +113,10 @@
 
   assign request_lost = !register_file_rst_n;
 
+  logic handshake;
+
+  assign handshake = awready_flop ? write_pending : read_pending;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= IDLE;
@@ -134,11 +139,15 @@
           end
         end
         ACCEPT: begin
-          state <= WAIT;
-          awready_flop <= 1'b0;
-          wready_flop <= 1'b0;
-          arready_flop <= 1'b0;
-          request <= 1'b1;
+          // A master in reset drops its VALIDs while the READYs are still open, and no handshake
+          // then takes place.
+          if (handshake) begin
+            state <= WAIT;
+            awready_flop <= 1'b0;
+            wready_flop <= 1'b0;
+            arready_flop <= 1'b0;
+            request <= 1'b1;
+          end
         end
         WAIT: begin
           if (acknowledge_seen || request_lost) begin
@@ -159,13 +168,14 @@
     end
   end
 
-  // The AXI reset clears every handshake output at once, because the master shares axi_rst_n. In
-  // test mode rst_n is the bypassed port, so no unscanned flop reaches an output.
+  // The VALIDs fall as soon as axi_rst_n is asserted, as the master shares that reset, and no register
+  // reads them. The READYs close with the synchronized reset, at the edge from which every register of
+  // the slave takes it, so that the slave and the master agree on each handshake.
   assign s_axi_awready = awready_flop && rst_n;
   assign s_axi_wready = wready_flop && rst_n;
   assign s_axi_arready = arready_flop && rst_n;
-  assign s_axi_bvalid = bvalid_flop && rst_n;
-  assign s_axi_rvalid = rvalid_flop && rst_n;
+  assign s_axi_bvalid = bvalid_flop && port_rst_n;
+  assign s_axi_rvalid = rvalid_flop && port_rst_n;
 
   // request words, taken at the address handshake
   always_ff @(posedge clk) begin
--- a/rtl/top/rls_regressor.sv
+++ b/rtl/top/rls_regressor.sv
@@ -119,6 +119,8 @@
   logic signed [4:0] level_imag;
   logic signed [11:0] desired_real;
   logic signed [11:0] desired_imag;
+  logic signed [10:0] symbol_real;
+  logic signed [10:0] symbol_imag;
 
   assign element_column = column - 5'd1;
   assign element_valid = busy && tick && column != 5'd0;
@@ -135,6 +137,11 @@
     ref_scale <= cfg_ref_scale;
   end
 
+  // The element is 7/16 of the symbol, taken from the top 11 bits that the history gives, so that a
+  // full-scale input at k = 10 settles inside the word with the bias of the truncating arithmetic.
+  assign symbol_real = read_data[29:19];
+  assign symbol_imag = read_data[18:8];
+
   assign level_real = {read_data[7:4], 1'b1};
   assign level_imag = {read_data[3:0], 1'b1};
   assign desired_real = level_real * signed'({1'b0, ref_scale});
@@ -153,8 +160,8 @@
       element_real = WORD_BITS'(desired_real);
       element_imag = WORD_BITS'(desired_imag);
     end else if (!element_duplicate) begin
-      element_real = WORD_BITS'(signed'(read_data[29:19]));
-      element_imag = WORD_BITS'(signed'(read_data[18:8]));
+      element_real = WORD_BITS'(symbol_real - (symbol_real >>> 3));
+      element_imag = WORD_BITS'(symbol_imag - (symbol_imag >>> 3));
     end
   end
 
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -55,7 +55,7 @@
   localparam logic [9:0] ADDRESS_UPDATES = 10'h011;
   localparam logic [9:0] ADDRESS_WT_SETS = 10'h012;
 
-  // ID[31:8] are fixed; ID[7:0] is the metal revision, which the revision field's tie cells give
+  // ID[31:8] are fixed; ID[7:0] is the revision, which the revision field's tie cells give
   localparam logic [23:0] ID_VALUE = 24'h524C53;
   localparam logic [8:0] DELAY_LIMIT = 9'd445;
 
@@ -279,13 +279,13 @@
   // rejected window moves
   // MOVE_REJECTED sets in the cycle in which REBUILDING falls with LAST_ACCEPTED at 0, which ends a move
   // whose rebuild was rejected. A core reset in mid-move also drops REBUILDING with LAST_ACCEPTED at 0,
-  // 8 to 11 cycles before this register file takes its own reset, so the set is masked by east_reset_n[0],
-  // the copy of core_rst_n that the sequencer's reset edge saw. A set and a clear in one cycle leave the
-  // flag set, and a read returns the flag with this cycle's set, as for WT_DONE.
+  // 7 or 8 cycles before this register file takes its own reset, so the set is masked by east_reset_n[0],
+  // which takes core_rst_n at the sequencer's reset edge, both over timed paths from the synchronizer. A
+  // set and a clear in one cycle leave the flag set, and a read returns the flag with this cycle's set, as
+  // for WT_DONE.
   // Both registers are spare flops, u_spare_7.u_flop_0 (rebuilding_before) and u_spare_3.u_flop_0
-  // (move_rejected), placed in the release 1.3 layout. A spare flop has no reset pin and only the output
-  // QN, so each holds the complement of its register, which resets synchronously to 0. Each line below
-  // maps onto one spare gate, named at its end.
+  // (move_rejected). A spare flop has no reset pin and only the output QN, so each holds the complement of
+  // its register, which resets synchronously to 0.
   logic rebuilding_before;
   logic rebuilding_fell;
   logic rebuilding_fell_kept;
@@ -297,19 +297,19 @@
   logic rejected_seen_n;
   logic rejected_read;
 
-  assign rebuilding_before_d = !rst_n || !st_rebuilding;                              // u_spare_7.u_ao21
+  assign rebuilding_before_d = !rst_n || !st_rebuilding;
   assign rebuilding_before = rebuilding_before_qn;
-  assign rebuilding_fell = !(rebuilding_before && !st_rebuilding);                    // u_spare_7.u_nand2_0
-  assign rebuilding_fell_kept = !(rebuilding_fell || st_last_accepted);               // u_spare_7.u_nor2_0
-  assign set_rejected_n = !(rebuilding_fell_kept && east_reset_n[0]);                 // u_spare_7.u_nand2_1
-  assign set_rejected = !set_rejected_n;                                              // u_spare_3.u_inv_0
+  assign rebuilding_fell = !(rebuilding_before && !st_rebuilding);
+  assign rebuilding_fell_kept = !(rebuilding_fell || st_last_accepted);
+  assign set_rejected_n = !(rebuilding_fell_kept && east_reset_n[0]);
+  assign set_rejected = !set_rejected_n;
   assign rejected_kept_n = !((move_rejected && !(write_status && held_strobe[0]))
-                             || (move_rejected && !held_data[6]));                    // u_spare_3.u_aoi22
-  assign rejected_next = !(rejected_kept_n && set_rejected_n);                        // u_spare_3.u_nand2_0
-  assign move_rejected_d = !(rst_n && rejected_next);                                 // u_spare_3.u_nand2_1
+                             || (move_rejected && !held_data[6]));
+  assign rejected_next = !(rejected_kept_n && set_rejected_n);
+  assign move_rejected_d = !(rst_n && rejected_next);
   assign move_rejected = move_rejected_qn;
-  assign rejected_seen_n = !(move_rejected || set_rejected);                          // u_spare_3.u_nor2_0
-  assign rejected_read = !(rejected_seen_n || held_address[1:0] != 2'd2);             // u_spare_3.u_nor2_1
+  assign rejected_seen_n = !(move_rejected || set_rejected);
+  assign rejected_read = !(rejected_seen_n || held_address[1:0] != 2'd2);
 
   // read mux
   // WT_DONE and WT_SETS are read with the rise of this cycle, so that no read shows the buffer empty
@@ -338,7 +338,7 @@
         read_value[3] = |lag_range;
         read_value[4] = st_last_accepted;
         read_value[5] = wt_done_seen;
-        read_value[6] = rejected_read;                                                // u_spare_3.u_ao21
+        read_value[6] = rejected_read;
         read_value[11:8] = lag_range;
       end
       ADDRESS_LAMBDA_K: begin
--- a/rtl/top/rls_top.sv
+++ b/rtl/top/rls_top.sv
@@ -91,6 +91,7 @@
   rls_axi_slave u_axi_slave (
     .clk                (axi_clock),
     .rst_n              (axi_reset_n),
+    .port_rst_n         (axi_rst_n),
     .s_axi_awvalid      (s_axi_awvalid),
     .s_axi_awready      (s_axi_awready),
     .s_axi_awaddr       (s_axi_awaddr),
@@ -148,7 +149,7 @@
     buffer_empty_status <= wt_buffer_empty;
   end
 
-  // metal revision, on tie cells beside the register file's read mux
+  // revision, on tie cells beside the register file's read mux
   logic [7:0] revision;
 
   // the registers of MOVE_REJECTED, held by spare flops (see rls_register_file)
