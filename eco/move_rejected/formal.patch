diff -ruN a/tests/formal/README.rst b/tests/formal/README.rst
--- a/tests/formal/README.rst
+++ b/tests/formal/README.rst
@@ -64,3 +64,36 @@
 assertion.
 
 ``selftest`` lets a clear outweigh a set in the reference, and the proof fails on ``done_read``.
+
+``move_rejected``: STATUS.MOVE_REJECTED of release 1.4
+------------------------------------------------------
+
+Release 1.4 adds STATUS.MOVE_REJECTED as a patch on a copy of the release 1.3 sources, and the patch
+adds this proof to the copy, where ``make LEVEL=rls_top eco-formal`` runs it. The flag and the copy of
+REBUILDING that finds its fall are held by two spare flops outside the register file. The register file
+drives each flop's D (``rebuilding_before_d``, ``move_rejected_d``) and reads its QN
+(``rebuilding_before_qn``, ``move_rejected_qn``), so the checker puts a plain register between each
+pair, with QN the complement of the registered D. The register file reads ID[7:0] from ``revision``,
+which the proof ties to 0x02.
+
+``move_rejected.sv`` instantiates ``rls_register_file`` with every input free, apart from resets held
+low for the first four edges from any start state. From the register file's ports alone it keeps a
+reference of the flag: a set is a fall of ``st_rebuilding`` with ``st_last_accepted`` low while a copy
+of ``core_rst_n`` delayed by one edge is high, a clear is a served write of 1 to STATUS bit 6 with the
+strobe of byte 0 high, and a set outweighs a clear in the same cycle. Both the flag and the copy of
+REBUILDING reset with ``rst_n``. From the sixth edge on it asserts that:
+
+- the QN of the REBUILDING copy is the reference copy (``before_held``);
+- the QN of the flag is the reference flag (``flag_held``);
+- a served read of STATUS returns the reference flag in bit 6, including the set of the cycle in which
+  it is served (``flag_read``).
+
+Since ``rst_n`` and ``core_rst_n`` are free of each other after the first four edges, the proof covers
+a core reset that reaches the register file any number of edges after the sequencer. It does not cover
+the AXI reset, which does not reach the register file.
+
+``selftest`` takes WT_DONE's mask, ``core_rst_n`` delayed by three edges, in the reference, and the
+proof fails on ``flag_held``. Three more tasks alter the reference in other ways and fail as well, but
+``make formal`` does not run them: ``selftest_clear`` lets a clear outweigh a set, ``selftest_read``
+leaves this cycle's set out of the read (``flag_read``), and ``selftest_strobe`` clears without byte 0's
+strobe.
diff -ruN a/tests/formal/move_rejected.sby b/tests/formal/move_rejected.sby
--- a/tests/formal/move_rejected.sby
+++ b/tests/formal/move_rejected.sby
@@ -0,0 +1,31 @@
+# Proof of STATUS.MOVE_REJECTED in the register file (see move_rejected.sv). Task prove must pass. Task
+# selftest takes WT_DONE's mask timing in the reference and must fail; selftest_clear, selftest_read and
+# selftest_strobe alter the reference in the other ways that the checker lists, and must fail too.
+[tasks]
+prove
+selftest
+selftest_clear
+selftest_read
+selftest_strobe
+
+[options]
+mode prove
+selftest: expect fail
+selftest_clear: expect fail
+selftest_read: expect fail
+selftest_strobe: expect fail
+
+[engines]
+abc pdr
+
+[script]
+prove: read_slang rls_register_file.sv move_rejected.sv --top move_rejected
+selftest: read_slang rls_register_file.sv move_rejected.sv --top move_rejected -G SELFTEST=1
+selftest_clear: read_slang rls_register_file.sv move_rejected.sv --top move_rejected -G SELFTEST=2
+selftest_read: read_slang rls_register_file.sv move_rejected.sv --top move_rejected -G SELFTEST=3
+selftest_strobe: read_slang rls_register_file.sv move_rejected.sv --top move_rejected -G SELFTEST=4
+prep -top move_rejected
+
+[files]
+../../rtl/top/rls_register_file.sv
+move_rejected.sv
diff -ruN a/tests/formal/move_rejected.sv b/tests/formal/move_rejected.sv
--- a/tests/formal/move_rejected.sv
+++ b/tests/formal/move_rejected.sv
@@ -0,0 +1,184 @@
+// Checker for STATUS.MOVE_REJECTED of the register file (release 1.4). The flag's two registers are spare
+// flops outside the register file, so each is a plain register here between its _d and _qn ports, which
+// holds the complement of _d as the spare flop does. A reference of the flag is kept from the register
+// file's ports alone. A set is a fall of st_rebuilding with st_last_accepted low while a copy of
+// core_rst_n delayed by one edge is high, and a clear is a served write of 1 to STATUS bit 6 with byte 0's
+// strobe high, which a set in the same cycle outweighs. Both registers reset with rst_n.
+//
+// SELFTEST alters the reference, and the proof must then fail:
+//   1  the mask is core_rst_n delayed by three edges, as WT_DONE's
+//   2  a clear outweighs a set
+//   3  a read returns the flag without this cycle's set
+//   4  a clear ignores byte 0's strobe
+module move_rejected #(
+  parameter int SELFTEST = 0
+) (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        core_rst_n,
+  input  logic        request,
+  input  logic        request_write,
+  input  logic [9:0]  request_address,
+  input  logic [17:0] request_data,
+  input  logic [2:0]  request_strobe,
+  input  logic        st_rebuilding,
+  input  logic        st_flushing,
+  input  logic        st_flush_pending,
+  input  logic [3:0]  st_lag_range,
+  input  logic        st_last_accepted,
+  input  logic [35:0] st_best_lag,
+  input  logic [35:0] st_delays,
+  input  logic        st_move_started,
+  input  logic        st_move_accepted,
+  input  logic        st_update_sent,
+  input  logic        wt_buffer_empty
+);
+
+  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
+
+  logic acknowledge;
+  logic [31:0] acknowledge_data;
+  logic rebuilding_before_d;
+  logic rebuilding_before_qn;
+  logic move_rejected_d;
+  logic move_rejected_qn;
+
+  rls_register_file dut (
+    .clk                 (clk),
+    .rst_n               (rst_n),
+    .core_rst_n          (core_rst_n),
+    .core_alive          (),
+    .request             (request),
+    .request_write       (request_write),
+    .request_address     (request_address),
+    .request_data        (request_data),
+    .request_strobe      (request_strobe),
+    .acknowledge         (acknowledge),
+    .acknowledge_data    (acknowledge_data),
+    .cfg_adapt           (),
+    .cfg_search          (),
+    .cfg_flush_request   (),
+    .cfg_lambda_k        (),
+    .cfg_ref_scale       (),
+    .cfg_init_diag       (),
+    .cfg_hysteresis      (),
+    .cfg_dwell_len       (),
+    .cfg_delay_write     (),
+    .cfg_delay_data      (),
+    .st_rebuilding       (st_rebuilding),
+    .st_flushing         (st_flushing),
+    .st_flush_pending    (st_flush_pending),
+    .st_lag_range        (st_lag_range),
+    .st_last_accepted    (st_last_accepted),
+    .st_best_lag         (st_best_lag),
+    .st_delays           (st_delays),
+    .st_move_started     (st_move_started),
+    .st_move_accepted    (st_move_accepted),
+    .st_update_sent      (st_update_sent),
+    .wt_buffer_empty     (wt_buffer_empty),
+    .revision            (8'h02),
+    .rebuilding_before_d (rebuilding_before_d),
+    .rebuilding_before_qn(rebuilding_before_qn),
+    .move_rejected_d     (move_rejected_d),
+    .move_rejected_qn    (move_rejected_qn)
+  );
+
+  // spare flops
+  logic rebuilding_before_flop;
+  logic move_rejected_flop;
+
+  always_ff @(posedge clk) begin
+    rebuilding_before_flop <= rebuilding_before_d;
+    move_rejected_flop <= move_rejected_d;
+  end
+
+  assign rebuilding_before_qn = !rebuilding_before_flop;
+  assign move_rejected_qn = !move_rejected_flop;
+
+  // The reset is held for the first four edges, from any start state, and is free after them. Checking
+  // starts once it has acted and the reset copies have filled.
+  logic [2:0] edges = '0;
+  logic checking;
+
+  always_ff @(posedge clk) begin
+    if (edges != 3'd5) begin
+      edges <= edges + 3'd1;
+    end
+  end
+
+  always_comb begin
+    if (edges < 3'd4) begin
+      held_reset: assume (!rst_n && !core_rst_n);
+    end
+  end
+
+  assign checking = edges == 3'd5;
+
+  // requests as the register file holds them, one cycle after the request lines
+  logic held_request;
+  logic held_write;
+  logic [9:0] held_address;
+  logic [17:0] held_data;
+  logic [2:0] held_strobe;
+  logic serve;
+
+  always_ff @(posedge clk) begin
+    held_request <= rst_n && request;
+    held_write <= request_write;
+    held_address <= request_address;
+    held_data <= request_data;
+    held_strobe <= request_strobe;
+  end
+
+  assign serve = held_request && !acknowledge;
+
+  // reference flag
+  logic [2:0] running;
+  logic running_mask;
+  logic rebuilding_before;
+  logic set;
+  logic clear;
+  logic flag;
+
+  always_ff @(posedge clk) begin
+    running <= {running[1:0], core_rst_n};
+    rebuilding_before <= rst_n && st_rebuilding;
+  end
+
+  assign running_mask = SELFTEST == 1 ? running[2] : running[0];
+  assign set = rebuilding_before && !st_rebuilding && !st_last_accepted && running_mask;
+  assign clear = serve && held_write && held_address == ADDRESS_STATUS && (held_strobe[0] || SELFTEST == 4)
+                 && held_data[6];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      flag <= 1'b0;
+    end else if (SELFTEST == 2) begin
+      flag <= !clear && (flag || set);
+    end else begin
+      flag <= set || (flag && !clear);
+    end
+  end
+
+  // what the last served request must have read
+  logic served;
+  logic [9:0] served_address;
+  logic expected_flag;
+
+  always_ff @(posedge clk) begin
+    served <= serve;
+    served_address <= held_address;
+    expected_flag <= flag || (set && SELFTEST != 3);
+  end
+
+  always_comb begin
+    if (checking) begin
+      before_held: assert (rebuilding_before_qn == rebuilding_before);
+      flag_held: assert (move_rejected_qn == flag);
+    end
+    if (checking && served && served_address == ADDRESS_STATUS) begin
+      flag_read: assert (acknowledge_data[6] == expected_flag);
+    end
+  end
+
+endmodule
