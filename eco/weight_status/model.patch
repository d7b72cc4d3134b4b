--- a/model/gen_top_cases.py
+++ b/model/gen_top_cases.py
@@ -11,9 +11,9 @@
 
 from rls_model.top import (ADDR_BEST_LAG, ADDR_CONTROL, ADDR_DELAY, ADDR_DWELL_LEN, ADDR_HYSTERESIS,  # noqa: E402
                            ADDR_ID, ADDR_INIT_DIAG, ADDR_LAMBDA_K, ADDR_MOVES, ADDR_REF_SCALE, ADDR_STATUS,
-                           ADDR_UPDATES, CONTROL_ADAPT, CONTROL_FLUSH, CONTROL_SEARCH, STATUS_LAG_RANGE,
-                           STATUS_REBUILDING, STATUS_FLUSHING, STATUS_WT_PENDING, DWELLS, ENERGY_WINDOW, FREEZE,
-                           LAG_LIMIT, ModelError, Symbol, Top)
+                           ADDR_UPDATES, ADDR_WT_SETS, CONTROL_ADAPT, CONTROL_FLUSH, CONTROL_SEARCH, STATUS_LAG_RANGE,
+                           STATUS_REBUILDING, STATUS_FLUSHING, STATUS_WT_DONE, STATUS_WT_PENDING, DWELLS,
+                           ENERGY_WINDOW, FREEZE, LAG_LIMIT, ModelError, Symbol, Top)
 
 OUTPUT = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases" / "top"
 
@@ -42,6 +42,8 @@
 OP_RANDOM_ASYNC = 0x16
 OP_WRITE_STROBE = 0x17
 OP_LAG_RACE = 0x18
+OP_SET_EDGE = 0x19
+OP_RESET_IN_SET = 0x1A
 
 RACE_CALIBRATE = 0
 RACE_ATTEMPT = 1
@@ -50,6 +52,15 @@
 READY_ALWAYS = 0
 READY_TOGGLE = 1
 READY_LOW = 2
+READY_HOLD = 3
+
+EDGE_STATUS = 0
+EDGE_SETS = 1
+EDGE_CLEAR = 2
+
+RESET_HELD = 0
+RESET_LAST_EDGE_1 = 1
+RESET_LAST_EDGE_2 = 2
 
 RESET_CORE = 1
 RESET_AXI = 2
@@ -326,15 +337,59 @@
             self.model.take_weights()
         self.sets_taken = started
 
-    def weight_set(self, gap_percent=0):
-        """Requests a weight set, streams symbols until its 16 flushes are sent and waits for it."""
+    def weight_set(self, gap_percent=0, edge=None):
+        """Requests a weight set, streams symbols until its 16 flushes are sent and waits for it.
+
+        With edge = (role, offset) the set ends as end_set gives, and a set whose end is read starts with WT_DONE
+        cleared, so that a read after its end can tell the flag of this set."""
         self.request_weights()
+        if edge is not None and edge[0] != EDGE_CLEAR:
+            self.write(ADDR_STATUS, STATUS_WT_DONE)
         self.symbols_until("set_done", 20 * self.model.interval * 2, gap_percent)
-        self.wait_sets()
+        if edge is None:
+            self.wait_sets()
+        else:
+            self.end_set(*edge)
         self.read(ADDR_STATUS)
+        if edge is not None:
+            self.read(ADDR_WT_SETS)
+
+    def whole_set(self):
+        started = len(self.model.weight_sets)
+        if self.model.flush_column is not None or started != self.sets_taken + 1:
+            raise ModelError(f"{self.name}: one whole weight set must wait in the buffer")
+        return started
+
+    def end_set(self, role, offset, hold=0):
+        """The bench holds the last weight of the set in the buffer, takes it at a clk edge of its choice and aims
+        one access at offset clk cycles after that edge (ahead of it when negative): a read of STATUS or WT_SETS,
+        or a write of 1 to WT_DONE. A clear reaches the register file two cycles after its handshake and the set
+        two cycles after its last transfer, so a clear at offset 0 or before leaves WT_DONE set."""
+        started = self.whole_set()
+        status = int(self.model.wt_done) | hold << 16
+        self.command(OP_SET_EDGE, role | (offset & 0xFF) << 8, self.model.wt_sets, status)
+        cleared_first = role == EDGE_CLEAR and offset <= 0
+        if cleared_first:
+            self.model.write(ADDR_STATUS, STATUS_WT_DONE)
+        self.model.take_weights()
+        if role == EDGE_CLEAR and not cleared_first:
+            self.model.write(ADDR_STATUS, STATUS_WT_DONE)
+        self.sets_taken = started
+        self.command(OP_WAIT_SETS, 0, started)
+
+    def reset_in_set(self, kind, role, window):
+        """A core reset that meets the set in the buffer, held at its hold weight or with its last weight taken at
+        clk edge 1 or 2 of the reset. Only a set taken at edge 1 is counted. A read of STATUS or WT_SETS at axi_clk
+        edge window of the reset returns the status of before, and both read 0 after it."""
+        started = self.whole_set()
+        if kind == RESET_LAST_EDGE_1:
+            self.model.take_weights()
+        self.command(OP_RESET_IN_SET, kind | role << 4 | window << 8, self.model.wt_sets, int(self.model.wt_done))
+        self.model.core_reset()
+        self.sets_taken = started
 
-    def ready(self, mode, percent=50):
-        self.command(OP_READY, mode, percent)
+    def ready(self, mode, percent=50, hold=31):
+        self.command(OP_READY, mode | (hold << 8 if mode == READY_HOLD else 0), percent)
 
     # files
     def write_files(self, directory):
@@ -414,39 +469,47 @@
 
 
 def case_weights():
+    # Every set ends with its last weight held and taken at a chosen clk edge, with one STATUS access aimed
+    # around that edge: reads from two cycles ahead of it to three after, and clears that reach the register
+    # file from one cycle ahead of the set's cycle to two after.
     lags = (30, 12, 20, 41)
     case = Case("weights", Channel(12, standard_paths(lags)))
     configure(case, lags, lambda_k=7)
     case.control(adapt=True)
     case.symbols(2400)
     case.command(OP_LATENCY, 1)
-    case.weight_set()
-    case.ready(READY_TOGGLE, 50)
+    case.ready(READY_HOLD, 100)
+    case.weight_set(edge=(EDGE_STATUS, -1))
+    case.ready(READY_HOLD, 50)
     case.symbols(400)
-    case.weight_set()
-    case.ready(READY_TOGGLE, 85)
+    case.weight_set(edge=(EDGE_STATUS, 0))
+    case.ready(READY_HOLD, 85)
     case.symbols(400)
-    case.weight_set()
+    case.weight_set(edge=(EDGE_CLEAR, 0))
 
-    # a request while the buffer is full waits for the buffer to empty
+    # a request while the buffer is full waits for the buffer to empty, and the held set changes no status
+    case.write(ADDR_STATUS, STATUS_WT_DONE)
     case.ready(READY_LOW)
     case.symbols(200)
     case.request_weights()
     case.symbols_until("set_done", 2000)
     case.command(OP_STALL_CHECK, 0, 200)
     case.read(ADDR_STATUS, ~STATUS_FLUSHING)
+    case.read(ADDR_WT_SETS)
     case.request_weights()
     case.symbols(800)
     case.idle(16)
     case.read(ADDR_CONTROL)
     case.read(ADDR_STATUS, ~STATUS_FLUSHING)
-    case.ready(READY_TOGGLE, 30)
-    case.wait_sets()
+    case.read(ADDR_WT_SETS)
+    case.ready(READY_HOLD, 30)
+    case.end_set(EDGE_STATUS, 1, hold=300)
     case.read(ADDR_STATUS)
     case.symbols_until("set_done", 2000)
-    case.wait_sets()
+    case.end_set(EDGE_CLEAR, 1)
     case.ready(READY_ALWAYS)
     case.read(ADDR_STATUS)
+    case.read(ADDR_WT_SETS)
 
     # new delays while adaptation is off
     case.control(adapt=False)
@@ -454,9 +517,27 @@
         case.write(ADDR_DELAY[entry], delay)
     case.control(adapt=True)
     case.symbols(1200)
-    case.weight_set()
+    case.ready(READY_HOLD, 100)
+    case.weight_set(edge=(EDGE_SETS, 0))
+
+    # a write without the strobe of byte 0 clears no WT_DONE, and WT_SETS ignores writes
+    case.write_strobe(ADDR_STATUS, STATUS_WT_DONE, 0b1110, 1)
+    case.read(ADDR_STATUS)
+    case.write(ADDR_WT_SETS, 0xFFFFFFFF)
+    case.write_strobe(ADDR_WT_SETS, 0, 0b0001, -2)
+    case.read(ADDR_WT_SETS)
+    case.write_strobe(ADDR_STATUS, STATUS_WT_DONE, 0b0001, 2)
+    case.read(ADDR_STATUS)
+
+    # the remaining offsets
+    for percent, edge in ((60, (EDGE_STATUS, -2)), (100, (EDGE_CLEAR, -1)), (75, (EDGE_STATUS, 2)),
+                          (100, (EDGE_SETS, -1)), (40, (EDGE_CLEAR, 2)), (100, (EDGE_STATUS, 3))):
+        case.ready(READY_HOLD, percent)
+        case.weight_set(edge=edge)
+    case.ready(READY_ALWAYS)
     case.read_all()
-    check(len(case.model.weight_sets) == 6, "weights: six sets")
+    case.read(ADDR_WT_SETS)
+    check(len(case.model.weight_sets) == 12 and case.model.wt_sets == 12, "weights: twelve sets")
     return case
 
 
@@ -832,6 +913,12 @@
     case.control(adapt=True)
     case.symbols(1200)
     case.weight_set()
+
+    # an AXI reset alone keeps the weight-set status
+    case.command(OP_AXI_RESET, 0, 4)
+    case.read(ADDR_STATUS)
+    case.read(ADDR_WT_SETS)
+    check(case.model.wt_done and case.model.wt_sets == 1, "reset_axi: one set")
     return case
 
 
@@ -859,6 +946,7 @@
     case.command(OP_RESET_IN_WRITE, (RESET_CORE << 20) | ADDR_REF_SCALE, 32, 2)
     case.model.core_reset()
     case.read_all()
+    case.read(ADDR_WT_SETS)
     configure(case, lags, lambda_k=9)
     case.control(adapt=True)
     case.symbols(1300)
@@ -869,11 +957,29 @@
     case.command(OP_RESET_IN_WRITE, ((RESET_CORE | RESET_AXI) << 20) | ADDR_INIT_DIAG, 256, 5)
     case.model.core_reset()
     case.read_all()
+    case.read(ADDR_WT_SETS)
     configure(case, lags, lambda_k=8)
     case.control(adapt=True)
     case.symbols(1300)
     case.weight_set()
     case.read_all()
+
+    # Core resets that meet a set in the buffer: held at weight 9, or with its last weight taken at clk edge 2
+    # of the reset, the east zone's reset edge, or at edge 1. Only the set taken at edge 1 is counted, which a
+    # read aimed into the reset shows.
+    for kind, role, hold in ((RESET_HELD, EDGE_SETS, 9), (RESET_LAST_EDGE_2, EDGE_STATUS, 31),
+                             (RESET_LAST_EDGE_1, EDGE_STATUS, 31)):
+        if kind != RESET_HELD:
+            configure(case, lags, lambda_k=8)
+            case.control(adapt=True)
+            case.symbols(200)
+        case.ready(READY_HOLD, 100, hold)
+        case.request_weights()
+        case.symbols_until("set_done", 2000)
+        case.reset_in_set(kind, role, 2)
+        case.ready(READY_ALWAYS)
+        case.read(ADDR_STATUS)
+        case.read(ADDR_WT_SETS)
     return case
 
 
--- a/model/rls_model/top.py
+++ b/model/rls_model/top.py
@@ -15,6 +15,7 @@
 
 HISTORY = 512
 COUNT_MAX = 65535
+SETS_MASK = 0xFFFF
 SEARCH_START = 512
 DWELLS = 128
 DWELLS_PER_ENTRY = 32
@@ -38,6 +39,7 @@
 ADDR_BEST_LAG = (0x030, 0x034, 0x038, 0x03C)
 ADDR_MOVES = 0x040
 ADDR_UPDATES = 0x044
+ADDR_WT_SETS = 0x048
 
 CONTROL_ADAPT = 1 << 0
 CONTROL_SEARCH = 1 << 1
@@ -48,6 +50,7 @@
 STATUS_WT_PENDING = 1 << 2
 STATUS_LAG_RANGE = 1 << 3
 STATUS_LAST_ACCEPTED = 1 << 4
+STATUS_WT_DONE = 1 << 5
 STATUS_LAG_RANGE_ENTRY = 8
 
 
@@ -142,6 +145,8 @@
         self.moves_started = 0
         self.moves_accepted = 0
         self.updates = 0
+        self.wt_done = False
+        self.wt_sets = 0
 
         self.chain = None
         self.history = {}
@@ -177,6 +182,8 @@
         elif address == ADDR_STATUS:
             if data & STATUS_LAG_RANGE:
                 self.lag_range = [False] * ENTRIES
+            if data & STATUS_WT_DONE:
+                self.wt_done = False
         elif address == ADDR_LAMBDA_K:
             self.lambda_k = min(10, max(4, data & 0xF))
         elif address == ADDR_REF_SCALE:
@@ -203,6 +210,8 @@
             value |= STATUS_LAG_RANGE
         if self.last_accepted:
             value |= STATUS_LAST_ACCEPTED
+        if self.wt_done:
+            value |= STATUS_WT_DONE
         for entry in range(ENTRIES):
             if self.lag_range[entry]:
                 value |= 1 << (STATUS_LAG_RANGE_ENTRY + entry)
@@ -234,6 +243,8 @@
             return ((self.moves_accepted & 0xFFFF) << 16) | (self.moves_started & 0xFFFF)
         if address == ADDR_UPDATES:
             return self.updates & 0xFFFFFFFF
+        if address == ADDR_WT_SETS:
+            return self.wt_sets
         return 0
 
     # weight buffer, emptied by the receiver at the east edge
@@ -243,6 +254,8 @@
         if self.flush_column is not None:
             raise ModelError("the weight set is still being flushed")
         self.buffer_empty = True
+        self.wt_done = True
+        self.wt_sets = (self.wt_sets + 1) & SETS_MASK
 
     # chain operations
     def initialize(self, reason):
--- a/model/tests/test_top.py
+++ b/model/tests/test_top.py
@@ -5,8 +5,9 @@
 from rls_model import Chain, weights
 from rls_model.top import (ADDR_BEST_LAG, ADDR_CONTROL, ADDR_DELAY, ADDR_DWELL_LEN, ADDR_HYSTERESIS, ADDR_ID,
                            ADDR_INIT_DIAG, ADDR_LAMBDA_K, ADDR_MOVES, ADDR_REF_SCALE, ADDR_STATUS, ADDR_UPDATES,
-                           CONTROL_ADAPT, CONTROL_FLUSH, CONTROL_SEARCH, FREEZE, STATUS_LAG_RANGE,
-                           STATUS_LAST_ACCEPTED, STATUS_WT_PENDING, ModelError, Symbol, Top, duplicate_columns)
+                           ADDR_WT_SETS, CONTROL_ADAPT, CONTROL_FLUSH, CONTROL_SEARCH, FREEZE, SETS_MASK,
+                           STATUS_LAG_RANGE, STATUS_LAST_ACCEPTED, STATUS_WT_DONE, STATUS_WT_PENDING, ModelError,
+                           Symbol, Top, duplicate_columns)
 
 SLOT = Top().interval
 
@@ -75,7 +76,8 @@
 def test_register_reset_values():
     top = Top()
     expected = {ADDR_ID: 0x524C5301, ADDR_CONTROL: 0, ADDR_STATUS: 0, ADDR_LAMBDA_K: 8, ADDR_REF_SCALE: 32,
-                ADDR_INIT_DIAG: 256, ADDR_HYSTERESIS: 2, ADDR_DWELL_LEN: 512, ADDR_MOVES: 0, ADDR_UPDATES: 0}
+                ADDR_INIT_DIAG: 256, ADDR_HYSTERESIS: 2, ADDR_DWELL_LEN: 512, ADDR_MOVES: 0, ADDR_UPDATES: 0,
+                ADDR_WT_SETS: 0}
     for address, value in expected.items():
         assert top.read(address) == value
     for address in ADDR_DELAY + ADDR_BEST_LAG + (0x048, 0xFFC):
@@ -253,6 +255,48 @@
                if duplicate_columns([4, 2, 9, 1])[j % 16])
 
 
+def test_taken_sets_raise_done_and_count():
+    top = adapting((4, 2, 9, 1))
+    stream = Stream(13)
+    run(top, stream, 10 * SLOT)
+    for count in (1, 2, 3):
+        top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
+        run(top, stream, 17 * SLOT)
+        done = STATUS_WT_DONE if count > 1 else 0
+        assert top.read(ADDR_STATUS) & (STATUS_WT_PENDING | STATUS_WT_DONE) == STATUS_WT_PENDING | done
+        assert top.read(ADDR_WT_SETS) == count - 1
+        top.take_weights()
+        assert top.read(ADDR_STATUS) & (STATUS_WT_PENDING | STATUS_WT_DONE) == STATUS_WT_DONE
+        assert top.read(ADDR_WT_SETS) == count
+    top.write(ADDR_STATUS, ~STATUS_WT_DONE)
+    top.write(ADDR_WT_SETS, 0)
+    assert top.read(ADDR_STATUS) & STATUS_WT_DONE and top.read(ADDR_WT_SETS) == 3
+    top.write(ADDR_STATUS, STATUS_WT_DONE)
+    assert not top.read(ADDR_STATUS) & STATUS_WT_DONE and top.read(ADDR_WT_SETS) == 3
+
+
+def test_set_count_wraps_and_a_core_reset_loses_the_held_set():
+    top = adapting((4, 2, 9, 1))
+    stream = Stream(14)
+    run(top, stream, 10 * SLOT)
+    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
+    run(top, stream, 17 * SLOT)
+    top.wt_sets = SETS_MASK
+    top.take_weights()
+    assert top.read(ADDR_WT_SETS) == 0 and top.read(ADDR_STATUS) & STATUS_WT_DONE
+    top.write(ADDR_STATUS, STATUS_WT_DONE)
+    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
+    run(top, stream, 17 * SLOT)
+    top.take_weights()
+    top.write(ADDR_CONTROL, CONTROL_ADAPT | CONTROL_FLUSH)
+    run(top, stream, 17 * SLOT)
+    assert top.read(ADDR_STATUS) & STATUS_WT_PENDING and top.read(ADDR_WT_SETS) == 1
+    top.core_reset()
+    assert top.read(ADDR_STATUS) == 0 and top.read(ADDR_WT_SETS) == 0
+    with pytest.raises(ModelError):
+        top.take_weights()
+
+
 def test_duplicate_weights_are_zero_and_the_rest_finite():
     top = adapting((6, 6, 6, 8))
     stream = Stream(10, lags=(6, 6, 6, 8))
