diff -ruN a/rtl/spare/rls_revision.sv b/rtl/spare/rls_revision.sv
--- a/rtl/spare/rls_revision.sv
+++ b/rtl/spare/rls_revision.sv
@@ -1,15 +1,16 @@
 // Metal revision field: ID[7:0] of the register file.
 // Each bit has one tie-high and one tie-low cell, and the bit's net is joined to one of them. A change
 // in the metal layers alone raises the revision by moving a bit's net from one cell to the other, so
-// no new cell is needed. The module holds cell instances and nets only. Release 1.3 reads 0x01.
+// no new cell is needed. The module holds cell instances and nets only. Release 1.3 read 0x01; release
+// 1.4 reads 0x02, with bits 0 and 1 moved to their other cells.
 module rls_revision (
   output logic [7:0] revision
 );
 
-  TIEHIx1_ASAP7_75t_R u_rev_hi_0 (.H(revision[0]));
-  TIELOx1_ASAP7_75t_R u_rev_lo_0 (.L());
-  TIEHIx1_ASAP7_75t_R u_rev_hi_1 (.H());
-  TIELOx1_ASAP7_75t_R u_rev_lo_1 (.L(revision[1]));
+  TIEHIx1_ASAP7_75t_R u_rev_hi_0 (.H());
+  TIELOx1_ASAP7_75t_R u_rev_lo_0 (.L(revision[0]));
+  TIEHIx1_ASAP7_75t_R u_rev_hi_1 (.H(revision[1]));
+  TIELOx1_ASAP7_75t_R u_rev_lo_1 (.L());
   TIEHIx1_ASAP7_75t_R u_rev_hi_2 (.H());
   TIELOx1_ASAP7_75t_R u_rev_lo_2 (.L(revision[2]));
   TIEHIx1_ASAP7_75t_R u_rev_hi_3 (.H());
diff -ruN a/rtl/spare/rls_spare_cluster.sv b/rtl/spare/rls_spare_cluster.sv
--- a/rtl/spare/rls_spare_cluster.sv
+++ b/rtl/spare/rls_spare_cluster.sv
@@ -27,3 +27,35 @@
   BUFx4_ASAP7_75t_R u_buf (.A(tie_low), .Y());
 
 endmodule
+
+// A spare cluster whose flop u_flop_0 holds a register of a metal-only change: the flop's D and QN are
+// brought out, so that the register keeps the flop's instance name. The flop has no reset pin and only
+// an inverted output, so the logic that drives D gives any reset synchronously and reads QN. Every other
+// cell is as in rls_spare_cluster; the gates that the change uses are named in the logic that they
+// replace (rls_register_file).
+module rls_spare_cluster_flop_0 (
+  input  logic clk,
+  input  logic scan_en,
+  input  logic flop_0_d,
+  output logic flop_0_qn
+);
+
+  logic tie_low;
+
+  TIELOx1_ASAP7_75t_R u_tie_lo (.L(tie_low));
+
+  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(flop_0_d), .SE(scan_en), .SI(tie_low), .QN(flop_0_qn));
+  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN());
+
+  INVx1_ASAP7_75t_R u_inv_0 (.A(tie_low), .Y());
+  INVx1_ASAP7_75t_R u_inv_1 (.A(tie_low), .Y());
+  NAND2x1_ASAP7_75t_R u_nand2_0 (.A(tie_low), .B(tie_low), .Y());
+  NAND2x1_ASAP7_75t_R u_nand2_1 (.A(tie_low), .B(tie_low), .Y());
+  NOR2x1_ASAP7_75t_R u_nor2_0 (.A(tie_low), .B(tie_low), .Y());
+  NOR2x1_ASAP7_75t_R u_nor2_1 (.A(tie_low), .B(tie_low), .Y());
+  AO21x1_ASAP7_75t_R u_ao21 (.A1(tie_low), .A2(tie_low), .B(tie_low), .Y());
+  AOI22x1_ASAP7_75t_R u_aoi22 (.A1(tie_low), .A2(tie_low), .B1(tie_low), .B2(tie_low), .Y());
+  XOR2x1_ASAP7_75t_R u_xor2 (.A(tie_low), .B(tie_low), .Y());
+  BUFx4_ASAP7_75t_R u_buf (.A(tie_low), .Y());
+
+endmodule
diff -ruN a/rtl/top/rls_register_file.sv b/rtl/top/rls_register_file.sv
--- a/rtl/top/rls_register_file.sv
+++ b/rtl/top/rls_register_file.sv
@@ -31,7 +31,11 @@
   input  logic        st_move_accepted,
   input  logic        st_update_sent,
   input  logic        wt_buffer_empty,
-  input  logic [7:0]  revision
+  input  logic [7:0]  revision,
+  output logic        rebuilding_before_d,
+  input  logic        rebuilding_before_qn,
+  output logic        move_rejected_d,
+  input  logic        move_rejected_qn
 );
 
   // word addresses
@@ -272,6 +276,41 @@
     end
   end
 
+  // rejected window moves
+  // MOVE_REJECTED sets in the cycle in which REBUILDING falls with LAST_ACCEPTED at 0, which ends a move
+  // whose rebuild was rejected. A core reset in mid-move also drops REBUILDING with LAST_ACCEPTED at 0,
+  // 8 to 11 cycles before this register file takes its own reset, so the set is masked by east_reset_n[0],
+  // the copy of core_rst_n that the sequencer's reset edge saw. A set and a clear in one cycle leave the
+  // flag set, and a read returns the flag with this cycle's set, as for WT_DONE.
+  // Both registers are spare flops, u_spare_7.u_flop_0 (rebuilding_before) and u_spare_3.u_flop_0
+  // (move_rejected), placed in the release 1.3 layout. A spare flop has no reset pin and only the output
+  // QN, so each holds the complement of its register, which resets synchronously to 0. Each line below
+  // maps onto one spare gate, named at its end.
+  logic rebuilding_before;
+  logic rebuilding_fell;
+  logic rebuilding_fell_kept;
+  logic set_rejected_n;
+  logic set_rejected;
+  logic rejected_kept_n;
+  logic rejected_next;
+  logic move_rejected;
+  logic rejected_seen_n;
+  logic rejected_read;
+
+  assign rebuilding_before_d = !rst_n || !st_rebuilding;                              // u_spare_7.u_ao21
+  assign rebuilding_before = rebuilding_before_qn;
+  assign rebuilding_fell = !(rebuilding_before && !st_rebuilding);                    // u_spare_7.u_nand2_0
+  assign rebuilding_fell_kept = !(rebuilding_fell || st_last_accepted);               // u_spare_7.u_nor2_0
+  assign set_rejected_n = !(rebuilding_fell_kept && east_reset_n[0]);                 // u_spare_7.u_nand2_1
+  assign set_rejected = !set_rejected_n;                                              // u_spare_3.u_inv_0
+  assign rejected_kept_n = !((move_rejected && !(write_status && held_strobe[0]))
+                             || (move_rejected && !held_data[6]));                    // u_spare_3.u_aoi22
+  assign rejected_next = !(rejected_kept_n && set_rejected_n);                        // u_spare_3.u_nand2_0
+  assign move_rejected_d = !(rst_n && rejected_next);                                 // u_spare_3.u_nand2_1
+  assign move_rejected = move_rejected_qn;
+  assign rejected_seen_n = !(move_rejected || set_rejected);                          // u_spare_3.u_nor2_0
+  assign rejected_read = !(rejected_seen_n || held_address[1:0] != 2'd2);             // u_spare_3.u_nor2_1
+
   // read mux
   // WT_DONE and WT_SETS are read with the rise of this cycle, so that no read shows the buffer empty
   // before it shows the set done.
@@ -299,6 +338,7 @@
         read_value[3] = |lag_range;
         read_value[4] = st_last_accepted;
         read_value[5] = wt_done_seen;
+        read_value[6] = rejected_read;                                                // u_spare_3.u_ao21
         read_value[11:8] = lag_range;
       end
       ADDRESS_LAMBDA_K: begin
diff -ruN a/rtl/top/rls_top.sv b/rtl/top/rls_top.sv
--- a/rtl/top/rls_top.sv
+++ b/rtl/top/rls_top.sv
@@ -151,6 +151,12 @@
   // metal revision, on tie cells beside the register file's read mux
   logic [7:0] revision;
 
+  // the registers of MOVE_REJECTED, held by spare flops (see rls_register_file)
+  logic rebuilding_before_d;
+  logic rebuilding_before_qn;
+  logic move_rejected_d;
+  logic move_rejected_qn;
+
   rls_revision u_revision (
     .revision(revision)
   );
@@ -188,7 +194,11 @@
     .st_move_accepted (st_move_accepted),
     .st_update_sent   (st_update_sent),
     .wt_buffer_empty  (buffer_empty_status),
-    .revision         (revision)
+    .revision         (revision),
+    .rebuilding_before_d (rebuilding_before_d),
+    .rebuilding_before_qn(rebuilding_before_qn),
+    .move_rejected_d  (move_rejected_d),
+    .move_rejected_qn (move_rejected_qn)
   );
 
   // west zone
@@ -528,11 +538,13 @@
   rls_spare_cluster u_spare_0 (.clk(clk), .scan_en(scan_en));
   rls_spare_cluster u_spare_1 (.clk(clk), .scan_en(scan_en));
   rls_spare_cluster u_spare_2 (.clk(clk), .scan_en(scan_en));
-  rls_spare_cluster u_spare_3 (.clk(clk), .scan_en(scan_en));
+  rls_spare_cluster_flop_0 u_spare_3 (.clk(clk), .scan_en(scan_en), .flop_0_d(move_rejected_d),
+    .flop_0_qn(move_rejected_qn));
   rls_spare_cluster u_spare_4 (.clk(clk), .scan_en(scan_en));
   rls_spare_cluster u_spare_5 (.clk(clk), .scan_en(scan_en));
   rls_spare_cluster u_spare_6 (.clk(clk), .scan_en(scan_en));
-  rls_spare_cluster u_spare_7 (.clk(clk), .scan_en(scan_en));
+  rls_spare_cluster_flop_0 u_spare_7 (.clk(clk), .scan_en(scan_en), .flop_0_d(rebuilding_before_d),
+    .flop_0_qn(rebuilding_before_qn));
   rls_spare_cluster u_spare_8 (.clk(clk), .scan_en(scan_en));
   rls_spare_cluster u_spare_9 (.clk(clk), .scan_en(scan_en));
   rls_spare_cluster u_spare_10 (.clk(clk), .scan_en(scan_en));
