# ----------------------------------------------------------------------------
# 20-bench.patch  TRIGGER_COUNT in the model and the top testbench
# ----------------------------------------------------------------------------

diff -ru a/model/clct_model_pkg.sv b/model/clct_model_pkg.sv
--- a/model/clct_model_pkg.sv
+++ b/model/clct_model_pkg.sv
@@ -14,6 +14,7 @@
   localparam int BANK_EVENTS   = 16;
   localparam int COUNT_LIMIT   = 1023;
   localparam int COUNTER_MAX   = 65535;
+  localparam int COUNTERS      = 4;
   localparam int NO_DEPTH      = -1;
   localparam int NO_SLOT       = -1;
 
@@ -51,6 +52,7 @@
   localparam bit [11:0] ADDRESS_EMPTY_COUNT   = 12'h030;
   localparam bit [11:0] ADDRESS_SLIP_COUNT    = 12'h034;
   localparam bit [11:0] ADDRESS_PARITY_COUNT  = 12'h038;
+  localparam bit [11:0] ADDRESS_TRIGGER_COUNT = 12'h03C;
   localparam bit [11:0] ADDRESS_MASK          = 12'h100;
   localparam int        MASK_REGISTERS        = 24;
 
@@ -63,9 +65,10 @@
 
   // Event counters
   typedef enum int {
-    COUNTER_EMPTY  = 0,
-    COUNTER_SLIP   = 1,
-    COUNTER_PARITY = 2
+    COUNTER_EMPTY   = 0,
+    COUNTER_SLIP    = 1,
+    COUNTER_PARITY  = 2,
+    COUNTER_TRIGGER = 3
   } counter_t;
 
   // ==========================================================================
@@ -82,21 +85,24 @@
 
   function automatic bit is_counter(bit [11:0] address);
     bit [11:0] word = word_address(address);
-    return word == ADDRESS_EMPTY_COUNT || word == ADDRESS_SLIP_COUNT || word == ADDRESS_PARITY_COUNT;
+    return word == ADDRESS_EMPTY_COUNT || word == ADDRESS_SLIP_COUNT || word == ADDRESS_PARITY_COUNT ||
+           word == ADDRESS_TRIGGER_COUNT;
   endfunction
 
   function automatic counter_t counter_of(bit [11:0] address);
     case (word_address(address))
-      ADDRESS_EMPTY_COUNT: return COUNTER_EMPTY;
-      ADDRESS_SLIP_COUNT:  return COUNTER_SLIP;
-      default:             return COUNTER_PARITY;
+      ADDRESS_EMPTY_COUNT:   return COUNTER_EMPTY;
+      ADDRESS_SLIP_COUNT:    return COUNTER_SLIP;
+      ADDRESS_TRIGGER_COUNT: return COUNTER_TRIGGER;
+      default:               return COUNTER_PARITY;
     endcase
   endfunction
 
   function automatic bit is_mapped(bit [11:0] address);
     case (word_address(address))
       ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_LATENESS1, ADDRESS_LATENESS2, ADDRESS_OFFSET, ADDRESS_THRESHOLD,
-      ADDRESS_STATUS, ADDRESS_BIST_FAIL_MAP, ADDRESS_EMPTY_COUNT, ADDRESS_SLIP_COUNT, ADDRESS_PARITY_COUNT:
+      ADDRESS_STATUS, ADDRESS_BIST_FAIL_MAP, ADDRESS_EMPTY_COUNT, ADDRESS_SLIP_COUNT, ADDRESS_PARITY_COUNT,
+      ADDRESS_TRIGGER_COUNT:
         return 1'b1;
       default:
         return is_mask(address);
@@ -339,7 +345,7 @@
     bit        ring_fault;
 
     // Counter increments
-    clct_events events [3];
+    clct_events events [COUNTERS];
 
     // Expected primitives by the phase-2 output cycle of their slot
     int        expect_cycle [$];
@@ -385,7 +391,7 @@
       bist_active = 1'b0;
       ring_fault  = 1'b0;
 
-      for (int counter = 0; counter < 3; counter++) begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
         events[counter] = new();
       end
       expect_cycle.delete();
@@ -435,7 +441,7 @@
       end
       twin.bist_active = bist_active;
       twin.ring_fault  = ring_fault;
-      for (int counter = 0; counter < 3; counter++) begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
         twin.events[counter] = events[counter].copy();
       end
       twin.expect_cycle  = expect_cycle;
@@ -482,7 +488,7 @@
         int index = ((slot % RING_DEPTH) + RING_DEPTH) % RING_DEPTH;
         if (ring_inject[index] != other.ring_inject[index] || ring_open[index] != other.ring_open[index]) return 1'b0;
       end
-      for (int counter = 0; counter < 3; counter++) begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
         if (!events[counter].same_as(other.events[counter])) return 1'b0;
       end
       return 1'b1;
@@ -495,7 +501,7 @@
           ring_open[index] = 1'b1;
         end
       end
-      for (int counter = 0; counter < 3; counter++) begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
         events[counter].absorb(other.events[counter]);
       end
       for (int class_index = 1; class_index < CLASSES; class_index++) begin
@@ -641,6 +647,15 @@
       events[counter].forget(oldest);
     endfunction
 
+    // A slot sent with a valid best primitive adds one trigger. The ports
+    // alone tell which slots the BIST hold-off keeps back, so the tracker
+    // calls this for each slot that it sees sent.
+    function void slot_sent(int cycle, bit [31:0] primitives);
+      if (primitives[15]) begin
+        events[COUNTER_TRIGGER].add(cycle, 1);
+      end
+    endfunction
+
     // ------------------------------------------------------------------------
     // Framing: one alignment-buffer output cycle
     // ------------------------------------------------------------------------
diff -ru a/tb/clct_tb_pkg.sv b/tb/clct_tb_pkg.sv
--- a/tb/clct_tb_pkg.sv
+++ b/tb/clct_tb_pkg.sv
@@ -109,8 +109,8 @@
     // APB writes and counter clears
     write_record_t writes [$];
     int            next_write_id;
-    int            clear_first [3];
-    int            clear_last  [3];
+    int            clear_first [COUNTERS];
+    int            clear_last  [COUNTERS];
 
     // Memory BIST pins
     int            bist_rise;
@@ -145,7 +145,9 @@
       compared_nonzero  = 0;
       cancelled_seen    = 0;
       for (int index = 0; index < 3; index++) begin
-        class_seen[index]  = 0;
+        class_seen[index] = 0;
+      end
+      for (int index = 0; index < COUNTERS; index++) begin
         clear_first[index] = 0;
         clear_last[index]  = 0;
       end
@@ -229,7 +231,7 @@
       release_cycle = cycle;
       next_cycle    = cycle + 1;
       in_reset      = 1'b0;
-      for (int counter = 0; counter < 3; counter++) begin
+      for (int counter = 0; counter < COUNTERS; counter++) begin
         clear_first[counter] = cycle - 4;
         clear_last[counter]  = cycle + RESET_CLEAR_LATE;
       end
@@ -421,7 +423,7 @@
     // Old counter events of every hypothesis folded together
     function void compact();
       foreach (hypotheses[index]) begin
-        for (int counter = 0; counter < 3; counter++) begin
+        for (int counter = 0; counter < COUNTERS; counter++) begin
           hypotheses[index].model.events[counter].compact(clear_last[counter], next_cycle - COMPACT_AGE);
         end
       end
@@ -532,6 +534,7 @@
           first_story    = hypotheses[index].story;
         end
         if (expected == data) begin
+          model.slot_sent(slot_cycle, expected);
           kept.push_back(hypotheses[index]);
           cancel = slot_cancel;
         end
diff -ru a/tb/clct_top_tb.sv b/tb/clct_top_tb.sv
--- a/tb/clct_top_tb.sv
+++ b/tb/clct_top_tb.sv
@@ -39,6 +39,10 @@
   localparam int  MARCH_CYCLES_MIN       = 5132;
   localparam int  MARCH_CYCLES_MAX       = 5135;
   localparam int  WATCHDOG_CYCLES        = 120000;
+  // Slots from the last word at the pins until its primitives have counted
+  localparam int  TRIGGER_SETTLE_SLOTS   = 8;
+  // Thresholds of 7 leave the prompt class alone
+  localparam bit [31:0] PROMPT_ONLY      = 32'h0000_0774;
 
   // ==========================================================================
   // Ports of the design
@@ -110,6 +114,7 @@
   string         test_name        = "";
   int            seed             = 1;
   bit            finished         = 1'b0;
+  int            watchdog_cycles  = WATCHDOG_CYCLES;
 
   int            cycle            = 0;
   int            pclk_cycle       = 0;
@@ -150,6 +155,13 @@
   int            bist_fall_at     = -1;
   int            bist_figure      = -1;
 
+  // prim_valid pulses with a valid best primitive since the core reset, and
+  // their number at the last clear in quiet traffic
+  int            trigger_pulses   = 0;
+  int            trigger_base     = 0;
+  int            trigger_cycle    = -1;
+  real           trigger_time     = 0.0;
+
   // Stream of random crossings
   bit            stream_on        = 1'b0;
   int            stream_tracks    = 2;
@@ -266,7 +278,7 @@
     if (tracker.failure != "") begin
       fail(tracker.failure);
     end
-    if (cycle > WATCHDOG_CYCLES) begin
+    if (cycle > watchdog_cycles) begin
       fail("watchdog: the test did not finish");
     end
   end
@@ -362,6 +374,11 @@
       seen_cycle.push_back(cycle);
       seen_data.push_back(prim_data);
     end
+    if (prim_data[15]) begin
+      trigger_pulses++;
+      trigger_cycle = cycle;
+      trigger_time  = $realtime;
+    end
     if (measure_on) begin
       if (measure_first < 0) begin
         measure_first = cycle;
@@ -528,6 +545,8 @@
     core_countdown  = length + 1;
     output_state    = OUTPUT_RESET;
     core_resets++;
+    trigger_pulses  = 0;
+    trigger_base    = 0;
     bist_rise_cycle = -1;
     bist_fall_cycle = -1;
     tracker.core_reset(cycle);
@@ -689,6 +708,7 @@
     apb_read_register(ADDRESS_EMPTY_COUNT, data);
     apb_read_register(ADDRESS_SLIP_COUNT, data);
     apb_read_register(ADDRESS_PARITY_COUNT, data);
+    apb_read_register(ADDRESS_TRIGGER_COUNT, data);
   endtask
 
   task automatic read_settings();
@@ -1490,7 +1510,7 @@
   // test=apb: register map, errors and counter clears
   // ==========================================================================
   task automatic test_apb();
-    bit [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h0FC, 12'h160, 12'h200, 12'hFFC};
+    bit [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h07C, 12'h040, 12'h0FC, 12'h160, 12'h200, 12'hFFC};
     bit [31:0] data;
     bit [31:0] value;
     bit        error;
@@ -1594,6 +1614,292 @@
   endtask
 
   // ==========================================================================
+  // test=trigger: TRIGGER_COUNT against the pulses at the primitive pins
+  // ==========================================================================
+  // No crossing in flight, and every pulse has counted
+  task automatic trigger_quiet();
+    drain();
+    wait_slots(TRIGGER_SETTLE_SLOTS);
+  endtask
+
+  // Pulses since the last clear, saturated as the counter is
+  function automatic int trigger_expected();
+    int total = trigger_pulses - trigger_base;
+    return total > COUNTER_MAX ? COUNTER_MAX : total;
+  endfunction
+
+  task automatic check_trigger(string what);
+    bit [31:0] data;
+    trigger_quiet();
+    apb_read_register(ADDRESS_TRIGGER_COUNT, data);
+    if (data != 32'(trigger_expected())) begin
+      fail($sformatf("TRIGGER_COUNT %08h %s, %0d pulses at the pins", data, what, trigger_expected()));
+    end
+  endtask
+
+  task automatic expect_trigger(int expected, string what);
+    check_trigger(what);
+    if (trigger_expected() != expected) begin
+      fail($sformatf("%0d trigger pulses at the pins %s, expected %0d", trigger_expected(), what, expected));
+    end
+  endtask
+
+  task automatic clear_trigger(bit [11:0] address, bit [31:0] value);
+    bit [31:0] read_data;
+    bit        error;
+    bit        complete;
+    trigger_quiet();
+    apb_access(1'b1, address, value, 1'b0, read_data, error, complete);
+    if (!complete || error) begin
+      fail($sformatf("clear of TRIGGER_COUNT at %03h with data %08h ended with PSLVERR", address, value));
+    end
+    trigger_base = trigger_pulses;
+  endtask
+
+  task automatic push_tracks(int count);
+    for (int index = 0; index < count; index++) begin
+      while (pin_queue.size() >= 6) begin
+        @(posedge clk);
+      end
+      push_row(clct_traffic::single_key_track(4 + index % 120, index % NUM_TEMPLATES));
+    end
+  endtask
+
+  // One track at the pins against a clear or a read whose setup phase starts
+  // offset cycles from the pulse. value: the count that the read returned, or
+  // that the clear left; lead: the setup phase after the pulse, in cycles.
+  task automatic trigger_against(bit write, int offset, int latency, output int value, output real lead);
+    bit [31:0] read_data;
+    bit        error;
+    bit        complete;
+    int        word2;
+    int        first;
+    int        start;
+    int        finish;
+    real       start_time;
+    clear_trigger(ADDRESS_TRIGGER_COUNT, 32'h0);
+    first = trigger_pulses;
+    align_depth(0);
+    push_empty(12);
+    word2 = next_pin() + 2;
+    push_row(clct_traffic::track(40, 0, 6'b111111));
+    push_empty(12);
+    while (cycle < word2 + latency + offset) begin
+      @(posedge clk);
+    end
+    @(negedge pclk);
+    start      = cycle;
+    start_time = $realtime;
+    apb_access(write, ADDRESS_TRIGGER_COUNT, write ? $urandom() : 32'h0, 1'b1, read_data, error, complete);
+    finish = cycle;
+    if (!complete || error) begin
+      fail($sformatf("TRIGGER_COUNT %s at offset %0d ended with PSLVERR", write ? "clear" : "read", offset));
+    end
+    value = int'(read_data);
+    trigger_quiet();
+    lead = (start_time - trigger_time) / clk_period;
+    if (trigger_pulses - first != 1) begin
+      fail($sformatf("%0d trigger pulses for one track at offset %0d", trigger_pulses - first, offset));
+    end
+    if (write) begin
+      apb_read_register(ADDRESS_TRIGGER_COUNT, read_data);
+      value = int'(read_data);
+      trigger_base = trigger_pulses - value;
+    end
+    else begin
+      check_trigger("after a read against one track");
+    end
+
+    // Access performed in a phase-2 cycle after its setup and before its end
+    if (value == (write ? 1 : 0) && start > trigger_cycle) begin
+      fail($sformatf("a %s started at cycle %0d came before the pulse at %0d (count %0d)", write ? "clear" : "read",
+                     start, trigger_cycle, value));
+    end
+    if (value == (write ? 0 : 1) && finish < trigger_cycle + 3) begin
+      fail($sformatf("a %s ended at cycle %0d came after the increment of the pulse at %0d (count %0d)",
+                     write ? "clear" : "read", finish, trigger_cycle, value));
+    end
+  endtask
+
+  // Clears and reads are performed in phase-2 cycles, and so is the pulse,
+  // whose increment therefore never meets a clear or a read in one cycle. A
+  // clear up to the pulse cycle keeps the increment, and a read up to the
+  // pulse cycle returns the count before it. The result must turn once as the
+  // setup phase moves later against the pulse, whatever the phase of pclk.
+  task automatic trigger_sweep(bit write, int latency);
+    int    value;
+    real   lead;
+    int    early_value = write ? 1 : 0;
+    real   early_last  = -1.0e9;
+    real   late_first  = 1.0e9;
+    string what        = write ? "clear" : "read";
+    for (int offset = -30; offset <= 12; offset++) begin
+      trigger_against(write, offset, latency, value, lead);
+      if (value > 1) begin
+        fail($sformatf("TRIGGER_COUNT %0d after a %s against one track at offset %0d", value, what, offset));
+      end
+      if (value == early_value && lead > early_last) begin
+        early_last = lead;
+      end
+      if (value != early_value && lead < late_first) begin
+        late_first = lead;
+      end
+    end
+    $display("%s against one trigger: count %0d with its setup phase up to %0.2f cycles from the pulse, %0d from %0.2f",
+             what, early_value, early_last, 1 - early_value, late_first);
+    if (early_last < -1.0e8 || late_first > 1.0e8) begin
+      fail($sformatf("the %s sweep did not cross the increment", what));
+    end
+    if (early_last >= late_first) begin
+      fail($sformatf("the %s sweep turned more than once against the increment", what));
+    end
+  endtask
+
+  task automatic test_trigger();
+    int        latency;
+    int        word2;
+    int        count_before;
+    bit [31:0] clear_values [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h8000_0001, 32'h0000_FFFF};
+
+    bring_up();
+    watchdog_cycles = WATCHDOG_CYCLES + 3 * COUNTER_MAX;
+
+    // Nothing before the first slot
+    expect_trigger(0, "after the core reset");
+
+    // One count a slot, with the prompt class alone
+    apb_write_register(ADDRESS_THRESHOLD, PROMPT_ONLY);
+    align_depth(0);
+    push_empty(2);
+    word2 = next_pin() + 2;
+    push_row(clct_traffic::track(40, 0, 6'b111111));
+    expect_trigger(1, "after one track");
+    latency = trigger_cycle - word2;
+    push_row(clct_traffic::track(20, 0, 6'b111111) | clct_traffic::track(100, 0, 6'b111111));
+    expect_trigger(2, "after one crossing with two tracks");
+    for (int index = 0; index < 5; index++) begin
+      push_row(clct_traffic::single_key_track(30 + 16 * index, index % NUM_TEMPLATES));
+      push_empty(index % 2);
+    end
+    expect_trigger(7, "after five tracks");
+
+    // Empty crossings and slots cancelled without a candidate
+    push_empty(10);
+    push_junk(12);
+    expect_trigger(7, "after empty and cancelled slots");
+
+    // One track seen by all three classes in three slots, the second of them
+    // cancelled by a missing word 2
+    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0444);
+    apb_write_register(ADDRESS_LATENESS1, 2);
+    apb_write_register(ADDRESS_LATENESS2, 3);
+    align_depth(0);
+    push_empty(6);
+    push_row(clct_traffic::track(60, 0, 6'b111111));
+    push_empty(1);
+    push_words('0, 0, 1);
+    push_junk(1);
+    push_empty(6);
+    expect_trigger(10, "after one track in three classes and a cancelled slot");
+
+    // Any write clears, whatever its data, and ends without PSLVERR
+    apb_write_register(ADDRESS_THRESHOLD, PROMPT_ONLY);
+    foreach (clear_values[index]) begin
+      push_tracks(index + 1);
+      expect_trigger(index == 0 ? 11 : index + 1, "before a clear");
+      clear_trigger(ADDRESS_TRIGGER_COUNT | 12'(index), clear_values[index]);
+      expect_trigger(0, $sformatf("after a clear with data %08h", clear_values[index]));
+    end
+
+    // A clear, then a read, swept across one increment
+    trigger_sweep(1'b1, latency);
+    trigger_sweep(1'b0, latency);
+
+    // No count while BIST holds the primitives off, from entry until the
+    // pipeline has drained after exit
+    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0444);
+    clear_trigger(ADDRESS_TRIGGER_COUNT, 32'h0);
+    stream_tracks = 3;
+    stream_noise  = 2;
+    stream_on     = 1'b1;
+    wait_slots(20);
+    bist_edges(1, -1);
+    while (bist_done_cycle < 0) begin
+      @(posedge clk);
+      if (cycle - bist_rise_cycle > BIST_TIMEOUT) begin
+        fail("mbist_done did not rise");
+      end
+    end
+    wait_cycles(20);
+    bist_edges(-1, 1);
+    while (output_state != OUTPUT_RUN) begin
+      @(posedge clk);
+    end
+    bist_rise_cycle = -1;
+    bist_fall_cycle = -1;
+    wait_slots(20);
+    check_trigger("after memory BIST in mid-traffic");
+
+    // Each reset alone and both in mid-count, with an access in the first
+    // cycle after the reset ends
+    for (int kind = 0; kind < 3; kind++) begin
+      stream_tracks = 3;
+      stream_on     = 1'b1;
+      wait_slots(30);
+      count_before = trigger_expected();
+      if (count_before == 0) begin
+        fail("no trigger before the reset");
+      end
+      @(negedge pclk);
+      #1;
+      if (kind != 1) begin
+        core_reset_start(CORE_RESET_CYCLES);
+      end
+      if (kind != 0) begin
+        apb_reset_pulse();
+      end
+      after_reset(kind, ADDRESS_TRIGGER_COUNT);
+      check_trigger(kind == 0 ? "after rst_n alone" : kind == 1 ? "after presetn alone" : "after both resets");
+    end
+
+    // Core reset in the cycle of a pulse: its event is never counted
+    apb_write_register(ADDRESS_THRESHOLD, PROMPT_ONLY);
+    align_depth(0);
+    push_tracks(12);
+    do begin
+      @(posedge clk);
+      #1;
+    end while (prim_valid !== 1'b1 || prim_data[15] !== 1'b1);
+    core_reset_start(CORE_RESET_CYCLES);
+    pin_queue.delete();
+    wait_core_release();
+    wait_running();
+    expect_trigger(0, "after a core reset in the cycle of a pulse");
+    apb_write_register(ADDRESS_THRESHOLD, PROMPT_ONLY);
+    push_tracks(1);
+    expect_trigger(1, "after one track after the core reset");
+
+    // Saturation at 0xFFFF, one track a slot in sustained traffic
+    clear_trigger(ADDRESS_TRIGGER_COUNT, 32'h0);
+    align_depth(0);
+    push_tracks(COUNTER_MAX - 2);
+    expect_trigger(COUNTER_MAX - 2, "two short of saturation");
+    push_tracks(1);
+    expect_trigger(COUNTER_MAX - 1, "one short of saturation");
+    push_tracks(1);
+    expect_trigger(COUNTER_MAX, "at saturation");
+    push_tracks(1);
+    expect_trigger(COUNTER_MAX, "one over saturation");
+    push_tracks(30);
+    expect_trigger(COUNTER_MAX, "in saturation");
+    clear_trigger(ADDRESS_TRIGGER_COUNT, $urandom());
+    expect_trigger(0, "after a clear in saturation");
+    push_tracks(3);
+    expect_trigger(3, "after a clear in saturation and three tracks");
+    read_counters();
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
   initial begin
@@ -1613,6 +1919,7 @@
       "config":   test_config();
       "resets":   test_resets();
       "apb":      test_apb();
+      "trigger":  test_trigger();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
