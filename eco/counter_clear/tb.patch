Release 1.1 testbench change for the counter clear: replays that place reads and clearing writes of
the four counters on chosen clk edges, and ID 0x4249_4E02 in the reference model. Applied with
patch -p1 to copies of tb/, tests/ and model/ under build/eco1 (eco/bench.mk), whose cases are then
regenerated with the patched generator. The frozen files stay as released in 1.0.4.

diff --git a/model/binner_model.py b/model/binner_model.py
index dd5034b..1b989ce 100644
--- a/model/binner_model.py
+++ b/model/binner_model.py
@@ -18,7 +18,7 @@ REG_ENTRY_COUNT = 0x24
 REG_DROP_COUNT = 0x28
 REG_PRIM_COUNT = 0x2C
 
-DESIGN_ID = 0x42494E01
+DESIGN_ID = 0x42494E02
 FRAME_SCOPED = (REG_LIST_BASE, REG_HEADER_BASE, REG_CAP, REG_SCREEN, REG_PRIM_BASE)
 COUNTERS = (REG_FRAME_COUNT, REG_ENTRY_COUNT, REG_DROP_COUNT, REG_PRIM_COUNT)
 
diff --git a/tb/binner_tb.sv b/tb/binner_tb.sv
index 8798b15..eb3af31 100644
--- a/tb/binner_tb.sv
+++ b/tb/binner_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns / 1ps
 
-// Self-checking top-level testbench, playing tests/cases/NAME for +test=NAME
+// Self-checking top-level testbench, playing tests/cases/NAME (or +cases=FOLDER/NAME) for +test=NAME
 module binner_tb;
 
   localparam int STIMULUS_WORDS = 65536;
@@ -12,6 +12,7 @@ module binner_tb;
   localparam int WAIT_LIMIT = 400000;
   localparam int REQUEST_LIMIT = 400;
   localparam int CROSSING_QUIET = 30;
+  localparam int SLOTS = 4096;
 
   // stimulus opcodes, as tests/gen_cases.py writes them
   localparam logic [7:0] OP_END = 8'h00;
@@ -32,6 +33,10 @@ module binner_tb;
   localparam logic [7:0] OP_WAIT_REQUEST = 8'h0F;
   localparam logic [7:0] OP_TIMED_RESET = 8'h10;
   localparam logic [7:0] OP_VERTEX_REPEAT = 8'h11;
+  localparam logic [7:0] OP_ANCHOR = 8'h12;
+  localparam logic [7:0] OP_ANCHOR_WAIT = 8'h13;
+  localparam logic [7:0] OP_TALLY = 8'h14;
+  localparam logic [7:0] OP_REQUIRE = 8'h15;
 
   localparam real CFG_PERIOD = 10.0;
 
@@ -102,6 +107,7 @@ module binner_tb;
   // testbench state
   int cycle = 0;
   string test_name = "";
+  string case_folder = "tests/cases";
   logic checking = 1'b0;
   logic quiet_hold = 1'b0;
   int vertex_queue [0:STIMULUS_WORDS-1];
@@ -183,6 +189,13 @@ module binner_tb;
   logic rdata_ack = 1'b0;
   logic rdata_port_up = 1'b1;
   int rdata_reset_edges = 0;
+  int anchor_edge = 0;
+  int anchor_cycle = 0;
+  int timed_latency [0:1] = '{0, 0};
+  logic port_reset_last = 1'b0;
+  logic [31:0] slot_value [0:SLOTS-1];
+  bit slot_set [0:SLOTS-1];
+  int clear_events [0:3][0:7];
 
   logic failed = 1'b0;
 
@@ -236,6 +249,14 @@ module binner_tb;
       vertex_stamp[slot] = -1;
       output_stamp[slot] = -1;
     end
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      slot_set[slot] = 1'b0;
+    end
+    for (int counter = 0; counter < 4; counter++) begin
+      for (int events = 0; events < 8; events++) begin
+        clear_events[counter][events] = 0;
+      end
+    end
   end
 
   // watchdog
@@ -529,6 +550,48 @@ module binner_tb;
     requests_raised = requests_raised + 1;
   endtask
 
+  // A timed request is raised at its own cfg_clk edge counted from the anchor. If the port is still
+  // busy at that edge the replay would no longer match, so the run stops.
+  task automatic next_request();
+    logic [255:0] word;
+    int due;
+    word = request_queue[request_head % REQUESTS];
+    if (word[247]) begin
+      due = anchor_edge + int'(word[47:32]);
+      if (cfg_edge_count > due) begin
+        fail($sformatf("the request to %02x timed for cfg_clk edge %0d after the anchor was raised at edge %0d",
+                       word[199:192], word[47:32], cfg_edge_count - anchor_edge));
+      end
+      if (cfg_edge_count != due) return;
+      if (word[96] && !port_reset_last) begin
+        fail($sformatf("the request to %02x timed for cfg_clk edge %0d after the anchor is not the first after cfg_rst_n rose",
+                       word[199:192], word[47:32]));
+      end
+    end
+    raise_request();
+  endtask
+
+  // replay slots
+  task automatic slot_get(input int slot, output logic [31:0] value);
+    value = '0;
+    if (slot == 0) return;
+    if (slot >= SLOTS || !slot_set[slot]) begin
+      fail($sformatf("slot %0d is used before a read has filled it", slot));
+      return;
+    end
+    value = slot_value[slot];
+  endtask
+
+  task automatic slot_put(input int slot, input logic [31:0] value);
+    if (slot == 0) return;
+    if (slot >= SLOTS || slot_set[slot]) begin
+      fail($sformatf("slot %0d is filled twice or does not exist", slot));
+      return;
+    end
+    slot_value[slot] = value;
+    slot_set[slot] = 1'b1;
+  endtask
+
   // A sweep moves a reset later through one request, so once the later outcome (the alternative) is
   // seen, the earlier one must not come back.
   task automatic sweep_read(input logic [7:0] address, input logic [31:0] value, input logic [31:0] earlier,
@@ -596,7 +659,7 @@ module binner_tb;
           if (request_hold > 0) begin
             request_hold = request_hold - 1;
           end else if (request_head != request_tail) begin
-            raise_request();
+            next_request();
           end
         end
         1: begin
@@ -611,19 +674,47 @@ module binner_tb;
               $display("calibration: cfg_ack seen %0d cfg_clk edges after the request to %02x was raised",
                        calibrated_latency, arguments[0][7:0]);
             end
+            // Every timed request must be served alike, so the acknowledge comes as many edges after
+            // the raise as for the first one, and for the first after a port reset when it follows one.
+            if (active_request[247]) begin
+              if (timed_latency[active_request[96]] == 0) begin
+                timed_latency[active_request[96]] = cfg_edge_count - raise_edge;
+              end else if (cfg_edge_count - raise_edge != timed_latency[active_request[96]]) begin
+                fail($sformatf("cfg_ack seen %0d cfg_clk edges after the timed request to %02x was raised, %0d for the first",
+                               cfg_edge_count - raise_edge, arguments[0][7:0], timed_latency[active_request[96]]));
+              end
+            end
             if (active_request[255:248] == OP_READ && active_request[244]) begin
               sweep_read(arguments[0][7:0], value, arguments[1], active_request[31:0], mask, active_request[245]);
             end else if (active_request[255:248] == OP_READ) begin
-              if ((value & mask) != (arguments[1] & mask)
-                  && !(active_request[241] && (value & mask) == (active_request[31:0] & mask))) begin
+              logic [31:0] plus;
+              logic [31:0] minus;
+              logic [31:0] low;
+              logic [31:0] high;
+              slot_get(int'(active_request[79:64]), plus);
+              slot_get(int'(active_request[95:80]), minus);
+              low = arguments[1] + plus - minus;
+              high = active_request[31:0] + plus - minus;
+              if (active_request[97]) begin
+                if (value < low || value > high) begin
+                  fail($sformatf("read of %02x: %08x, expected %08x to %08x (slots +%0d -%0d)",
+                                 arguments[0][7:0], value, low, high, active_request[79:64], active_request[95:80]));
+                end
+              end else if ((value & mask) != (low & mask)
+                           && !(active_request[241] && (value & mask) == (active_request[31:0] & mask))) begin
                 if (active_request[241]) begin
                   fail($sformatf("read of %02x: %08x, expected %08x or %08x under mask %08x",
-                                 arguments[0][7:0], value, arguments[1], active_request[31:0], mask));
+                                 arguments[0][7:0], value, low, active_request[31:0], mask));
+                end else if (active_request[95:64] != 0) begin
+                  fail($sformatf("read of %02x: %08x, expected %08x + %08x (slot %0d) - %08x (slot %0d) = %08x under mask %08x",
+                                 arguments[0][7:0], value, arguments[1], plus, active_request[79:64],
+                                 minus, active_request[95:80], low, mask));
                 end else begin
                   fail($sformatf("read of %02x: %08x, expected %08x under mask %08x",
                                  arguments[0][7:0], value, arguments[1], mask));
                 end
               end
+              slot_put(int'(active_request[63:48]), value);
               if (active_request[241] && !active_request[244]) begin
                 $display("read of %02x: %08x, where %08x or %08x is allowed (%0.3f ns)",
                          arguments[0][7:0], value, arguments[1], active_request[31:0], $realtime);
@@ -669,7 +760,7 @@ module binner_tb;
             if (active_request[242]) begin
               request_hold = CROSSING_QUIET;
             end else if (request_head != request_tail && request_hold == 0) begin
-              raise_request();
+              next_request();
             end
           end else if (!cfg_we && cfg_rdata != held_rdata) begin
             fail("cfg_rdata changed while cfg_ack was high");
@@ -677,6 +768,7 @@ module binner_tb;
         end
       endcase
     end
+    port_reset_last = !cfg_rst_n;
   end
 
   // cfg_rdata changes only at the edge where cfg_ack rises, and a port reset leaves it 0 from the fourth
@@ -992,6 +1084,98 @@ module binner_tb;
     endcase
   endtask
 
+  // Replays start from an anchor: a cfg_clk edge and a clk cycle some cycles after it. Vertices and resets
+  // are then placed on clk cycles and cfg_clk edges counted from the anchor, and so are timed requests.
+  task automatic anchor(input logic [255:0] word);
+    wait_requests();
+    @(posedge cfg_clk);
+    #(0.01);
+    anchor_edge = cfg_edge_count;
+    repeat (int'(word[223:192]) + 1) @(posedge clk);
+    #(period_ns / 4.0);
+    anchor_cycle = cycle;
+  endtask
+
+  task automatic anchor_wait(input logic [255:0] word);
+    int target;
+    if (word[191:160] == 0) begin
+      target = anchor_cycle + int'(word[223:192]);
+      if (cycle > target) begin
+        fail($sformatf("clk cycle %0d after the anchor has passed", word[223:192]));
+      end
+      while (cycle < target) begin
+        @(posedge clk);
+        #(period_ns / 4.0);
+      end
+    end else begin
+      target = anchor_edge + int'(word[223:192]);
+      if (cfg_edge_count > target) begin
+        fail($sformatf("cfg_clk edge %0d after the anchor has passed", word[223:192]));
+      end
+      while (cfg_edge_count < target) begin
+        @(posedge cfg_clk);
+        #(0.01);
+      end
+    end
+  endtask
+
+  // A clearing write took effect at the clk edge of a read in another replay, so the events of its cycle are
+  // the read one clk cycle later, in a third replay, less that read.
+  task automatic tally(input logic [255:0] word);
+    int counter;
+    logic [31:0] later;
+    logic [31:0] earlier;
+    logic [31:0] events;
+    counter = int'(word[199:192] >> 2) - 8;
+    if (counter < 0 || counter > 3 || word[193:192] != 0) begin
+      fail($sformatf("tally for register %02x, which is no counter", word[199:192]));
+      return;
+    end
+    slot_get(int'(word[191:160]), later);
+    slot_get(int'(word[159:128]), earlier);
+    if (later < earlier) begin
+      fail($sformatf("register %02x reads %0d one clk cycle after reading %0d (slots %0d and %0d)",
+                     word[199:192], later, earlier, word[191:160], word[159:128]));
+    end
+    events = later - earlier;
+    if (events > 7) events = 7;
+    $display("clearing write of %02x, events in its cycle: %0d (slots %0d and %0d)",
+             word[199:192], events, word[191:160], word[159:128]);
+    clear_events[counter][events] = clear_events[counter][events] + 1;
+  endtask
+
+  // Each event count of the first mask must have been met by a clearing write, and one of the second.
+  task automatic require_clears(input logic [255:0] word);
+    int counter;
+    string seen;
+    logic any;
+    counter = int'(word[199:192] >> 2) - 8;
+    if (counter < 0 || counter > 3 || word[193:192] != 0) begin
+      fail($sformatf("requirement for register %02x, which is no counter", word[199:192]));
+      return;
+    end
+    seen = "";
+    for (int events = 0; events < 8; events++) begin
+      if (clear_events[counter][events] > 0) begin
+        seen = {seen, $sformatf(" %0d:%0d", events, clear_events[counter][events])};
+      end
+    end
+    $display("clearing writes of %02x by events in their cycle (events:writes):%s", word[199:192], seen);
+    any = word[135:128] == 0;
+    for (int events = 0; events < 8; events++) begin
+      if (word[160 + events] && clear_events[counter][events] == 0) begin
+        fail($sformatf("no clearing write of %02x took effect in a cycle with %0d events", word[199:192], events));
+      end
+      if (word[128 + events] && clear_events[counter][events] > 0) begin
+        any = 1'b1;
+      end
+    end
+    if (!any) begin
+      fail($sformatf("no clearing write of %02x took effect in a cycle with any of the event counts %08b",
+                     word[199:192], word[135:128]));
+    end
+  endtask
+
   // sequencer
   initial begin
     logic [255:0] word;
@@ -1000,12 +1184,15 @@ module binner_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       fail("no +test=NAME");
     end
-    $readmemh({"tests/cases/", test_name, "/stimulus.hex"}, stimulus);
-    $readmemh({"tests/cases/", test_name, "/expected.hex"}, expected);
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
+    $readmemh({case_folder, "/", test_name, "/stimulus.hex"}, stimulus);
+    $readmemh({case_folder, "/", test_name, "/expected.hex"}, expected);
     for (int index = 0; index < HEADER_WORDS; index++) begin
       headers[index] = '0;
     end
-    $readmemh({"tests/cases/", test_name, "/headers.hex"}, headers);
+    $readmemh({case_folder, "/", test_name, "/headers.hex"}, headers);
     set_lw_mode(READY_LOW, 32'h1, 32'h0);
 
     // both resets from time 0, with the clocks running
@@ -1080,6 +1267,10 @@ module binner_tb;
         OP_QUIET_END: quiet_hold = 1'b0;
         OP_REPORT: report(word);
         OP_TIMED_RESET: timed_reset(word);
+        OP_ANCHOR: anchor(word);
+        OP_ANCHOR_WAIT: anchor_wait(word);
+        OP_TALLY: tally(word);
+        OP_REQUIRE: require_clears(word);
         OP_WAIT_REQUEST: begin
           waited = 0;
           while (!cfg_req) begin
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 64faf35..32f14a7 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -2,6 +2,7 @@
 """Writes the testbench cases in tests/cases from the reference model."""
 
 import argparse
+import copy
 import math
 import os
 import random
@@ -34,6 +35,10 @@ OP_REPORT = 0x0E
 OP_WAIT_REQUEST = 0x0F
 OP_TIMED_RESET = 0x10
 OP_VERTEX_REPEAT = 0x11
+OP_ANCHOR = 0x12
+OP_ANCHOR_WAIT = 0x13
+OP_TALLY = 0x14
+OP_REQUIRE = 0x15
 
 # register command flags
 NO_WAIT = 0x01
@@ -43,6 +48,12 @@ AT_RELEASE = 0x08
 SWEEP = 0x10
 SWEEP_START = 0x20
 CALIBRATE = 0x40
+TIMED = 0x80
+
+# register command fields in the beat bits: [47:32] cfg_clk edge after the anchor of a timed request,
+# [63:48] slot that a read fills, [79:64] and [95:80] slots added to and taken from the expected value
+FIRST_AFTER_PORT_RESET = 1 << 96
+RANGE = 1 << 97
 
 # timed reset anchors: the cfg_clk edge that raised the request, or its calibrated acknowledge edge
 ANCHOR_RAISE = 0
@@ -79,6 +90,10 @@ def stamp_byte(slot):
     return 0 if slot is None else 0x80 | slot
 
 
+def slot_fields(edge=0, record=0, plus=0, minus=0):
+    return (edge << 32) | (record << 48) | (plus << 64) | (minus << 80)
+
+
 class Case:
     def __init__(self, name, seed):
         self.name = name
@@ -91,6 +106,7 @@ class Case:
         self.unseen_dump = None
         self.alternative_base = None
         self.deferred = []
+        self.slots = 0
 
     # file records
 
@@ -189,13 +205,52 @@ class Case:
             self.wait_output(self.unseen_dump, 1)
         self.command(OP_WRITE, flags, arg0=address, arg1=data, note=note)
 
-    def read(self, address, expected=None, mask=MASK, alternative=None, flags=0, note=None):
+    def read(self, address, expected=None, mask=MASK, alternative=None, flags=0, note=None, plus=0, minus=0):
         if expected is None:
             expected = self.model.read_register(address)
         if alternative is not None:
             flags |= HAS_ALTERNATIVE
         self.command(OP_READ, flags, arg0=address, arg1=expected, arg2=mask,
-                     data=alternative or 0, note=note)
+                     data=(alternative or 0) | slot_fields(plus=plus, minus=minus), note=note)
+
+    # replays
+
+    def new_slot(self):
+        self.slots += 1
+        assert self.slots < 4096
+        return self.slots
+
+    def anchor(self, cycles):
+        self.command(OP_ANCHOR, arg0=cycles)
+
+    def at_cycle(self, cycles):
+        self.command(OP_ANCHOR_WAIT, arg0=cycles, arg1=0)
+
+    def at_edge(self, edges):
+        self.command(OP_ANCHOR_WAIT, arg0=edges, arg1=1)
+
+    def timed_read(self, address, edge, low, high=None, record=0, plus=0, minus=0, after_port_reset=False,
+                   note=None):
+        """A read raised at a cfg_clk edge after the anchor: exactly low, or low to high, plus and minus slots."""
+        data = slot_fields(edge, record, plus, minus)
+        if high is not None:
+            data |= RANGE | high
+        if after_port_reset:
+            data |= FIRST_AFTER_PORT_RESET
+        self.command(OP_READ, NO_WAIT | TIMED, arg0=address, arg1=low, arg2=MASK, data=data, note=note)
+
+    def timed_write(self, address, data, edge, after_port_reset=False, note=None):
+        fields = slot_fields(edge)
+        if after_port_reset:
+            fields |= FIRST_AFTER_PORT_RESET
+        self.command(OP_WRITE, NO_WAIT | TIMED, arg0=address, arg1=data, data=fields, note=note)
+
+    def tally(self, address, later, earlier):
+        self.command(OP_TALLY, arg0=address, arg1=later, arg2=earlier)
+
+    def require(self, address, each=(), one_of=()):
+        self.command(OP_REQUIRE, arg0=address, arg1=sum(1 << count for count in each),
+                     arg2=sum(1 << count for count in one_of))
 
     def poll(self, address, value, mask, tries=64):
         self.command(OP_POLL, arg0=address, arg1=value, arg2=mask, data=tries)
@@ -698,7 +753,7 @@ def case_prim_limit(case):
 # test=registers
 
 def case_registers(case):
-    reset_values = ((bm.REG_ID, 0x42494E01), (bm.REG_CTRL, 0), (bm.REG_STATUS, 0),
+    reset_values = ((bm.REG_ID, bm.DESIGN_ID), (bm.REG_CTRL, 0), (bm.REG_STATUS, 0),
                     (bm.REG_LIST_BASE, 0), (bm.REG_HEADER_BASE, 0), (bm.REG_CAP, 6),
                     (bm.REG_SCREEN, 0x0022003C), (bm.REG_PRIM_BASE, 0), (bm.REG_FRAME_COUNT, 0),
                     (bm.REG_ENTRY_COUNT, 0), (bm.REG_DROP_COUNT, 0), (bm.REG_PRIM_COUNT, 0))
@@ -769,6 +824,98 @@ def case_registers(case):
     case.wait_idle()
     case.read_counters()
 
+    counter_sweep(case)
+
+
+# Clearing writes on chosen clk edges. With CAP 0 these bins are full before the anchor.
+SWEEP_FULL = (tile_point(10, 10), (TILE * 21, TILE * 11), tile_point(30, 10))
+
+# Counter, events, beat, and the clk cycles from the vertex to the request's cfg_clk edge at offset 0.
+# The leads put each event at offset 4 of 8 on this RTL. Read replays over 60 offsets with a lead of 30
+# cycles (1,080 for the frame end) met the appends at offset 22, the numbering at 36 and the frame end
+# at 50.
+SWEEP_SCENARIOS = (
+    (bm.REG_ENTRY_COUNT, "1 entry", bm.vertex_beat(*tile_point(5, 20), 1), 12),
+    (bm.REG_ENTRY_COUNT, "2 entries", bm.vertex_beat(TILE * 9, TILE * 20 + 128, 1), 12),
+    (bm.REG_ENTRY_COUNT, "3 entries and a drop", bm.vertex_beat(TILE * 11, TILE * 11, 1), 12),
+    (bm.REG_ENTRY_COUNT, "4 entries", bm.vertex_beat(TILE * 15, TILE * 25, 1), 12),
+    (bm.REG_DROP_COUNT, "4 drops", bm.vertex_beat(TILE * 21, TILE * 11, 1), 12),
+    (bm.REG_DROP_COUNT, "1 drop", bm.vertex_beat(*tile_point(30, 10), 1), 12),
+    (bm.REG_PRIM_COUNT, "a primitive", bm.vertex_beat(*tile_point(40, 20), 1), -2),
+    (bm.REG_FRAME_COUNT, "a frame end", bm.frame_end_beat(), 1034),
+)
+SWEEP_OFFSETS = 8
+SWEEP_REQUIRED = ((bm.REG_ENTRY_COUNT, (1, 2, 3, 4)), (bm.REG_DROP_COUNT, (1, 4)),
+                  (bm.REG_PRIM_COUNT, (1,)), (bm.REG_FRAME_COUNT, (1,)))
+READ_BACK_EDGES = 14
+
+
+def sweep_timing():
+    """Vertex cycle and request edge of each scenario, 300 cycles apart."""
+    timing = []
+    cycle = 100
+    for _, _, _, lead in SWEEP_SCENARIOS:
+        edge = (cycle + lead + 9) // 10
+        timing.append((edge * 10 - lead, edge))
+        cycle = edge * 10 - lead + 300
+    return timing
+
+
+def sweep_pass(case, offset, reads, clearing):
+    """One replay: core reset, START, full bins, then each scenario with its request at the same edge."""
+    rng = case.rng
+    case.wait_idle(50)
+    case.core_reset(0, 300, 8, 300)
+    case.write(bm.REG_CAP, 0)
+    case.command(OP_QUIET_END)
+    case.start()
+    for x, y in SWEEP_FULL:
+        case.point(x, y, size=1)
+    case.wait_idle(50)
+    case.anchor(offset)
+
+    # all requests are queued at the anchor, since at a large offset a vertex comes after its request's edge
+    preview = copy.deepcopy(case.model)
+    cleared = {}
+    for number, ((address, events, beat, _), (cycle, edge)) in enumerate(zip(SWEEP_SCENARIOS, sweep_timing())):
+        before = preview.read_register(address)
+        preview.beat(beat, False)
+        after = preview.read_register(address)
+        if clearing:
+            case.timed_write(address, rng.getrandbits(32), edge, note=f"clearing write, offset {offset}")
+            case.timed_read(address, edge + READ_BACK_EDGES, after, minus=reads[offset, number])
+            cleared[address] = reads[offset, number]
+        else:
+            slot = case.new_slot()
+            reads[offset, number] = slot
+            case.timed_read(address, edge, before, high=after, record=slot, note=f"read, offset {offset}")
+            case.timed_read(address, edge + READ_BACK_EDGES, after)
+    for (_, events, beat, _), (cycle, _) in zip(SWEEP_SCENARIOS, sweep_timing()):
+        case.at_cycle(cycle)
+        case.beat(beat, note=f"{events}, offset {offset}")
+    case.wait_idle()
+    for address in bm.COUNTERS:
+        case.read(address, minus=cleared.get(address, 0))
+    if clearing:
+        for number, (address, _, _, _) in enumerate(SWEEP_SCENARIOS):
+            case.tally(address, reads[offset - 1, number], reads[offset, number])
+
+
+def counter_sweep(case):
+    """Read replays at offsets 0 to N, then clearing replays at 1 to N.
+
+    At offset d every vertex comes d cycles later and every request at the same cfg_clk edge, so the
+    request takes effect one cycle earlier in the scenario. A clearing write at offset d leaves the
+    read's value at d taken from what follows, and its own cycle's events are the read at d - 1 less
+    the read at d."""
+    reads = {}
+    for offset in range(SWEEP_OFFSETS + 1):
+        sweep_pass(case, offset, reads, False)
+    for offset in range(1, SWEEP_OFFSETS + 1):
+        sweep_pass(case, offset, reads, True)
+    for address, each in SWEEP_REQUIRED:
+        case.require(address, each)
+
 
 # test=core_reset
 
@@ -918,6 +1065,40 @@ def case_core_reset(case):
     case.wait_idle()
     case.read_counters()
 
+    # reset 4: a clearing write raised in the first clk cycle after the release, then counting from 0
+    case.lw_mode(READY_RANDOM, seed=14, probability=60, length=5)
+    traffic(case, 150)
+    case.wait(100)
+    case.command(OP_WRITE, AT_RELEASE, arg0=bm.REG_ENTRY_COUNT, arg1=0x0BADF00D,
+                 note="clearing write raised in the first clk cycle after the release")
+    case.core_reset(READY_AT_RESET | RELEASE_BEFORE_CFG_EDGE, 300, 10, 0)
+    case.read_counters()
+    case.command(OP_QUIET_END)
+    case.start()
+    traffic(case, 40)
+    case.frame_end()
+    case.wait_idle()
+    case.read_counters()
+
+    # reset 5: rst_n low for 100 clk edges from the first after a clearing write is raised, twice the time
+    # the port takes to acknowledge it, so the core holds the request and serves it in the first cycle
+    # after the reset
+    case.lw_mode(READY_RANDOM, seed=15, probability=60, length=5)
+    traffic(case, 100)
+    case.wait(60)
+    case.command(OP_WRITE, NO_WAIT | ACROSS_CORE_RESET, arg0=bm.REG_PRIM_COUNT, arg1=0x600DCAFE,
+                 note="clearing write held by the core reset")
+    case.timed_reset(ANCHOR_RAISE, 1, 100)
+    case.wait_registers()
+    case.read_counters()
+    case.command(OP_QUIET_END)
+    case.lw_mode(READY_HIGH)
+    case.start()
+    traffic(case, 40)
+    case.frame_end()
+    case.wait_idle()
+    case.read_counters()
+
     # rst_n moved through a write and a read of LIST_BASE
     request_sweeps(case, bm.REG_LIST_BASE, 0x5A5A5A5A)
 
@@ -987,6 +1168,20 @@ def case_cfg_reset(case):
     # both resets around a write
     cut_request_sweeps(case)
 
+    # port resets in mid-traffic, each followed by a clearing write in the first cfg_clk cycle after it
+    beats = stream_beats(workload_stream(case.rng, 300, 100, 100), frame_ends=1)
+    points = []
+    port_resets = []
+    for number, address in enumerate((bm.REG_ENTRY_COUNT, bm.REG_DROP_COUNT, bm.REG_PRIM_COUNT, bm.REG_FRAME_COUNT)):
+        edge = 20 + 40 * number
+        port_resets.append((edge, 5))
+        points.append((edge + 6, address, True, True))
+        points.append((edge + 26, address, False, False))
+    counter_replays(case, beats, points, (0x25000000, 0x26000000, 2, 0x0022003C, 0x40), port_resets,
+                    stalls=(5, 40, 4), gaps=(6, 30, 2), offsets=3)
+    case.require(bm.REG_ENTRY_COUNT, one_of=(1, 2, 3, 4))
+    case.vertex_mode(False)
+
 
 # test=backpressure
 
@@ -1154,6 +1349,108 @@ def case_workload(case):
     case.wait_idle()
     case.read_counters()
 
+    # the sustained workload again, with counter reads and clearing writes at random edges
+    case.lw_mode(READY_HIGH)
+    beats = stream_beats(workload_stream(rng, 1200, 400, 400), frame_ends=2)
+    points = []
+    edge = 5
+    while edge < 1000:
+        points.append((edge, rng.choice(bm.COUNTERS), rng.random() < 0.5, False))
+        edge += rng.randint(16, 40)
+    counter_replays(case, beats, points, (0x53000000, 0x54000000, 8, 0x0022003C, 0))
+    case.require(bm.REG_ENTRY_COUNT, one_of=(1, 2, 3, 4))
+
+
+# Replays of one stream with timed counter requests
+
+def stream_beats(primitives, frame_ends=0):
+    """Vertex beats of a primitive list, with frame ends spread evenly between them."""
+    spacing = len(primitives) // (frame_ends + 1)
+    ends = {spacing * number for number in range(1, frame_ends + 1)}
+    beats = []
+    for number, primitive in enumerate(primitives):
+        if number in ends:
+            beats.append((bm.frame_end_beat(), False))
+        if primitive[0] == "strip":
+            for index, (x, y) in enumerate(primitive[1]):
+                beats.append((bm.vertex_beat(x, y, primitive[2], True, False), index == len(primitive[1]) - 1))
+        else:
+            beats.append((bm.vertex_beat(*primitive[1], primitive[2], False, True), False))
+    return beats
+
+
+def replay(case, offset, beats, points, settings, reads, clearing, port_resets=(), stalls=None, gaps=None):
+    """One replay of beats from a core reset, with a timed request at each point.
+
+    A point is (edge, counter, cleared in the clearing replay, first edge after a port reset). A read
+    replay fills a slot for each point and accepts any value up to the replay's total. In the clearing
+    replay a read expects its own read's value less that of the counter's last clearing write, and the
+    counters at the end the model's totals less the same."""
+    rng = case.rng
+    case.wait_idle(50)
+    case.core_reset(0, 300, 8, 300)
+    for address, value in zip(bm.FRAME_SCOPED, settings):
+        case.write(address, value)
+    case.command(OP_QUIET_END)
+    case.start()
+
+    # The vertex gaps draw once a beat, so their seed is set before the anchor: set at the first beat's
+    # edge it would lose to that beat's own draw. The lw_ready draws run every cycle and start again at
+    # the anchor, after the same settings once before it, since a new stall word applies one cycle late.
+    if gaps:
+        case.vertex_mode(True, *gaps)
+    if stalls:
+        case.lw_mode(READY_RANDOM, *stalls)
+    case.anchor(offset)
+    if stalls:
+        case.lw_mode(READY_RANDOM, *stalls)
+    preview = copy.deepcopy(case.model)
+    for tdata, last in beats:
+        preview.beat(tdata, last)
+    cleared = {}
+    slots = []
+    for edge, address, clears, after_reset in points:
+        if not clearing:
+            slot = case.new_slot()
+            slots.append(slot)
+            case.timed_read(address, edge, 0, high=preview.read_register(address), record=slot,
+                            after_port_reset=after_reset)
+        elif clears:
+            case.timed_write(address, rng.getrandbits(32), edge, after_port_reset=after_reset)
+            cleared[address] = reads[offset, len(slots)]
+            slots.append(None)
+        else:
+            case.timed_read(address, edge, 0, plus=reads[offset, len(slots)], minus=cleared.get(address, 0),
+                            after_port_reset=after_reset)
+            slots.append(None)
+    for tdata, last in beats:
+        case.beat(tdata, last)
+    for edge, cycles in port_resets:
+        case.at_edge(edge)
+        case.cfg_reset(0, cycles, 3000)
+    case.wait_idle()
+    for address in bm.COUNTERS:
+        case.read(address, minus=cleared.get(address, 0))
+    if not clearing:
+        for number, slot in enumerate(slots):
+            reads[offset, number] = slot
+
+
+def counter_replays(case, beats, points, settings, port_resets=(), stalls=None, gaps=None, offsets=1):
+    """Read replays at offsets 0 to N, then clearing replays at offsets 1 to N.
+
+    Every request takes effect at the same clk edge in each replay, and at offset d - 1 the stream is
+    one cycle earlier than at d, so the reads at d - 1 less those at d are the events in the cycle of
+    each clear at d."""
+    reads = {}
+    for offset in range(offsets + 1):
+        replay(case, offset, beats, points, settings, reads, False, port_resets, stalls, gaps)
+    for offset in range(1, offsets + 1):
+        replay(case, offset, beats, points, settings, reads, True, port_resets, stalls, gaps)
+        for number, (_, address, clears, _) in enumerate(points):
+            if clears:
+                case.tally(address, reads[offset - 1, number], reads[offset, number])
+
 
 # test=mixed_random
 
