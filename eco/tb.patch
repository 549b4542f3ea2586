--- a/model/mcs_model.py
+++ b/model/mcs_model.py
@@ -36,8 +36,12 @@
 BAND_TABLE = 0x4000
 SEEK_TABLE = 0x5000
 
+# CONTROL bits
+INTAKE_ENABLE = 0x1
+WRITE_PRICING = 0x2
+
 WRITABLE_REGISTERS = {
-    CONTROL: 0x1,
+    CONTROL: INTAKE_ENABLE | WRITE_PRICING,
     GEOMETRY: 0x7F,
     CACHE_CYLINDER: 0xFFFFF,
     CACHE_START: MASK_CACHE,
@@ -251,8 +255,13 @@
 
 class MediaCacheScheduler:
 
-    def __init__(self, depth=QUEUE_DEPTH):
+    # The base revision has no write-pricing bit, so CONTROL bit 1 reads 0 and every candidate is
+    # priced with the read half. Pass write_pricing_bit=False to model it.
+    def __init__(self, depth=QUEUE_DEPTH, write_pricing_bit=True):
         self.depth = depth
+        self.register_masks = dict(WRITABLE_REGISTERS)
+        if not write_pricing_bit:
+            self.register_masks[CONTROL] = INTAKE_ENABLE
         self.credits = depth + 4
         self.extent_map = [[0] * (2 * WAYS) for _ in range(SETS)]
         self.band_table = [0] * BANDS
@@ -265,7 +274,7 @@
         self.queue = []
         self.completions = []
         self.head = None
-        self.registers = dict.fromkeys(WRITABLE_REGISTERS, 0)
+        self.registers = dict.fromkeys(self.register_masks, 0)
         self.accepted = 0
         self.issued = 0
         self.rejected = 0
@@ -439,10 +448,20 @@
     def head_update(self, location):
         self.head = location
 
-    def price(self, target):
+    @property
+    def write_pricing(self):
+        return bool(self.registers[CONTROL] & WRITE_PRICING)
+
+    def price(self, target, opcode=Opcode.READ):
         distance = abs(target.cyl - self.head.cyl)
         switch = int(target.head != self.head.head)
-        seek = self.seek_table[switch << 7 | distance_class(distance)] & 0xFFFF
+        word = self.seek_table[switch << 7 | distance_class(distance)]
+
+        # Take the write half for a write while the bit is set, else the read half
+        if self.write_pricing and opcode == Opcode.WRITE:
+            seek = word >> 16 & 0xFFFF
+        else:
+            seek = word & 0xFFFF
         wait = (target.angle - (self.head.angle + seek)) % 1024
         return seek + wait
 
@@ -455,7 +474,7 @@
     def candidates(self):
         result = []
         for entry in self.queue:
-            price = None if self.head is None else self.price(entry.target)
+            price = None if self.head is None else self.price(entry.target, entry.command.opcode)
             result.append(Candidate(entry.command.tag, entry.command.opcode, entry.sequence,
                                     self.eligible(entry), price))
         return result
@@ -466,7 +485,7 @@
             return None
         if self.head is None:
             return eligible[0]
-        return min(eligible, key=lambda entry: (self.price(entry.target),
+        return min(eligible, key=lambda entry: (self.price(entry.target, entry.command.opcode),
                                                 entry.command.opcode != Opcode.READ,
                                                 entry.sequence))
 
@@ -511,8 +530,8 @@
         def merge(old):
             return (old & ~mask) | (data & mask)
 
-        if offset in WRITABLE_REGISTERS:
-            self.registers[offset] = merge(self.registers[offset]) & WRITABLE_REGISTERS[offset]
+        if offset in self.register_masks:
+            self.registers[offset] = merge(self.registers[offset]) & self.register_masks[offset]
         elif offset in (STATUS, ACCEPTED, ISSUED, REJECTED):
             pass
         elif EXTENT_MAP <= offset < BAND_TABLE:
@@ -531,7 +550,7 @@
 
     def axi_read(self, offset):
         offset &= 0xFFFC
-        if offset in WRITABLE_REGISTERS:
+        if offset in self.register_masks:
             return OKAY, self.registers[offset]
         if offset == STATUS:
             return OKAY, self._status_word()
--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -372,23 +372,57 @@
     return 1'b1;
   endfunction
 
-  function automatic int seek_of(logic [33:0] target, logic [33:0] from);
+  function automatic int seek_of(logic [33:0] target, logic [33:0] from, bit write_half = 1'b0);
     int distance;
     int address;
     distance = int'(target[19:0]) - int'(from[19:0]);
     if (distance < 0) distance = -distance;
     address = ((target[23:20] != from[23:20]) ? 128 : 0) + distance_class(distance);
-    return int'(seek_table[address][15:0]);
+    return int'(write_half ? seek_table[address][31:16] : seek_table[address][15:0]);
   endfunction
 
-  function automatic int price_of(logic [33:0] target, logic [33:0] from);
+  function automatic int price_of(logic [33:0] target, logic [33:0] from, bit write_half = 1'b0);
     int seek;
     int rotation;
-    seek = seek_of(target, from);
+    seek = seek_of(target, from, write_half);
     rotation = (int'(target[33:24]) - (int'(from[33:24]) + seek)) & 1023;
     return seek + rotation;
   endfunction
 
+  function automatic bit write_pricing();
+    return register_value[REG_CONTROL >> 2][1];
+  endfunction
+
+  // The model's rule first, then the rules of a design that ignores the bit, holds it stuck at 1,
+  // or applies the write half beyond writes
+  typedef enum int {
+    PRICE_MODEL,
+    PRICE_READ_HALF,
+    PRICE_WRITES_ALWAYS,
+    PRICE_ALL_KINDS,
+    PRICE_WRITES_AND_MOVES
+  } pricing_rule_t;
+
+  localparam int PRICING_RULES = 5;
+  localparam string RULE_NAMES[PRICING_RULES] = '{"model", "read half only", "write half with the bit clear",
+                                                  "write half for reads", "write half for moves"};
+
+  int rival_choices[PRICING_RULES];
+
+  function automatic bit uses_write_half(command_record r, pricing_rule_t rule);
+    case (rule)
+      PRICE_MODEL: return write_pricing() && r.command.opcode == OP_WRITE;
+      PRICE_READ_HALF: return 1'b0;
+      PRICE_WRITES_ALWAYS: return r.command.opcode == OP_WRITE;
+      PRICE_ALL_KINDS: return write_pricing();
+      default: return write_pricing() && r.command.opcode != OP_READ;
+    endcase
+  endfunction
+
+  function automatic int candidate_price(command_record r, pricing_rule_t rule = PRICE_MODEL);
+    return price_of(r.location, head_position, uses_write_half(r, rule));
+  endfunction
+
   function automatic void remove_value(ref int list[$], input int value);
     foreach (list[i])
       if (list[i] == value) begin
@@ -831,15 +865,9 @@
         end
   endfunction
 
-  // Offer against the reference choice once nothing has changed for a full pass
-  function automatic void check_stable_offer();
+  // Cheapest eligible entry under a pricing rule, oldest first while the head is unknown
+  function automatic command_record best_candidate(pricing_rule_t rule, output int best_price);
     command_record best;
-    int best_price;
-    if (stable_checked || cycle - last_event < STABLE_CYCLES) return;
-
-    // Eligibility is open to either pointer while a firmware write is on its way
-    if (firmware_requests.size() > 0 || table_busy != 0) return;
-    stable_checked = 1'b1;
     best = null;
     best_price = 0;
     foreach (pending[i]) begin
@@ -851,13 +879,34 @@
         if (best == null) best = p;
         continue;
       end
-      price = price_of(p.location, head_position);
+      price = candidate_price(p, rule);
       if (best == null || price < best_price
           || (price == best_price && p.command.opcode == OP_READ && best.command.opcode != OP_READ)) begin
         best = p;
         best_price = price;
       end
     end
+    return best;
+  endfunction
+
+  // Count the checks that a wrong pricing rule would have failed
+  function automatic void count_rival_choices(command_record best);
+    int unused;
+    if (!head_known) return;
+    for (int rule = PRICE_READ_HALF; rule < PRICING_RULES; rule++)
+      if (best_candidate(pricing_rule_t'(rule), unused) != best) rival_choices[rule]++;
+  endfunction
+
+  // Offer against the reference choice once nothing has changed for a full pass
+  function automatic void check_stable_offer();
+    command_record best;
+    int best_price;
+    if (stable_checked || cycle - last_event < STABLE_CYCLES) return;
+
+    // Eligibility is open to either pointer while a firmware write is on its way
+    if (firmware_requests.size() > 0 || table_busy != 0) return;
+    stable_checked = 1'b1;
+    best = best_candidate(PRICE_MODEL, best_price);
     if (best == null) return;
     check_count++;
     if (!iss_valid) begin
@@ -866,6 +915,7 @@
       return;
     end
     choice_count++;
+    count_rival_choices(best);
     if (iss_data[5:0] != best.command.tag) begin
       command_record offered;
       offered = records[tag_owner[iss_data[5:0]]];
@@ -875,7 +925,7 @@
       else
         fail($sformatf("offer of tag %0d (opcode %0d, lba %h, price %0d), expected tag %0d (opcode %0d, lba %h, price %0d%s)",
                        iss_data[5:0], offered.command.opcode, offered.command.lba,
-                       price_of(offered.location, head_position), best.command.tag, best.command.opcode,
+                       candidate_price(offered), best.command.tag, best.command.opcode,
                        best.command.lba, best_price,
                        best.command.opcode == OP_MOVE ? $sformatf(", %0d at its destination",
                          price_of({best.command.angle, best.command.head, best.command.cylinder}, head_position)) : ""));
@@ -1322,7 +1372,7 @@
 
   function automatic logic [31:0] register_mask(logic [15:0] address);
     case (address)
-      REG_CONTROL: return 32'h1;
+      REG_CONTROL: return CONTROL_INTAKE | CONTROL_WRITE_PRICING;
       REG_GEOMETRY: return 32'h7F;
       REG_CACHE_CYLINDER: return 32'hF_FFFF;
       REG_CACHE_START, REG_CACHE_END, REG_CACHE_TAIL, REG_APPEND: return 32'h3FF_FFFF;
@@ -1420,10 +1470,18 @@
   endtask
 
   task automatic set_intake(bit enable);
-    register_write(REG_CONTROL, {31'd0, enable});
+    register_write(REG_CONTROL, {30'd0, write_pricing(), enable});
     if (!enable) repeat (8) @(negedge clk);
   endtask
 
+  // Candidates that entered L2 before a CONTROL write keep the old half, so the standing offer may
+  // still carry an old price. The offer check is held off while the write is open and then for
+  // STABLE_CYCLES after its response, which covers the pass in flight and one whole pass after it,
+  // so only offers priced after the change are compared.
+  task automatic set_write_pricing(bit enable);
+    register_write(REG_CONTROL, {30'd0, enable, intake_enabled});
+  endtask
+
   task automatic extent_write(int set, int way, logic [63:0] word);
     logic [31:0] unused;
     firmware(FW_EXTENT_WRITE, '0, word, 4'hF, set, way, "", unused);
@@ -1932,6 +1990,7 @@
     foreach (seek_table[i]) seek_table[i] = '0;
     foreach (register_value[i]) register_value[i] = '0;
     foreach (status_count[i]) status_count[i] = 0;
+    foreach (rival_choices[i]) rival_choices[i] = 0;
     $timeformat(-9, 0, " ns", 0);
     $display("[%0t] test %s, seed %0d, QUEUE_DEPTH %0d, clk %0.3f ns", $time, test_name, seed, DEPTH,
              clk_period);
@@ -1947,6 +2006,7 @@
       "axi_reset": test_axi_reset();
       "tables": test_tables();
       "model_cases": test_model_cases();
+      "write_pricing": test_write_pricing();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/mcs_tb_pkg.sv
+++ b/tb/mcs_tb_pkg.sv
@@ -36,6 +36,10 @@
   localparam logic [15:0] BAND_BASE = 16'h4000;
   localparam logic [15:0] SEEK_BASE = 16'h5000;
 
+  // CONTROL fields
+  localparam logic [31:0] CONTROL_INTAKE = 32'h1;
+  localparam logic [31:0] CONTROL_WRITE_PRICING = 32'h2;
+
   typedef struct packed {
     logic [9:0] angle;
     logic [3:0] head;
--- a/tb/mcs_tb_tests.svh
+++ b/tb/mcs_tb_tests.svh
@@ -1977,3 +1977,278 @@
     wait_quiet();
     check_counters("model cases end");
   endtask
+
+  // Write pricing
+
+  int write_slot_length[HOST_SETS];
+  int rivals_at_phase[PRICING_RULES];
+
+  // Load seek words with one short and one long half, either way round. A half only moves a price
+  // when the rotational gap falls between the two halves, so they are kept far apart.
+  task automatic load_split_seek_table();
+    for (int address = 0; address < 256; address++) begin
+      logic [15:0] short_seek;
+      logic [15:0] long_seek;
+      short_seek = 16'(16 + random_below(200));
+      long_seek = 16'(500 + random_below(500));
+      seek_write(address, chance(50) ? {long_seek, short_seek} : {short_seek, long_seek});
+    end
+  endtask
+
+  // Place a position within a spread of cylinders around the append point, on one of the four cache heads
+  function automatic logic [33:0] near_cache(int spread);
+    logic [33:0] anchor;
+    anchor = location_of(append_point);
+    return {10'(random32()), 4'(random_below(4)), 20'(int'(anchor[19:0]) - spread + random_below(2 * spread + 1))};
+  endfunction
+
+  function automatic void start_phase();
+    foreach (rivals_at_phase[i]) rivals_at_phase[i] = rival_choices[i];
+  endfunction
+
+  // Fail a phase in which no offer check would have caught the given wrong rule
+  function automatic void expect_rivals(string phase, pricing_rule_t rule);
+    int seen;
+    seen = rival_choices[rule] - rivals_at_phase[rule];
+    check_count++;
+    $display("[%0t] write pricing: %s, %0d offer checks would fail with %s", $time, phase, seen, RULE_NAMES[rule]);
+    if (seen == 0) fail($sformatf("%s: no offer check tells the model from %s", phase, RULE_NAMES[rule]));
+  endfunction
+
+  // Take the standing offer, and a move's destination beat right after its source beat
+  task automatic take_offer();
+    pulse_iss_ready();
+    wait_cycles(2);
+    while (destination_id >= 0) begin
+      pulse_iss_ready();
+      wait_cycles(2);
+    end
+  endtask
+
+  // Queue writes, reads and moves around one head position and take them one at a time, so that
+  // every offer is checked against the model. The bit is flipped with the queue loaded after
+  // flip_after transfers (never when negative).
+  task automatic priced_round(int writes, int reads, int moves, int flip_after);
+    logic [1:0] kinds[$];
+    int slots[$];
+    int bands[$];
+    int lengths[$];
+    int taken;
+
+    // Fill one band for each move and let the fills issue
+    iss_ready_percent = 100;
+    for (int band = random_below(BANDS); bands.size() < moves; band = (band + 1) % BANDS) begin
+      bands.push_back(band);
+      lengths.push_back(8 + random_below(56));
+      send(OP_WRITE, band_pointer[band], lengths[lengths.size() - 1]);
+      expect_status_later(ST_DONE);
+    end
+    wait_quiet();
+
+    // Draw the order of arrival and the write slots
+    repeat (writes) kinds.push_back(OP_WRITE);
+    repeat (reads) kinds.push_back(OP_READ);
+    repeat (moves) kinds.push_back(OP_MOVE);
+    for (int i = kinds.size() - 1; i > 0; i--) begin
+      int other;
+      logic [1:0] kind;
+      other = random_below(i + 1);
+      kind = kinds[i];
+      kinds[i] = kinds[other];
+      kinds[other] = kind;
+    end
+    for (int slot = random_below(HOST_SETS); slots.size() < writes; slot = (slot + 1) % HOST_SETS)
+      slots.push_back(slot);
+
+    // Queue them behind a fresh head position
+    iss_ready_percent = 0;
+    while (!head_allowed()) @(negedge clk);
+    head_update(near_cache(300));
+    foreach (kinds[i]) begin
+      case (kinds[i])
+        OP_WRITE: begin
+          send(OP_WRITE, lba_of(1, slots[0], 0), write_slot_length[slots[0]]);
+          void'(slots.pop_front());
+        end
+        OP_READ: send(OP_READ, home_read_lba(), 8, 0, 0, near_cache(300));
+        default: begin
+          send(OP_MOVE, band_pointer[bands[0]], lengths[0], bands[0]);
+          void'(bands.pop_front());
+          void'(lengths.pop_front());
+        end
+      endcase
+      expect_status_later(ST_DONE);
+    end
+    wait_sent();
+    wait_cycles(STABLE_CYCLES + 4);
+
+    // Take the offers, flipping the bit on the way
+    taken = 0;
+    while (pending.size() > 0) begin
+      if (taken == flip_after) begin
+        set_write_pricing(!write_pricing());
+        wait_cycles(STABLE_CYCLES + 4);
+      end
+      take_offer();
+      taken++;
+      wait_cycles(STABLE_CYCLES + 4);
+    end
+    wait_quiet();
+  endtask
+
+  // Price a write exactly at its write seek, or one unit short of it, which costs a whole revolution
+  // more, and place a read between the two prices. Any change to the write half then moves the
+  // write across the read. Reads queued ahead move the write through the entries and so the lanes.
+  task automatic edge_round(int fillers, bit short_gap);
+    logic [33:0] position;
+    logic [33:0] write_target;
+    logic [33:0] read_target;
+    int write_price;
+    int read_price;
+    int slot;
+
+    // Aim the head at the next write's cache location
+    iss_ready_percent = 0;
+    while (!head_allowed()) @(negedge clk);
+    write_target = location_of(append_point);
+    position = near_cache(300);
+    position[33:24] = 10'(int'(write_target[33:24]) - seek_of(write_target, position, 1'b1) + int'(short_gap));
+    write_price = price_of(write_target, position, 1'b1);
+    read_price = short_gap ? write_price - 512 : write_price + 1 + random_below(15);
+    for (int attempt = 0; attempt < 1000; attempt++) begin
+      read_target = near_cache(300);
+      read_target[33:24] = 10'(int'(position[33:24]) + read_price);
+      if (price_of(read_target, position) == read_price) break;
+    end
+    if (price_of(read_target, position) != read_price)
+      fail($sformatf("bench: no read location priced %0d from %h", read_price, position));
+    head_update(position);
+
+    // Queue the fillers, the write and the read
+    for (int i = 0; i < fillers; i++) send(OP_READ, home_read_lba(), 8, 0, 0, near_cache(300));
+    slot = random_below(HOST_SETS);
+    send(OP_WRITE, lba_of(1, slot, 0), write_slot_length[slot]);
+    expect_status_later(ST_DONE);
+    send(OP_READ, home_read_lba(), 8, 0, 0, read_target);
+    wait_sent();
+    check_count++;
+    if (records[records.size() - 2].location != write_target)
+      fail($sformatf("bench: edge write placed at %h, aimed at %h", records[records.size() - 2].location,
+                     write_target));
+
+    // Take the offers one at a time
+    wait_cycles(STABLE_CYCLES + 4);
+    while (pending.size() > 0) begin
+      take_offer();
+      wait_cycles(STABLE_CYCLES + 4);
+    end
+    wait_quiet();
+  endtask
+
+  task automatic check_control(string where);
+    check_register(REG_CONTROL, $sformatf("CONTROL %s", where));
+  endtask
+
+  task automatic test_write_pricing();
+    bit stop;
+    watchdog_cycles = 120000;
+    bring_up();
+    foreach (write_slot_length[i]) write_slot_length[i] = 1 + random_below(200);
+    $display("[%0t] write pricing: seek profile with unrelated read and write halves", $time);
+    load_split_seek_table();
+    check_control("after bring-up");
+
+    $display("[%0t] write pricing: bit set with an empty queue", $time);
+    wait_cycles(SWEEP);
+    set_write_pricing(1'b1);
+    check_control("with write pricing set");
+    start_phase();
+    repeat (6) priced_round(3, 3, 0, -1);
+    expect_rivals("set with an empty queue", PRICE_READ_HALF);
+    expect_rivals("set with an empty queue", PRICE_ALL_KINDS);
+
+    $display("[%0t] write pricing: bit cleared with an empty queue", $time);
+    wait_cycles(SWEEP);
+    set_write_pricing(1'b0);
+    check_control("with write pricing cleared");
+    start_phase();
+    repeat (6) priced_round(3, 3, 0, -1);
+    expect_rivals("cleared with an empty queue", PRICE_WRITES_ALWAYS);
+
+    $display("[%0t] write pricing: bit flipped with reads and writes queued", $time);
+    start_phase();
+    for (int round = 0; round < 8; round++) begin
+      priced_round(4, 4, 0, random_below(4));
+      check_control($sformatf("after round %0d of flips", round));
+    end
+    expect_rivals("flipped with commands queued", PRICE_READ_HALF);
+    expect_rivals("flipped with commands queued", PRICE_WRITES_ALWAYS);
+
+    $display("[%0t] write pricing: destage moves keep the read half", $time);
+    set_write_pricing(1'b1);
+    start_phase();
+    repeat (6) priced_round(2, 2, 2, -1);
+    expect_rivals("moves queued", PRICE_WRITES_AND_MOVES);
+    expect_rivals("moves queued", PRICE_READ_HALF);
+
+    $display("[%0t] write pricing: writes priced at the edge of their write seek", $time);
+    for (int fillers = 0; fillers < 8; fillers++) begin
+      edge_round(fillers, 1'b0);
+      edge_round(fillers, 1'b1);
+    end
+
+    $display("[%0t] write pricing: rst_n clears the bit", $time);
+    wait_quiet();
+    core_reset();
+    wait_cycles(8);
+    check_control("after rst_n");
+    load_registers_keeping_append();
+    set_intake(1'b1);
+    start_phase();
+    repeat (4) priced_round(3, 3, 0, -1);
+    expect_rivals("after rst_n", PRICE_WRITES_ALWAYS);
+
+    $display("[%0t] write pricing: bit set before intake opens", $time);
+    set_intake(1'b0);
+    register_write(REG_CONTROL, CONTROL_WRITE_PRICING);
+    check_control("with write pricing set and intake closed");
+    set_intake(1'b1);
+    check_control("with intake reopened");
+    start_phase();
+    repeat (4) priced_round(3, 3, 0, -1);
+    expect_rivals("set before intake opens", PRICE_READ_HALF);
+
+    $display("[%0t] write pricing: axi_rst_n keeps the bit", $time);
+    axi_reset();
+    wait_cycles(8);
+    check_control("after axi_rst_n");
+    start_phase();
+    repeat (3) priced_round(3, 3, 0, -1);
+    expect_rivals("after axi_rst_n", PRICE_READ_HALF);
+
+    $display("[%0t] write pricing: bit flipped under traffic", $time);
+    iss_ready_percent = 60;
+    head_auto = 1'b1;
+    stop = 1'b0;
+    fork
+      begin
+        for (int i = 0; i < 80; i++) begin
+          int slot;
+          slot = random_below(HOST_SETS);
+          if (chance(50)) send(OP_WRITE, lba_of(1, slot, 0), write_slot_length[slot], 0, random_below(4));
+          else send(OP_READ, home_read_lba(), 8, 0, random_below(4), near_cache(300));
+        end
+        wait_sent();
+        stop = 1'b1;
+      end
+      while (!stop) begin
+        wait_cycles(10 + random_below(40));
+        set_write_pricing(!write_pricing());
+      end
+    join
+    drain();
+    head_auto = 1'b0;
+    set_write_pricing(1'b0);
+    check_control("at the end");
+    check_counters("write pricing end");
+  endtask
--- a/tests/model/test_mcs_model.py
+++ b/tests/model/test_mcs_model.py
@@ -11,6 +11,7 @@
     GEOMETRY, ISSUED, OKAY, QUEUE_DEPTH, QUEUED, REFUSED, REJECTED, SEEK_TABLE, SLVERR, STATUS,
     Beat, Command, Extent, Location, MediaCacheScheduler, Opcode, Record, Status, distance_class,
 )
+from mcs_model import INTAKE_ENABLE, WRITE_PRICING  # noqa: E402
 
 CACHE_FIRST = 0x100
 CACHE_LIMIT = 0x200
@@ -46,8 +47,8 @@
     model.axi_write(CONTROL, 1)
 
 
-def configured(**cache_space):
-    model = MediaCacheScheduler()
+def configured(write_pricing_bit=True, **cache_space):
+    model = MediaCacheScheduler(write_pricing_bit=write_pricing_bit)
 
     # Load the seek profile
     for address in range(256):
@@ -614,6 +615,92 @@
         self.assertEqual(model.offer().tag, 40)
 
 
+class WritePricingTest(unittest.TestCase):
+
+    # The write's target lies on the head's track, so both candidates take seek word 0
+    def queue_write_and_read(self, model):
+        model.submit(write(0x040, 8, 1))
+        model.submit(read(0x800, 8, 2, home=Location(40, 0, CYLINDER + 4)))
+        model.head_update(Location(1000, 0, CYLINDER + 4))
+        self.assertEqual(model.queue[0].target, Location(0, 0, CYLINDER + 4))
+
+    def prices(self, model):
+        return {candidate.tag: candidate.price for candidate in model.candidates()}
+
+    def test_control_bit(self):
+        model = configured()
+        self.assertFalse(model.write_pricing)
+        self.assertEqual(model.axi_write(CONTROL, INTAKE_ENABLE | WRITE_PRICING), OKAY)
+        self.assertEqual(model.axi_read(CONTROL), (OKAY, 0x3))
+        self.assertTrue(model.write_pricing)
+
+        # Leave byte 0 alone, then clear the bit and keep intake open
+        model.axi_write(CONTROL, 0, strobe=0b1110)
+        self.assertTrue(model.write_pricing)
+        model.axi_write(CONTROL, INTAKE_ENABLE)
+        self.assertFalse(model.write_pricing)
+        self.assertTrue(model.cmd_ready())
+
+        # Clear both bits by rst_n
+        model.axi_write(CONTROL, WRITE_PRICING)
+        self.assertFalse(model.cmd_ready())
+        model.axi_write(CONTROL, INTAKE_ENABLE | WRITE_PRICING)
+        model.reset_core()
+        self.assertEqual(model.axi_read(CONTROL), (OKAY, 0))
+        self.assertFalse(model.write_pricing)
+
+    def test_write_priced_with_write_half(self):
+        model = configured()
+        self.queue_write_and_read(model)
+        seek = read_seek(0, 0)
+        self.assertEqual(self.prices(model), {1: seek + 14, 2: seek + 54})
+        self.assertEqual(model.offer().tag, 1)
+
+        model.axi_write(CONTROL, INTAKE_ENABLE | WRITE_PRICING)
+        self.assertEqual(self.prices(model), {1: WRITE_SEEK + 25, 2: seek + 54})
+        self.assertEqual(model.offer().tag, 2)
+
+        model.axi_write(CONTROL, INTAKE_ENABLE)
+        self.assertEqual(model.offer().tag, 1)
+
+    def test_issue_order_follows_bit(self):
+        for enabled, order in ((False, [1, 2]), (True, [2, 1])):
+            with self.subTest(write_pricing=enabled):
+                model = configured()
+                model.axi_write(CONTROL, INTAKE_ENABLE | (WRITE_PRICING if enabled else 0))
+                self.queue_write_and_read(model)
+                self.assertEqual(issued_tags(drain(model)), order)
+
+    def test_reads_and_moves_keep_read_half(self):
+        model = configured()
+        model.submit(write(0x000, 8, 1))
+        drain(model)
+        model.axi_write(BAND_TABLE + 4 * 3, 0x000)
+        model.axi_write(CONTROL, INTAKE_ENABLE | WRITE_PRICING)
+        model.submit(move(0x000, 8, 2, home=Location(500, 3, 900000)))
+        model.submit(read(0x800, 8, 3, home=Location(700, 1, 100)))
+        model.submit(write(0x900, 8, 4))
+        model.head_update(HEAD)
+
+        # Compare each price with the one under the cleared bit
+        with_bit = self.prices(model)
+        model.axi_write(CONTROL, INTAKE_ENABLE)
+        without_bit = self.prices(model)
+        self.assertEqual(with_bit[2], without_bit[2])
+        self.assertEqual(with_bit[3], without_bit[3])
+        self.assertNotEqual(with_bit[4], without_bit[4])
+        self.assertEqual(with_bit[2], model.price(model.cache_location(model.queue[0].address)))
+        self.assertGreaterEqual(with_bit[4], WRITE_SEEK)
+
+    def test_base_revision_has_no_bit(self):
+        model = configured(write_pricing_bit=False)
+        model.axi_write(CONTROL, 0xFFFFFFFF)
+        self.assertEqual(model.axi_read(CONTROL), (OKAY, 0x1))
+        self.assertFalse(model.write_pricing)
+        self.queue_write_and_read(model)
+        self.assertEqual(issued_tags(drain(model)), [1, 2])
+
+
 class CompletionTest(unittest.TestCase):
 
     def test_cache_address_in_records(self):
@@ -690,7 +777,7 @@
 
     def test_field_masks_and_strobes(self):
         model = MediaCacheScheduler()
-        widths = {CONTROL: 0x1, GEOMETRY: 0x7F, CACHE_CYLINDER: 0xFFFFF, CACHE_START: 0x3FFFFFF,
+        widths = {CONTROL: 0x3, GEOMETRY: 0x7F, CACHE_CYLINDER: 0xFFFFF, CACHE_START: 0x3FFFFFF,
                   CACHE_END: 0x3FFFFFF, CACHE_TAIL: 0x3FFFFFF, APPEND: 0x3FFFFFF}
         for offset, mask in widths.items():
             with self.subTest(offset=hex(offset)):
