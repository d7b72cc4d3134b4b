--- a/tb/rls_top_tb.sv
+++ b/tb/rls_top_tb.sv
@@ -8,7 +8,7 @@
   localparam int COMMAND_CAPACITY = 4096;
   localparam int WEIGHT_CAPACITY = 2048;
   localparam logic [31:0] MAGIC = 32'h524C5354;
-  localparam logic [31:0] ID_VALUE = 32'h524C5302;
+  localparam logic [31:0] ID_VALUE = 32'h524C5303;
   localparam longint WATCHDOG_CYCLES = 400000;
   localparam int AXI_TIMEOUT = 4000;
 
@@ -70,8 +70,8 @@
   localparam int EDGE_CLEAR = 2;
 
   localparam int RESET_HELD = 0;
-  localparam int RESET_LAST_EDGE_1 = 1;
-  localparam int RESET_LAST_EDGE_2 = 2;
+  localparam int RESET_LAST_BEFORE_EAST = 1;
+  localparam int RESET_LAST_AT_EAST = 2;
   localparam int RESET_IN_FLUSH = 3;
   localparam int RESET_FILLING = 4;
 
@@ -445,6 +445,28 @@
     in_set = 1'b0;
   end
 
+  // Reset lengths in clk cycles, and axi_clk edges counted from the fall of a reset pin. The slave sees a core
+  // reset through the core's synchronizer and its own, so a READY can be sampled high up to edge 4, a request
+  // with its handshake at edge 4 gets SLVERR at edge 6, and one at an earlier edge gets OKAY. An AXI reset
+  // closes the READYs after edge 2, through its synchronizer, and drops BVALID and RVALID at once.
+  localparam int CORE_RESET_CYCLES = 16;
+  localparam int AXI_RESET_CYCLES = 8;
+  localparam int CORE_RESET_READY_EDGES = 4;
+  localparam int CORE_RESET_SLVERR_EDGE = 6;
+  localparam int AXI_RESET_READY_EDGES = 2;
+
+  // the clk edge of a core reset at which the tiles and the east zone take it, one after the west zone
+  localparam int CORE_RESET_EAST_EDGE = 4;
+
+  bit reset_check;
+  int core_reset_edges;
+  int core_reset_requests;
+  int error_responses;
+  int axi_reset_edges;
+  int core_reset_handshakes [CORE_RESET_READY_EDGES + 1];
+  int axi_reset_writes [AXI_RESET_READY_EDGES + 1];
+  int accept_resets;
+
   // AXI4-Lite monitor, which samples just after the master drives, so a handshake seen here happens at the next
   // rising edge of axi_clk
   int aw_handshakes;
@@ -459,11 +481,17 @@
   logic [31:0] r_held_data;
   bit write_core_reset;
   bit read_core_reset;
+  int write_reset_edge;
+  int read_reset_edge;
 
   always @(negedge clk) begin
     if (axi_clk === 1'b0) begin
       #(period_ns * 0.1);
       if (!axi_rst_n) begin
+        if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready &&
+            axi_reset_edges < AXI_RESET_READY_EDGES) begin
+          axi_reset_writes[axi_reset_edges + 1]++;
+        end
         aw_handshakes = 0;
         w_handshakes = 0;
         b_handshakes = 0;
@@ -481,6 +509,13 @@
         if (r_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== r_held_resp || s_axi_rdata !== r_held_data)) begin
           fail("RVALID, RRESP or RDATA changed before the R handshake");
         end
+        if ((s_axi_bvalid && !b_waiting && s_axi_bresp == RESP_SLVERR) ||
+            (s_axi_rvalid && !r_waiting && s_axi_rresp == RESP_SLVERR)) begin
+          if (rst_n || core_reset_edges != CORE_RESET_SLVERR_EDGE) begin
+            fail($sformatf("SLVERR raised at axi_clk edge %0d of a core reset (rst_n %b), expected edge %0d",
+                           core_reset_edges, rst_n, CORE_RESET_SLVERR_EDGE));
+          end
+        end
         b_waiting = 1'b0;
         if (s_axi_bvalid && (b_handshakes >= aw_handshakes || b_handshakes >= w_handshakes)) begin
           fail("BVALID without an outstanding write");
@@ -494,6 +529,9 @@
               fail("SLVERR on a write that no core reset met");
             end else if (s_axi_bresp != RESP_OKAY && s_axi_bresp != RESP_SLVERR) begin
               fail($sformatf("BRESP %b", s_axi_bresp));
+            end else if ((s_axi_bresp == RESP_SLVERR) != (write_reset_edge >= CORE_RESET_READY_EDGES)) begin
+              fail($sformatf("write with its handshake at axi_clk edge %0d of a core reset (0 ahead of it) answered %b",
+                             write_reset_edge, s_axi_bresp));
             end
             if (s_axi_bresp == RESP_SLVERR) begin
               error_responses++;
@@ -511,6 +549,9 @@
               fail("SLVERR on a read that no core reset met");
             end else if (s_axi_rresp != RESP_OKAY && s_axi_rresp != RESP_SLVERR) begin
               fail($sformatf("RRESP %b", s_axi_rresp));
+            end else if ((s_axi_rresp == RESP_SLVERR) != (read_reset_edge >= CORE_RESET_READY_EDGES)) begin
+              fail($sformatf("read with its handshake at axi_clk edge %0d of a core reset (0 ahead of it) answered %b",
+                             read_reset_edge, s_axi_rresp));
             end
             if (s_axi_rresp == RESP_SLVERR) begin
               error_responses++;
@@ -529,6 +570,10 @@
           if (aw_handshakes == b_handshakes && w_handshakes == b_handshakes) begin
             write_core_reset = !rst_n;
           end
+          write_reset_edge = rst_n ? 0 : core_reset_edges + 1;
+          if (write_reset_edge > 0 && write_reset_edge <= CORE_RESET_READY_EDGES) begin
+            core_reset_handshakes[write_reset_edge]++;
+          end
           aw_handshakes++;
         end
         if (s_axi_wvalid && s_axi_wready) begin
@@ -544,6 +589,10 @@
         end
         if (s_axi_arvalid && s_axi_arready) begin
           read_core_reset = !rst_n;
+          read_reset_edge = rst_n ? 0 : core_reset_edges + 1;
+          if (read_reset_edge > 0 && read_reset_edge <= CORE_RESET_READY_EDGES) begin
+            core_reset_handshakes[read_reset_edge]++;
+          end
           if (!rst_n) begin
             core_reset_requests++;
           end
@@ -565,26 +614,47 @@
     end
   end
 
-  // reset lengths in clk cycles, and the axi_clk edges at which a READY may still be high after rst_n falls,
-  // since the slave learns of a core reset through a synchronizer
-  localparam int CORE_RESET_CYCLES = 16;
-  localparam int AXI_RESET_CYCLES = 8;
-  localparam int CORE_RESET_READY_EDGES = 3;
-
-  bit reset_check;
-  int core_reset_edges;
-  int core_reset_requests;
-  int error_responses;
-
   function automatic logic [4:0] axi_outputs();
     return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
   endfunction
 
-  // every READY and VALID low throughout an AXI reset
+  always @(negedge axi_rst_n) begin
+    axi_reset_edges = 0;
+  end
+
+  always @(posedge axi_clk) begin
+    if (!axi_rst_n) begin
+      axi_reset_edges++;
+    end
+  end
+
+  // BVALID and RVALID low throughout an AXI reset, and the READYs from the edge after the last permitted one,
+  // checked between clk edges so that no edge races the count
   always @(posedge clk or negedge clk) begin
-    if (reset_check && !axi_rst_n && axi_outputs() !== 5'b0) begin
-      fail($sformatf("AXI output high in the AXI reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
-                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
+    if (reset_check && !axi_rst_n && ({s_axi_bvalid, s_axi_rvalid} !== 2'b00 ||
+        (clk === 1'b0 && axi_reset_edges >= AXI_RESET_READY_EDGES &&
+         {s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b000))) begin
+      fail($sformatf("AXI outputs %b (awready wready arready bvalid rvalid) after axi_clk edge %0d of the AXI reset",
+                     axi_outputs(), axi_reset_edges));
+    end
+  end
+
+  // wt_valid low from the east zone's reset edge until rst_n rises
+  int core_reset_clk_edges;
+
+  always @(negedge rst_n) begin
+    core_reset_clk_edges = 0;
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      core_reset_clk_edges++;
+    end
+  end
+
+  always @(negedge clk) begin
+    if (reset_check && !rst_n && core_reset_clk_edges >= CORE_RESET_EAST_EDGE && wt_valid !== 1'b0) begin
+      fail($sformatf("wt_valid %b after clk edge %0d of a core reset", wt_valid, core_reset_clk_edges));
     end
   end
 
@@ -618,8 +688,17 @@
     end
   end
 
-  // AXI4-Lite master
+  // AXI4-Lite master. It takes the AXI reset at once, or with master_reset_lag above 0 keeps its VALIDs up to
+  // that axi_clk edge of the reset, as a master would that takes axi_rst_n through a synchronizer of its own.
+  int master_reset_lag = 0;
+  logic master_rst_n = 1'b0;
+
   always @(negedge axi_rst_n) begin
+    if (master_reset_lag > 0) begin
+      repeat (master_reset_lag) @(posedge axi_clk);
+      @(negedge clk);
+    end
+    master_rst_n = 1'b0;
     s_axi_awvalid <= 1'b0;
     s_axi_wvalid <= 1'b0;
     s_axi_arvalid <= 1'b0;
@@ -627,6 +706,10 @@
     s_axi_rready <= 1'b0;
   end
 
+  always @(posedge axi_rst_n) begin
+    master_rst_n = 1'b1;
+  end
+
   // lead > 0 presents W that many axi_clk cycles ahead of AW, and lead < 0 presents AW ahead of W
   task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            input int lead, output logic [1:0] response, output bit completed,
@@ -652,11 +735,11 @@
     accepted = -1;
     waited = 0;
     axi_tick();
-    while (!axi_rst_n) begin
+    while (!master_rst_n) begin
       axi_tick();
     end
     forever begin
-      if (!axi_rst_n) begin
+      if (!master_rst_n) begin
         return;
       end
       if (address_now != data_now && !address_done && !data_done) begin
@@ -724,11 +807,11 @@
     accepted = -1;
     waited = 0;
     axi_tick();
-    while (!axi_rst_n) begin
+    while (!master_rst_n) begin
       axi_tick();
     end
     forever begin
-      if (!axi_rst_n) begin
+      if (!master_rst_n) begin
         return;
       end
       if (address_now) begin
@@ -826,8 +909,14 @@
     // no axi_clk edge falls in this window, so any change of an AXI output in it is asynchronous
     #(period_ns * 0.05);
     if ((which & RESET_AXI) != 0) begin
-      if (axi_outputs() !== 5'b0) begin
-        fail($sformatf("AXI outputs %b not low at once when axi_rst_n falls", axi_outputs()));
+      if ((axi_outputs() & ~(previous_outputs & 5'b11100)) !== 5'b0) begin
+        fail($sformatf("AXI outputs %b, from %b, when axi_rst_n falls: a VALID not low at once, or a READY rose",
+                       axi_outputs(), previous_outputs));
+      end
+
+      // a READY high here is that of a slave in ACCEPT, which the master's VALIDs leave at once
+      if (previous_outputs[4:2] != 3'b000 && master_reset_lag == 0) begin
+        accept_resets++;
       end
     end else if (axi_rst_n && axi_outputs() !== previous_outputs) begin
       fail($sformatf("AXI outputs changed from %b to %b when rst_n fell, with no axi_clk edge", previous_outputs,
@@ -953,8 +1042,10 @@
         fail($sformatf("write answered across an AXI reset reads back %h", readback));
       end
     end else if (first_accepted >= 0) begin
-      if (readback !== old_value && readback !== data) begin
-        fail($sformatf("register after a write lost in an AXI reset reads %h", readback));
+      // the master saw the handshake, ahead of the AXI reset or at its edge 1 or 2, so the write was carried out
+      if (readback !== data) begin
+        fail($sformatf("unanswered write with its handshake seen in an AXI reset (lag %0d) reads back %h, expected %h",
+                       master_reset_lag, readback, data));
       end
     end else if (readback !== old_value) begin
       fail($sformatf("register after a write refused in an AXI reset reads %h", readback));
@@ -969,26 +1060,57 @@
     value = 32'd32;
     for (int group = 0; group < 3; group++) begin
       which = (group == 0) ? RESET_AXI : (group == 1) ? RESET_CORE : (RESET_CORE | RESET_AXI);
-      for (int kind = 0; kind < 2; kind++) begin
-        for (int offset = -6; offset < 12; offset++) begin
-          logic [31:0] data;
-          data = 32'((next_random() % 60) + 1);
-          while (data == value || data == 32'd32) begin
-            data = data % 60 + 1;
-          end
-          reset_in_transfer(which, kind == 0, offset, ADDR_REF_SCALE, data, value, 32'd32, 1'b1);
-          register_write(ADDR_REF_SCALE, data);
-          value = data;
-          if ((which & RESET_CORE) != 0) begin
-            hysteresis = 32'd2;
+      accept_resets = 0;
+      for (int edge_index = 0; edge_index <= CORE_RESET_READY_EDGES; edge_index++) begin
+        core_reset_handshakes[edge_index] = 0;
+      end
+      for (int edge_index = 0; edge_index <= AXI_RESET_READY_EDGES; edge_index++) begin
+        axi_reset_writes[edge_index] = 0;
+      end
+
+      // a master that drops its VALIDs at the AXI reset, and ones that keep them up to edge 1 or 2 of it
+      for (int lag = 0; lag <= (((which & RESET_AXI) != 0) ? AXI_RESET_READY_EDGES : 0); lag++) begin
+        master_reset_lag = lag;
+        for (int kind = 0; kind < 2; kind++) begin
+          for (int offset = -6; offset < 12; offset++) begin
+            logic [31:0] data;
+            data = 32'((next_random() % 60) + 1);
+            while (data == value || data == 32'd32) begin
+              data = data % 60 + 1;
+            end
+            reset_in_transfer(which, kind == 0, offset, ADDR_REF_SCALE, data, value, 32'd32, 1'b1);
+            register_write(ADDR_REF_SCALE, data);
+            value = data;
+            if ((which & RESET_CORE) != 0) begin
+              hysteresis = 32'd2;
+            end
+            register_check(ADDR_HYSTERESIS, hysteresis, 32'hFFFFFFFF);
+            register_check(ADDR_REF_SCALE, value, 32'hFFFFFFFF);
           end
-          register_check(ADDR_HYSTERESIS, hysteresis, 32'hFFFFFFFF);
-          register_check(ADDR_REF_SCALE, value, 32'hFFFFFFFF);
         end
       end
+      master_reset_lag = 0;
       $display("resets %s in every cycle of a transfer: %0d requests taken after rst_n fell, %0d SLVERR, %0d errors",
                (which == RESET_AXI) ? "axi_rst_n" : (which == RESET_CORE) ? "rst_n" : "both",
                core_reset_requests, error_responses, errors);
+
+      // the sweep met each edge that the checks of the resets tell apart
+      if ((which & RESET_AXI) != 0) begin
+        $display("  %0d AXI resets met the slave in ACCEPT, writes taken at axi_clk edges 1 and 2 of them: %0d, %0d",
+                 accept_resets, axi_reset_writes[1], axi_reset_writes[2]);
+        if (accept_resets == 0 || axi_reset_writes[1] == 0 || axi_reset_writes[2] == 0) begin
+          fail("the AXI resets missed the slave in ACCEPT or a write taken at axi_clk edge 1 or 2 of the reset");
+        end
+      end else begin
+        $display("  requests taken at axi_clk edges 1 to 4 of a core reset: %0d, %0d, %0d, %0d",
+                 core_reset_handshakes[1], core_reset_handshakes[2], core_reset_handshakes[3],
+                 core_reset_handshakes[4]);
+        for (int edge_index = 1; edge_index <= CORE_RESET_READY_EDGES; edge_index++) begin
+          if (core_reset_handshakes[edge_index] == 0) begin
+            fail($sformatf("no request taken at axi_clk edge %0d of a core reset", edge_index));
+          end
+        end
+      end
     end
     if (burst_active) begin
       fail("reset matrix with symbols running");
@@ -1424,7 +1546,7 @@
   endtask
 
   // A core reset while a set is in the buffer: held at weight hold_index, or with the last weight taken at clk
-  // edge 1 or 2 of the reset, edge 2 being the east zone's reset edge. rst_n falls just after clk edge fall,
+  // edge 3 or 4 of the reset, edge 4 being the east zone's reset edge. rst_n falls just after clk edge fall,
   // which is an axi_clk edge, so axi_clk edge j of the reset is clk edge fall + 2j. One read of STATUS or WT_SETS
   // is aimed at axi_clk edge window and must be answered before the register file takes its reset, and STATUS
   // and WT_SETS are read in the first cycle after the reset.
@@ -1456,6 +1578,8 @@
     longint delay;
     longint fall;
     longint handshake;
+    int last_edge;
+    bit aimed_done;
     realtime released;
     address = (role == EDGE_SETS) ? ADDR_WT_SETS : ADDR_STATUS;
     first_address = (role == EDGE_SETS) ? ADDR_STATUS : ADDR_WT_SETS;
@@ -1494,21 +1618,29 @@
       fail($sformatf("no read can be aimed at axi_clk edge %0d of a core reset (delay %0d)", window, delay));
       return;
     end
+    last_edge = (kind == RESET_LAST_BEFORE_EAST) ? CORE_RESET_EAST_EDGE - 1 : CORE_RESET_EAST_EDGE;
     if (kind != RESET_HELD) begin
-      release_cycle = fall + kind - 1;
+      release_cycle = fall + last_edge - 1;
       release_armed = 1'b1;
     end
+    aimed_done = 1'b0;
     fork
       begin
         wait_cycle(fall - 1);
         assert_resets(RESET_CORE);
         release_resets(RESET_CORE, released);
+
+        // the master can still hold the aimed read's response when rst_n rises, and then reads after it
+        while (!aimed_done) begin
+          axi_tick();
+        end
         axi_read(first_address, first_data, first_response, first_done, first_accepted);
         axi_read(second_address, second_data, second_response, second_done, second_accepted);
       end
       begin
         wait_cycle(start);
         axi_read(address, data, response, completed, accepted);
+        aimed_done = 1'b1;
       end
     join
     release_armed = 1'b0;
@@ -1519,8 +1651,8 @@
       sets_received++;
     end
 
-    if (kind != RESET_HELD && held_taken_cycle != fall + kind - 1) begin
-      fail($sformatf("last weight not taken at clk edge %0d of the core reset", kind));
+    if (kind != RESET_HELD && held_taken_cycle != fall + last_edge - 1) begin
+      fail($sformatf("last weight not taken at clk edge %0d of the core reset", last_edge));
     end
     if (!completed || response !== RESP_OKAY || accepted != handshake) begin
       fail($sformatf("read of %h in a core reset: response %b at axi_clk edge %0d, expected OKAY at edge %0d",
@@ -1537,8 +1669,8 @@
                      second_address, first_response, first_data, second_response, second_data));
     end
     $display("core reset in a set (%0s): read of %h at axi_clk edge %0d %h, after the reset %h and %h",
-             (kind == RESET_HELD) ? "held" : (kind == RESET_LAST_EDGE_1) ? "last weight at edge 1" :
-             "last weight at edge 2", address, window, data, first_data, second_data);
+             (kind == RESET_HELD) ? "held" : $sformatf("last weight at clk edge %0d", last_edge), address, window,
+             data, first_data, second_data);
     repeat (4) axi_tick();
     check_balanced("core reset in a set");
   endtask
@@ -1697,7 +1829,7 @@
 
   // A core reset a given number of clk cycles after the sweep's last symbol of a move, with no symbol sent
   // meanwhile. As for a reset in a set, one STATUS read is aimed at axi_clk edge window of the reset and must be
-  // answered with MOVE_REJECTED as it was, since the fall of REBUILDING at clk edge 1 must not set it. STATUS and
+  // answered with MOVE_REJECTED as it was, since the fall of REBUILDING at clk edge 3 must not set it. STATUS and
   // WT_SETS are read in the first cycle after the reset.
   task automatic reset_in_move(input longint offset, input int window, input bit flag_before);
     logic [31:0] data;
@@ -1716,6 +1848,7 @@
     longint delay;
     longint fall;
     longint handshake;
+    bit aimed_done;
     realtime released;
     wait_cycle(cycle + offset);
 
@@ -1736,17 +1869,22 @@
       fail($sformatf("no read can be aimed at axi_clk edge %0d of a core reset (delay %0d)", window, delay));
       return;
     end
+    aimed_done = 1'b0;
     fork
       begin
         wait_cycle(fall - 1);
         assert_resets(RESET_CORE);
         release_resets(RESET_CORE, released);
+        while (!aimed_done) begin
+          axi_tick();
+        end
         axi_read(ADDR_STATUS, status_after, status_response, status_done, status_accepted);
         axi_read(ADDR_WT_SETS, sets_after, sets_response, sets_done, sets_accepted);
       end
       begin
         wait_cycle(start);
         axi_read(ADDR_STATUS, data, response, completed, accepted);
+        aimed_done = 1'b1;
       end
     join
     if (!completed || response !== RESP_OKAY || accepted != handshake) begin
@@ -1872,6 +2010,15 @@
     checking = 1'b0;
     reset_check = 1'b0;
     core_reset_edges = 0;
+    core_reset_clk_edges = 0;
+    axi_reset_edges = 0;
+    accept_resets = 0;
+    for (int edge_index = 0; edge_index <= CORE_RESET_READY_EDGES; edge_index++) begin
+      core_reset_handshakes[edge_index] = 0;
+    end
+    for (int edge_index = 0; edge_index <= AXI_RESET_READY_EDGES; edge_index++) begin
+      axi_reset_writes[edge_index] = 0;
+    end
     core_reset_requests = 0;
     error_responses = 0;
     burst_active = 1'b0;
@@ -1924,6 +2071,8 @@
     r_held_data = '0;
     write_core_reset = 1'b0;
     read_core_reset = 1'b0;
+    write_reset_edge = 0;
+    read_reset_edge = 0;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
@@ -2002,9 +2151,22 @@
     s_axi_araddr = 12'h0;
     s_axi_arprot = 3'b000;
     drive_idle_symbol();
-    repeat (2) @(posedge clk);
+
+    // The reset synchronizers start in any state and pass the first reset at clk edge 2, so the tiles'
+    // assertions, which the reset at their own rst_n pin turns off, are held off until it has arrived.
+    $assertoff;
+    fork
+      begin
+        repeat (3) @(posedge clk);
+        @(negedge clk);
+        $asserton;
+      end
+    join_none
+
+    // as after any assertion of axi_rst_n, a READY can be high up to axi_clk edge 2 of the reset
+    @(posedge clk);
     reset_check = 1'b1;
-    repeat (AXI_RESET_CYCLES - 2) @(posedge clk);
+    repeat (AXI_RESET_CYCLES - 1) @(posedge clk);
     #(period_ns * 0.3);
     axi_rst_n = 1'b1;
     repeat (CORE_RESET_CYCLES - AXI_RESET_CYCLES) @(posedge clk);
