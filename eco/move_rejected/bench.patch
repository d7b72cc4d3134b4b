diff -ruN a/tb/rls_top_tb.sv b/tb/rls_top_tb.sv
--- a/tb/rls_top_tb.sv
+++ b/tb/rls_top_tb.sv
@@ -8,7 +8,7 @@
   localparam int COMMAND_CAPACITY = 4096;
   localparam int WEIGHT_CAPACITY = 2048;
   localparam logic [31:0] MAGIC = 32'h524C5354;
-  localparam logic [31:0] ID_VALUE = 32'h524C5301;
+  localparam logic [31:0] ID_VALUE = 32'h524C5302;
   localparam longint WATCHDOG_CYCLES = 400000;
   localparam int AXI_TIMEOUT = 4000;
 
@@ -21,6 +21,9 @@
 
   localparam logic [31:0] STATUS_WT_PENDING = 32'h0000_0004;
   localparam logic [31:0] STATUS_WT_DONE = 32'h0000_0020;
+  localparam logic [31:0] STATUS_REBUILDING = 32'h0000_0001;
+  localparam logic [31:0] STATUS_LAST_ACCEPTED = 32'h0000_0010;
+  localparam logic [31:0] STATUS_MOVE_REJECTED = 32'h0000_0040;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -50,6 +53,8 @@
   localparam logic [7:0] OP_SET_EDGE = 8'h19;
   localparam logic [7:0] OP_RESET_IN_SET = 8'h1A;
   localparam logic [7:0] OP_CORE_PHASE = 8'h1B;
+  localparam logic [7:0] OP_FREEZE_END = 8'h1C;
+  localparam logic [7:0] OP_RESET_IN_MOVE = 8'h1D;
 
   localparam int RACE_CALIBRATE = 0;
   localparam int RACE_ATTEMPT = 1;
@@ -70,6 +75,9 @@
   localparam int RESET_IN_FLUSH = 3;
   localparam int RESET_FILLING = 4;
 
+  localparam int FREEZE_CALIBRATE = 0;
+  localparam int FREEZE_ATTEMPT = 1;
+
   // clocks
   logic clk;
   logic axi_clk;
@@ -1535,6 +1543,231 @@
     check_balanced("core reset in a set");
   endtask
 
+  // MOVE_REJECTED against the end of a freeze. An offset is the clk cycle of a request's handshake less the one
+  // at which the freeze's last symbol is driven. A read returns the flag with the set of its own cycle, so the
+  // first offset at which a read returns REBUILDING at 0 is that of the set, and a clear with its handshake at
+  // that offset reaches the register file in the cycle of the set.
+  int freeze_seen_offset;
+  int freeze_missed_offset;
+  bit freeze_seen_known;
+  bit freeze_missed_known;
+  int freeze_probes;
+
+  task automatic freeze_note(input int offset, input bit seen);
+    if (seen) begin
+      if (freeze_missed_known && offset <= freeze_missed_offset) begin
+        fail($sformatf("read at offset %0d returned REBUILDING 0, which one at %0d returned as 1", offset,
+                       freeze_missed_offset));
+      end
+      if (!freeze_seen_known || offset < freeze_seen_offset) begin
+        freeze_seen_offset = offset;
+      end
+      freeze_seen_known = 1'b1;
+    end else begin
+      if (freeze_seen_known && offset >= freeze_seen_offset) begin
+        fail($sformatf("read at offset %0d returned REBUILDING 1, which one at %0d returned as 0", offset,
+                       freeze_seen_offset));
+      end
+      if (!freeze_missed_known || offset > freeze_missed_offset) begin
+        freeze_missed_offset = offset;
+      end
+      freeze_missed_known = 1'b1;
+    end
+  endtask
+
+  // a read that shows the freeze ended also shows the set of its own cycle
+  task automatic freeze_read_check(input logic [31:0] data, input bit rejected, input bit flag_before,
+                                   output bit seen);
+    logic expected;
+    seen = data[0] === 1'b0;
+    expected = flag_before || (seen && rejected);
+    if (data[4] !== !rejected || data[6] !== expected) begin
+      fail($sformatf("STATUS %h at the end of a freeze (%0s move), expected LAST_ACCEPTED %0d and MOVE_REJECTED %0d",
+                     data, rejected ? "rejected" : "accepted", !rejected, expected));
+    end
+  endtask
+
+  task automatic freeze_access(input longint start, input bit write, input logic [31:0] value,
+                               output logic [31:0] data, output longint accepted);
+    logic [1:0] response;
+    bit completed;
+    wait_cycle(start);
+    data = '0;
+    if (write) begin
+      axi_write(ADDR_STATUS, value, 4'hF, 0, response, completed, accepted);
+    end else begin
+      axi_read(ADDR_STATUS, data, response, completed, accepted);
+    end
+    if (!completed || response !== RESP_OKAY) begin
+      fail($sformatf("STATUS %0s at the end of a freeze: response %b", write ? "write" : "read", response));
+    end
+  endtask
+
+  task automatic freeze_end(input int role, input bit rejected, input bit flag_before);
+    logic [31:0] data;
+    longint accepted;
+    longint start;
+    longint drive;
+    longint read_delay;
+    longint write_delay;
+    int target;
+    int offset;
+    bit seen;
+
+    // with the last symbol held back, the delays of a timed read and a timed write (of 0, which clears nothing)
+    start = aligned_cycle(cycle + 2);
+    freeze_access(start, 1'b0, 32'h0, data, accepted);
+    read_delay = accepted - start;
+    freeze_read_check(data, rejected, flag_before, seen);
+    if (seen) begin
+      fail("REBUILDING 0 ahead of the last symbol of the freeze");
+      return;
+    end
+    start = aligned_cycle(cycle + 2);
+    freeze_access(start, 1'b1, 32'h0, data, accepted);
+    write_delay = accepted - start;
+
+    if (role == FREEZE_CALIBRATE && !(freeze_seen_known && freeze_missed_known)) begin
+      // no estimate yet: reads back to back from 20 cycles ahead of the last symbol to 80 after it
+      start = aligned_cycle(cycle + 2);
+      drive = start + 20;
+      fork
+        last_symbol_at(drive, 0);
+        while (cycle < drive + 80) begin
+          freeze_access(cycle, 1'b0, 32'h0, data, accepted);
+          freeze_read_check(data, rejected, flag_before, seen);
+          freeze_note(int'(accepted - drive), seen);
+        end
+      join
+      if (!freeze_seen_known || !freeze_missed_known) begin
+        fail($sformatf("no read before and after REBUILDING fell (seen %0d, missed %0d)", freeze_seen_known,
+                       freeze_missed_known));
+      end
+    end else if (role == FREEZE_CALIBRATE) begin
+      // one read per freeze halves the interval, then reads on either side of the boundary confirm it
+      if (freeze_seen_offset - freeze_missed_offset > 1) begin
+        target = freeze_missed_offset + (freeze_seen_offset - freeze_missed_offset) / 2;
+      end else if (freeze_probes % 2 == 0) begin
+        target = freeze_seen_offset;
+      end else begin
+        target = freeze_missed_offset;
+      end
+      freeze_probes++;
+      start = aligned_cycle(cycle + 4 + ((target > read_delay) ? target - read_delay : 0));
+      drive = start + read_delay - target;
+      fork
+        last_symbol_at(drive, 0);
+        freeze_access(start, 1'b0, 32'h0, data, accepted);
+      join
+      offset = int'(accepted - drive);
+      if (offset != target) begin
+        fail($sformatf("probe read at offset %0d instead of %0d", offset, target));
+      end
+      freeze_read_check(data, rejected, flag_before, seen);
+      freeze_note(offset, seen);
+    end else begin
+      // a clear in the cycle of the set, which leaves the flag set
+      if (!(freeze_seen_known && freeze_missed_known && freeze_missed_offset == freeze_seen_offset - 1)) begin
+        fail($sformatf("MOVE_REJECTED clear without a known cycle of the set (seen %0d at %0d, missed %0d at %0d)",
+                       freeze_seen_known, freeze_seen_offset, freeze_missed_known, freeze_missed_offset));
+        last_symbol_at(cycle + 1, 0);
+        return;
+      end
+      target = freeze_seen_offset;
+      start = aligned_cycle(cycle + 4 + ((target > write_delay) ? target - write_delay : 0));
+      drive = start + write_delay - target;
+      fork
+        last_symbol_at(drive, 0);
+        freeze_access(start, 1'b1, STATUS_MOVE_REJECTED, data, accepted);
+      join
+      offset = int'(accepted - drive);
+      register_read(ADDR_STATUS, data);
+      if (offset != target) begin
+        fail($sformatf("clear of MOVE_REJECTED at offset %0d instead of %0d", offset, target));
+      end else if ((data & (STATUS_REBUILDING | STATUS_MOVE_REJECTED)) !==
+                   (rejected ? STATUS_MOVE_REJECTED : 32'h0)) begin
+        fail($sformatf("clear of MOVE_REJECTED in the cycle of the set: STATUS then reads %h", data));
+      end
+      $display("MOVE_REJECTED: clear at offset %0d, in the cycle of the set: STATUS %h", offset, data);
+      return;
+    end
+    $display("freeze end: REBUILDING read 1 up to offset %0d and 0 from offset %0d", freeze_missed_offset,
+             freeze_seen_offset);
+  endtask
+
+  // A core reset a given number of clk cycles after the sweep's last symbol of a move, with no symbol sent
+  // meanwhile. As for a reset in a set, one STATUS read is aimed at axi_clk edge window of the reset and must be
+  // answered with MOVE_REJECTED as it was, since the fall of REBUILDING at clk edge 1 must not set it. STATUS and
+  // WT_SETS are read in the first cycle after the reset.
+  task automatic reset_in_move(input longint offset, input int window, input bit flag_before);
+    logic [31:0] data;
+    logic [31:0] status_after;
+    logic [31:0] sets_after;
+    logic [1:0] response;
+    logic [1:0] status_response;
+    logic [1:0] sets_response;
+    bit completed;
+    bit status_done;
+    bit sets_done;
+    longint accepted;
+    longint status_accepted;
+    longint sets_accepted;
+    longint start;
+    longint delay;
+    longint fall;
+    longint handshake;
+    realtime released;
+    wait_cycle(cycle + offset);
+
+    // the move is still running, and the read gives the delay to the handshake
+    start = aligned_cycle(cycle + 2);
+    wait_cycle(start);
+    axi_read(ADDR_STATUS, data, response, completed, accepted);
+    delay = accepted - start;
+    if (!completed || response !== RESP_OKAY || data[0] !== 1'b1 || data[6] !== flag_before) begin
+      fail($sformatf("STATUS %h (response %b) ahead of a core reset in a move, expected REBUILDING 1 and MOVE_REJECTED %0d",
+                     data, response, flag_before));
+      return;
+    end
+    fall = aligned_cycle(cycle + 24) + 1;
+    handshake = fall + 2 * window - 1;
+    start = handshake - delay;
+    if (start != aligned_cycle(start)) begin
+      fail($sformatf("no read can be aimed at axi_clk edge %0d of a core reset (delay %0d)", window, delay));
+      return;
+    end
+    fork
+      begin
+        wait_cycle(fall - 1);
+        assert_resets(RESET_CORE);
+        release_resets(RESET_CORE, released);
+        axi_read(ADDR_STATUS, status_after, status_response, status_done, status_accepted);
+        axi_read(ADDR_WT_SETS, sets_after, sets_response, sets_done, sets_accepted);
+      end
+      begin
+        wait_cycle(start);
+        axi_read(ADDR_STATUS, data, response, completed, accepted);
+      end
+    join
+    if (!completed || response !== RESP_OKAY || accepted != handshake) begin
+      fail($sformatf("STATUS read in a core reset in a move: response %b at axi_clk edge %0d, expected OKAY at edge %0d",
+                     response, (accepted - fall + 1) / 2, window));
+    end else if (data[6] !== flag_before) begin
+      fail($sformatf("STATUS read at axi_clk edge %0d of a core reset in a move: %h, expected MOVE_REJECTED %0d",
+                     window, data, flag_before));
+    end
+    if (!status_done || status_response !== RESP_OKAY || !sets_done || sets_response !== RESP_OKAY ||
+        (status_after & (STATUS_REBUILDING | STATUS_WT_PENDING | STATUS_LAST_ACCEPTED | STATUS_WT_DONE |
+                         STATUS_MOVE_REJECTED)) !== 32'h0 || sets_after !== 32'h0) begin
+      fail($sformatf("reads of STATUS and WT_SETS in the first cycle after a core reset in a move: %b %h, %b %h",
+                     status_response, status_after, sets_response, sets_after));
+    end
+    $display("core reset %0d cycles into a move: STATUS at axi_clk edge %0d %h, after the reset %h", offset, window,
+             data, status_after);
+    repeat (4) axi_tick();
+    check_balanced("core reset in a move");
+  endtask
+
   task automatic run_commands();
     logic [95:0] command;
     logic [7:0] op;
@@ -1603,6 +1836,8 @@
         OP_LAG_RACE: lag_race(int'(x[7:0]), int'(z) + 1, int'(y) - int'(z) - 1, x[11:8], x[15:12]);
         OP_SET_EDGE: set_edge(int'(x[7:0]), int'($signed(x[15:8])), int'(z[31:16]), y[15:0], z[0]);
         OP_RESET_IN_SET: reset_in_set(int'(x[3:0]), int'(x[7:4]), int'(x[11:8]), y[15:0], z[0]);
+        OP_FREEZE_END: freeze_end(int'(x[3:0]), x[4], z[0]);
+        OP_RESET_IN_MOVE: reset_in_move(longint'(x[15:0]), int'(x[19:16]), z[0]);
         OP_CORE_PHASE: begin
           $display("core domain at phase %0d against axi_clk", core_release_axi_clk);
           if (core_release_axi_clk !== x[0]) begin
@@ -1654,6 +1889,11 @@
     race_probes = 0;
     race_attempts = 0;
     race_hits = 0;
+    freeze_seen_offset = 0;
+    freeze_missed_offset = 0;
+    freeze_seen_known = 1'b0;
+    freeze_missed_known = 1'b0;
+    freeze_probes = 0;
     weight_pointer = 0;
     sets_received = 0;
     ready_mode = 0;
