// ----------------------------------------------------------------------------
// clct_top_tb.sv  Self-checking testbench of the trigger core top
// ----------------------------------------------------------------------------

// The slice's bench names its harness here to watch every slice's ports
`ifndef CLCT_BENCH_DUT
`define CLCT_BENCH_DUT clct_top
`endif

module clct_top_tb;

  import clct_model_pkg::*;
  import clct_tb_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================
  localparam real PCLK_PERIOD            = 20.0;
  localparam real PCLK_START             = 3.1;
  localparam int  CORE_RESET_CYCLES      = 8;
  localparam int  APB_RESET_CYCLES       = 4;
  localparam int  APB_TIMEOUT            = 200;
  localparam int  APB_QUIET              = 30;
  // First prim_valid after the rst_n release: slot 0 starts in the cycle in
  // which the top leaves reset, and its pulse comes 14 cycles later. The
  // synchronizer adds 2 edges, or 3 when it resolves late; test_mode adds none.
  localparam int  FIRST_PRIMITIVE_DIRECT = 14;
  localparam int  FIRST_PRIMITIVE_SYNCED = 16;
  localparam int  RESUME_MAX             = 80;
  localparam int  BIST_TIMEOUT           = 8000;
  localparam int  BIST_PIN_CLEAR         = 12;
  localparam int  LATENCY_LIMIT          = 18;
  // Primitives of the four crossings of a tie pair, from the pin cycle of its
  // first word at depth 0
  localparam int  TIE_FIRST              = 15;
  localparam int  TIE_LAST               = 24;
  // mbist_en to mbist_done: 2 to 3 synchronizer cycles, 3 entry steps,
  // 5,120 March operations and the 8-cycle tail, with one cycle of slack
  localparam int  MARCH_CYCLES_MIN       = 5132;
  localparam int  MARCH_CYCLES_MAX       = 5135;
  localparam int  WATCHDOG_CYCLES        = 120000;
  // Slots from the last word at the pins until its primitives have counted
  localparam int  TRIGGER_SETTLE_SLOTS   = 8;
  // Thresholds of 7 leave the prompt class alone
  localparam bit [31:0] PROMPT_ONLY      = 32'h0000_0774;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic         clk        = 1'b0;
  logic         rst_n      = 1'b1;
  logic [255:0] hit_data   = '0;
  logic         hit_valid  = 1'b0;
  logic         hit_frame  = 1'b0;
  logic [31:0]  prim_data;
  logic         prim_valid;
  logic         pclk       = 1'b0;
  logic         presetn    = 1'b1;
  logic [11:0]  apb_addr   = '0;
  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = 1'b0;
  logic [31:0]  apb_wdata  = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [19:0]  scan_in    = '0;
  logic [19:0]  scan_out;
  logic         mbist_en   = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  `CLCT_BENCH_DUT dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_data   (hit_data),
    .hit_valid  (hit_valid),
    .hit_frame  (hit_frame),
    .prim_data  (prim_data),
    .prim_valid (prim_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  typedef enum int {
    OUTPUT_RESET = 0,
    OUTPUT_WAIT  = 1,
    OUTPUT_RUN   = 2,
    OUTPUT_HOLD  = 3
  } output_state_t;

  clct_tracker   tracker;
  real           clk_period       = 8.3166;
  string         test_name        = "";
  int            seed             = 1;
  bit            finished         = 1'b0;
  int            watchdog_cycles  = WATCHDOG_CYCLES;

  int            cycle            = 0;
  int            pclk_cycle       = 0;
  word_t         pin_queue [$];

  // Resets
  int            core_countdown   = 0;
  int            core_fall_cycle  = 0;
  int            core_rise_cycle  = -1000;
  int            apb_rise_cycle   = -1000;
  int            core_resets      = 0;
  bit            release_direct   = 1'b0;
  bit            apb_abort        = 1'b0;

  // Primitive output
  output_state_t output_state     = OUTPUT_RESET;
  int            output_release   = 0;
  int            seen_cycle [$];
  bit [31:0]     seen_data  [$];

  // Throughput window
  bit            measure_on       = 1'b0;
  int            measure_first    = -1;
  int            measure_last     = -1;
  int            measure_count    = 0;

  // Latency probe
  bit            probe_active     = 1'b0;
  int            probe_word2      = 0;
  int            probe_latency    = -1;

  // Memory BIST
  int            bist_rise_cycle  = -1;
  int            bist_fall_cycle  = -1;
  int            bist_done_cycle  = -1;
  int            bist_idle_since  = 0;
  int            bist_rise_at     = -1;
  int            bist_fall_at     = -1;
  int            bist_figure      = -1;

  // prim_valid pulses with a valid best primitive since the core reset, and
  // their number at the last clear in quiet traffic
  int            trigger_pulses   = 0;
  int            trigger_base     = 0;
  int            trigger_cycle    = -1;
  real           trigger_time     = 0.0;

  // Stream of random crossings
  bit            stream_on        = 1'b0;
  int            stream_tracks    = 2;
  int            stream_noise     = 2;

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.3166;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_START);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(negedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
  end

  // ==========================================================================
  // Pass and fail
  // ==========================================================================
  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endfunction

  task automatic pass();
    if (tracker.failure != "") begin
      fail(tracker.failure);
    end
    $display("summary %s: %0d primitives compared, %0d not empty, classes %0d/%0d/%0d, %0d cancelled slots, at most %0d hypotheses",
             test_name, tracker.compared, tracker.compared_nonzero, tracker.class_seen[0], tracker.class_seen[1],
             tracker.class_seen[2], tracker.cancelled_seen, tracker.most_hypotheses);
    if (tracker.compared_nonzero == 0) begin
      fail("no primitive with a candidate was compared");
    end
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Per-cycle work: model time, output checks, hit pins
  // ==========================================================================
  always @(negedge clk) begin
    word_t word;
    cycle = cycle + 1;

    // Core reset release at its length
    if (core_countdown > 0) begin
      core_countdown = core_countdown - 1;
      if (core_countdown == 0) begin
        rst_n           = 1'b1;
        core_rise_cycle = cycle;
        output_release  = cycle;
        release_direct  = test_mode;
        output_state    = OUTPUT_WAIT;
        tracker.core_release(cycle);
      end
    end

    // mbist_en edges at their cycles, so that their distance to mbist_done is exact
    if (cycle == bist_rise_at) begin
      bist_done_cycle = -1;
      bist_fall_cycle = -1;
      bist_rise_cycle = cycle;
      mbist_en        = 1'b1;
      tracker.bist_entry(cycle);
    end
    if (cycle == bist_fall_at) begin
      bist_fall_cycle = cycle;
      mbist_en        = 1'b0;
      tracker.bist_exit(cycle);
    end

    check_outputs();
    check_bist_pins();

    // Hit pins for this cycle
    if (pin_queue.size() > 0) begin
      // Read and deleted: pop_front of the last entry returns a stale word in Verilator 5.046
      word = pin_queue[0];
      pin_queue.delete(0);
    end
    else begin
      word = clct_traffic::junk();
    end
    if (tracker.trace) begin
      $display("trace pin %0d: valid %b frame %b data %0h, prim %b %08h", cycle, word.valid, word.frame, word.data[15:0], prim_valid, prim_data);
    end
    hit_data  = word.data;
    hit_valid = word.valid;
    hit_frame = word.frame;
    tracker.record_pin(cycle, word);

    if (tracker.failure != "") begin
      fail(tracker.failure);
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog: the test did not finish");
    end
  end

  function automatic void check_outputs();
    int first_earliest = release_direct ? FIRST_PRIMITIVE_DIRECT : FIRST_PRIMITIVE_SYNCED;
    int first_latest   = release_direct ? FIRST_PRIMITIVE_DIRECT : FIRST_PRIMITIVE_SYNCED + 1;
    case (output_state)
      OUTPUT_RESET: begin
        if (cycle >= core_fall_cycle + 2 && (prim_valid !== 1'b0 || prim_data !== '0)) begin
          fail($sformatf("primitive output active during core reset at cycle %0d", cycle));
        end
      end

      OUTPUT_WAIT: begin
        if (prim_valid === 1'b1) begin
          if (cycle - output_release < first_earliest || cycle - output_release > first_latest) begin
            fail($sformatf("first prim_valid %0d cycles after the core reset release, expected %0d to %0d",
                           cycle - output_release, first_earliest, first_latest));
          end
          tracker.lock_phase(cycle);
          output_state = OUTPUT_RUN;
          tracker.advance(cycle);
          take_primitive();
        end
        else if (prim_data !== '0) begin
          fail($sformatf("prim_data %08h without prim_valid at cycle %0d", prim_data, cycle));
        end
        else if (cycle - output_release > first_latest) begin
          fail("no prim_valid after the core reset release");
        end
      end

      OUTPUT_RUN: begin
        tracker.advance(cycle);
        if (tracker.phase_of(cycle) == 2) begin
          if (prim_valid === 1'b1) begin
            take_primitive();
          end
          else if (bist_rise_cycle >= 0 && cycle > bist_rise_cycle) begin
            output_state = OUTPUT_HOLD;
            check_silent();
          end
          else begin
            fail($sformatf("prim_valid missing in its slot at cycle %0d", cycle));
          end
        end
        else begin
          check_silent();
        end
      end

      default: begin
        tracker.advance(cycle);
        if (prim_valid === 1'b1) begin
          if (bist_fall_cycle < 0) begin
            fail($sformatf("primitive during memory BIST at cycle %0d", cycle));
          end
          else if (tracker.phase_of(cycle) != 2) begin
            fail($sformatf("primitives resumed off the grid at cycle %0d", cycle));
          end
          else begin
            output_state = OUTPUT_RUN;
            take_primitive();
          end
        end
        else begin
          check_silent();
          if (bist_fall_cycle >= 0 && cycle - bist_fall_cycle > RESUME_MAX) begin
            fail("primitives did not resume after memory BIST");
          end
        end
      end
    endcase
  endfunction

  function automatic void check_silent();
    if (prim_valid !== 1'b0 || prim_data !== '0) begin
      fail($sformatf("prim_valid %b prim_data %08h off the slot at cycle %0d", prim_valid, prim_data, cycle));
    end
  endfunction

  function automatic void take_primitive();
    if (^prim_data === 1'bx) begin
      fail($sformatf("prim_data unknown at cycle %0d", cycle));
      return;
    end
    if (!tracker.check_primitive(cycle, prim_data)) begin
      fail(tracker.failure);
      return;
    end
    if (prim_data != '0) begin
      seen_cycle.push_back(cycle);
      seen_data.push_back(prim_data);
    end
    if (prim_data[15]) begin
      trigger_pulses++;
      trigger_cycle = cycle;
      trigger_time  = $realtime;
    end
    if (measure_on) begin
      if (measure_first < 0) begin
        measure_first = cycle;
      end
      measure_last = cycle;
      measure_count++;
    end
    if (probe_active && prim_data != '0 && cycle > probe_word2) begin
      probe_latency = cycle - probe_word2;
      probe_active  = 1'b0;
    end
  endfunction

  // mbist_done and mbist_fail stay low outside a BIST run
  function automatic void check_bist_pins();
    if (mbist_en === 1'b1 && bist_done_cycle < 0 && mbist_done === 1'b1) begin
      bist_done_cycle = cycle;
    end
    if (mbist_en === 1'b1 || core_rise_cycle < 0) begin
      bist_idle_since = cycle;
      return;
    end
    if (cycle - bist_idle_since > BIST_PIN_CLEAR && rst_n === 1'b1 && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
      fail($sformatf("mbist_done %b mbist_fail %b outside memory BIST at cycle %0d", mbist_done, mbist_fail, cycle));
    end
  endfunction

  // ==========================================================================
  // APB bus checks
  // ==========================================================================
  always @(negedge pclk) begin
    if (pclk_cycle > APB_RESET_CYCLES) begin
      if (!(apb_sel && apb_enable) && apb_ready !== 1'b0) begin
        fail($sformatf("apb_ready %b outside an access phase at cycle %0d", apb_ready, cycle));
      end
      if (apb_ready !== 1'b1 && apb_rdata !== '0) begin
        fail($sformatf("apb_rdata %08h without apb_ready at cycle %0d", apb_rdata, cycle));
      end
    end
  end

  // ==========================================================================
  // Crossings at the hit pins
  // ==========================================================================
  always @(posedge clk) begin
    if (stream_on && pin_queue.size() < 6) begin
      push_row(clct_traffic::random_row(stream_tracks, stream_noise));
    end
  end

  function automatic void push_row(row_t row);
    for (int index = 0; index < 3; index++) begin
      pin_queue.push_back(clct_traffic::word_of(row, index, 1'b1));
    end
  endfunction

  function automatic void push_words(row_t row, int first, int last);
    for (int index = first; index <= last; index++) begin
      pin_queue.push_back(clct_traffic::word_of(row, index, 1'b1));
    end
  endfunction

  function automatic void push_junk(int count);
    repeat (count) begin
      pin_queue.push_back(clct_traffic::junk());
    end
  endfunction

  // Valid words that carry no frame, as a deserializer may pad
  function automatic void push_padding(int count);
    repeat (count) begin
      word_t word = clct_traffic::junk();
      word.valid = 1'b1;
      word.frame = 1'b0;
      pin_queue.push_back(word);
    end
  endfunction

  function automatic void push_empty(int count);
    repeat (count) begin
      push_row('0);
    end
  endfunction

  // Pin cycle of the next word pushed, seen from a rising edge
  function automatic int next_pin();
    return cycle + 1 + pin_queue.size();
  endfunction

  // Pads so that the next frame pushed sets this alignment depth
  function automatic void align_depth(int depth);
    while (tracker.phase_of(next_pin() + 1) != (3 - depth) % 3) begin
      push_junk(1);
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slots(int count);
    wait_cycles(3 * count);
  endtask

  task automatic drain();
    stream_on = 1'b0;
    @(posedge clk);
    while (pin_queue.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_running();
    int limit = cycle + 200;
    while (output_state != OUTPUT_RUN) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("primitives never started");
      end
    end
  endtask

  // Nonzero primitives seen after a cycle
  function automatic int seen_with(bit [15:0] value, int after, bit whole, output int first_cycle);
    int total = 0;
    first_cycle = -1;
    foreach (seen_cycle[index]) begin
      if (seen_cycle[index] <= after) continue;
      for (int half = 0; half < 2; half++) begin
        bit [15:0] part = seen_data[index][16*half +: 16];
        bit        match = whole ? part == value : part[15] && part[6:0] == value[6:0];
        if (match) begin
          total++;
          if (first_cycle < 0) begin
            first_cycle = seen_cycle[index];
          end
        end
      end
    end
    return total;
  endfunction

  // Primitives equal to a value between two cycles
  function automatic int seen_within(bit [15:0] value, int first, int last);
    int total = 0;
    foreach (seen_cycle[index]) begin
      if (seen_cycle[index] < first || seen_cycle[index] > last) continue;
      for (int half = 0; half < 2; half++) begin
        if (seen_data[index][16*half +: 16] == value) begin
          total++;
        end
      end
    end
    return total;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Assert rst_n now, release it on the clock after its length
  function automatic void core_reset_start(int length);
    rst_n           = 1'b0;
    core_fall_cycle = cycle;
    core_countdown  = length + 1;
    output_state    = OUTPUT_RESET;
    core_resets++;
    trigger_pulses  = 0;
    trigger_base    = 0;
    bist_rise_cycle = -1;
    bist_fall_cycle = -1;
    tracker.core_reset(cycle);
  endfunction

  task automatic wait_core_release();
    while (core_countdown > 0) begin
      @(negedge clk);
    end
  endtask

  // Assert presetn now for its length; the bench's APB master is reset with it
  task automatic apb_reset_pulse();
    presetn    = 1'b0;
    apb_abort  = 1'b1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn        = 1'b1;
    apb_rise_cycle = cycle;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  // now: the setup phase starts at this falling edge of pclk
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit now,
                            output bit [31:0] read_data, output bit error, output bit complete);
    int start;
    int finish;
    int id;
    int waited;
    int resets_before;
    bit core_low_at_start;
    bit core_quiet;
    bit apb_quiet;
    bit core_dead;
    bit expected_error;

    read_data = '0;
    error     = 1'b0;
    complete  = 1'b0;
    if (!now) begin
      @(negedge pclk);
    end
    while (presetn !== 1'b1) begin
      @(negedge pclk);
    end

    // Setup phase
    apb_abort         = 1'b0;
    start             = cycle;
    resets_before     = core_resets;
    core_low_at_start = rst_n !== 1'b1;
    apb_addr          = address;
    apb_write         = write;
    apb_wdata         = write ? data : $urandom();
    apb_sel           = 1'b1;
    apb_enable        = 1'b0;
    id = write && !is_counter(address) ? tracker.write_started(address, data, start) : -1;

    // Access phase until apb_ready
    @(negedge pclk);
    if (!apb_abort) begin
      apb_enable = 1'b1;
      waited     = 0;
      forever begin
        @(negedge pclk);
        if (apb_abort) begin
          break;
        end
        if (apb_ready === 1'b1) begin
          read_data = apb_rdata;
          error     = apb_slverr;
          complete  = 1'b1;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("APB access to %03h did not complete", address));
        end
      end
    end
    if (!complete) begin
      if (id >= 0) begin
        tracker.write_aborted(id, cycle);
      end
      return;
    end
    @(posedge pclk);
    finish = cycle + 1;
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;

    if (tracker.trace) begin
      $display("trace apb %s %03h data %08h read %08h error %b, cycles %0d to %0d", write ? "write" : "read", address, data, read_data, error, start, finish);
    end

    // What the reset history allows
    core_quiet     = rst_n === 1'b1 && core_rise_cycle < start - APB_QUIET && core_fall_cycle < start - APB_QUIET;
    apb_quiet      = apb_rise_cycle < start - APB_QUIET;
    core_dead      = rst_n !== 1'b1 && core_fall_cycle <= start - 10 && core_resets == resets_before;
    expected_error = access_error(address, write, data);
    if (^{error, read_data} === 1'bx) begin
      fail($sformatf("APB response unknown at %03h", address));
    end
    if (write && read_data != '0) begin
      fail($sformatf("write of %03h returned apb_rdata %08h", address, read_data));
    end
    if (error && read_data != '0) begin
      fail($sformatf("read data %08h with PSLVERR at %03h", read_data, address));
    end
    if (core_dead && !error) begin
      fail($sformatf("APB access to %03h during core reset completed without PSLVERR", address));
    end
    if (core_quiet && apb_quiet && error != expected_error) begin
      fail($sformatf("APB %s of %03h: PSLVERR %b, expected %b", write ? "write" : "read", address, error, expected_error));
    end
    if (!error && expected_error) begin
      fail($sformatf("APB %s of %03h accepted although it is illegal", write ? "write" : "read", address));
    end

    // Model side
    if (write) begin
      bit wiped = core_low_at_start || core_resets != resets_before;
      if (id >= 0) begin
        tracker.write_finished(id, finish, error, wiped);
      end
      else if (!error && !wiped && is_counter(address)) begin
        tracker.counter_cleared(counter_of(address), start, finish);
      end
    end
    else if (!error && !core_low_at_start && core_resets == resets_before) begin
      bit [11:0] word = word_address(address);
      if (word != ADDRESS_STATUS && word != ADDRESS_BIST_FAIL_MAP) begin
        tracker.check_read(address, read_data, start, finish, test_name);
      end
    end
    if (tracker.failure != "") begin
      fail(tracker.failure);
    end
  endtask

  task automatic apb_write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit        error;
    bit        complete;
    apb_access(1'b1, address, data, 1'b0, read_data, error, complete);
  endtask

  task automatic apb_read_register(bit [11:0] address, output bit [31:0] data);
    bit error;
    bit complete;
    apb_access(1'b0, address, '0, 1'b0, data, error, complete);
  endtask

  task automatic read_counters();
    bit [31:0] data;
    apb_read_register(ADDRESS_EMPTY_COUNT, data);
    apb_read_register(ADDRESS_SLIP_COUNT, data);
    apb_read_register(ADDRESS_PARITY_COUNT, data);
    apb_read_register(ADDRESS_TRIGGER_COUNT, data);
  endtask

  task automatic read_settings();
    bit [31:0] data;
    apb_read_register(ADDRESS_ID, data);
    apb_read_register(ADDRESS_CONTROL, data);
    apb_read_register(ADDRESS_LATENESS1, data);
    apb_read_register(ADDRESS_LATENESS2, data);
    apb_read_register(ADDRESS_OFFSET, data);
    apb_read_register(ADDRESS_THRESHOLD, data);
    for (int index = 0; index < MASK_REGISTERS; index++) begin
      apb_read_register(ADDRESS_MASK + 12'(4 * index), data);
    end
  endtask

  task automatic expect_status(bit [3:0] value, bit [3:0] care, string what);
    bit [31:0] data;
    apb_read_register(ADDRESS_STATUS, data);
    if (data[31:4] != '0 || (data[3:0] & care) != (value & care)) begin
      fail($sformatf("STATUS %08h %s, expected %04b in bits %04b", data, what, value, care));
    end
  endtask

  // ==========================================================================
  // Bring-up: both resets from the start, then primitives running
  // ==========================================================================
  // Both resets fall just after time zero, so that asynchronous resets act
  // before the first clock edge from any start state
  task automatic bring_up();
    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    core_fall_cycle = 0;
    core_countdown  = 0;
    tracker.core_reset(0);
    repeat (APB_RESET_CYCLES + 1) @(negedge pclk);
    presetn        = 1'b1;
    apb_rise_cycle = cycle;
    @(negedge clk);
    core_countdown = 1;
    wait_running();
  endtask

  // Random settings for traffic tests
  task automatic random_settings(int most_lateness);
    int first  = $urandom_range(1, most_lateness);
    int second = $urandom_range(1, most_lateness);
    apb_write_register(ADDRESS_LATENESS1, first);
    apb_write_register(ADDRESS_LATENESS2, second);
    apb_write_register(ADDRESS_THRESHOLD, {21'd0, 3'($urandom_range(3, 5)), 1'b0, 3'($urandom_range(3, 5)), 1'b0, 3'($urandom_range(3, 4))});
    apb_write_register(ADDRESS_OFFSET, $urandom() & 32'h003F_3F3F);
  endtask

  // ==========================================================================
  // test=workload: sustained tracks, throughput and latency
  // ==========================================================================
  task automatic test_workload();
    int crossings = 3000;
    int worst     = 0;
    int cancelled_before;
    void'($value$plusargs("crossings=%d", crossings));
    bring_up();
    random_settings(24);
    apb_write_register(ADDRESS_OFFSET, $urandom() & 32'h003F_3F00);
    apb_write_register(ADDRESS_MASK + 12'h004, 32'h0000_0100);
    apb_write_register(ADDRESS_MASK + 12'h040, 32'h0001_0000);

    // Latency probes at depths 0, 1 and 2
    for (int depth = 0; depth < 3; depth++) begin
      int limit;
      drain();
      push_junk(90);
      align_depth(depth);
      probe_word2   = next_pin() + 2;
      probe_latency = -1;
      probe_active  = 1'b1;
      push_row(clct_traffic::track(64 + 8 * depth, 0, 6'b111111));
      limit = probe_word2 + 60;
      while (probe_active && cycle < limit) begin
        @(posedge clk);
      end
      if (probe_latency < 0) begin
        fail($sformatf("no primitive for the probe at depth %0d", depth));
      end
      $display("probe at depth %0d: primitive %0d cycles after word 2", depth, probe_latency);
      if (probe_latency > worst) begin
        worst = probe_latency;
      end
    end
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("prompt latency %0d cycles over %0d", worst, LATENCY_LIMIT));
    end

    // Sustained traffic, one crossing every three cycles
    apb_write_register(ADDRESS_OFFSET, $urandom() & 32'h003F_3F3F);
    drain();
    align_depth(0);
    stream_tracks = 4;
    stream_noise  = 6;
    stream_on     = 1'b1;
    wait_slots(40);
    cancelled_before = tracker.cancelled_seen;
    measure_on = 1'b1;
    wait_slots(crossings);
    measure_on = 1'b0;
    if (tracker.cancelled_seen != cancelled_before) begin
      fail("a crossing of the sustained stream was cancelled");
    end
    if (measure_count < crossings - 2) begin
      fail($sformatf("%0d primitives for %0d crossings", measure_count, crossings));
    end
    read_counters();
    drain();
    wait_slots(20);
    read_counters();
    $display("FIGURE cycles_per_evaluation %0.3f", real'(measure_last - measure_first) / real'(measure_count - 1));
    $display("FIGURE prompt_latency_cycles %0d", worst);
  endtask

  // ==========================================================================
  // test=mbist: March C- in mid-traffic, with and without compare injection,
  // and stopped early
  // ==========================================================================
  // Schedules mbist_en to rise and to fall so many cycles from now (-1: not),
  // and returns once both edges are at the pin
  task automatic bist_edges(int rise_in, int fall_in);
    bist_rise_at = rise_in < 0 ? -1 : cycle + rise_in;
    bist_fall_at = fall_in < 0 ? -1 : cycle + fall_in;
    while (cycle < bist_rise_at || cycle < bist_fall_at) begin
      @(posedge clk);
    end
  endtask

  task automatic bist_run(bit inject);
    bit [31:0] data;
    int        figure;

    // Entry in mid-traffic
    bist_edges(1, -1);

    wait_cycles(1000);
    expect_status(4'b1001, 4'b1011, "during March");
    apb_read_register(ADDRESS_BIST_FAIL_MAP, data);
    if (data != '0) begin
      fail($sformatf("BIST_FAIL_MAP %08h during March", data));
    end
    while (bist_done_cycle < 0) begin
      @(posedge clk);
      if (cycle - bist_rise_cycle > BIST_TIMEOUT) begin
        fail("mbist_done did not rise");
      end
    end
    figure = bist_done_cycle - bist_rise_cycle;
    if (!inject) begin
      $display("FIGURE mbist_cycles %0d", figure);
    end
    bist_figure = figure;
    if (figure < MARCH_CYCLES_MIN || figure > MARCH_CYCLES_MAX) begin
      fail($sformatf("mbist_done %0d cycles after mbist_en, expected %0d to %0d", figure, MARCH_CYCLES_MIN, MARCH_CYCLES_MAX));
    end
    if (mbist_fail !== inject) begin
      fail($sformatf("mbist_fail %b with compare injection %b", mbist_fail, inject));
    end
    wait_cycles(20);
    expect_status({1'b1, inject, 2'b10}, 4'b1111, "after March");
    apb_read_register(ADDRESS_BIST_FAIL_MAP, data);
    if (data != (inject ? 32'h0000_FFFF : 32'h0000_0000)) begin
      fail($sformatf("BIST_FAIL_MAP %08h with compare injection %b", data, inject));
    end

    // Exit in mid-traffic
    wait_cycles(37);
    bist_edges(-1, 1);
    while (output_state != OUTPUT_RUN) begin
      @(posedge clk);
    end
    $display("primitives resumed %0d cycles after mbist_en fell", cycle - bist_fall_cycle);
    wait_cycles(30);
    expect_status(4'b0000, 4'b1111, "after BIST exit");
    apb_read_register(ADDRESS_BIST_FAIL_MAP, data);
    if (data != (inject ? 32'h0000_FFFF : 32'h0000_0000)) begin
      fail($sformatf("BIST_FAIL_MAP %08h after the exit with compare injection %b", data, inject));
    end
    bist_rise_cycle = -1;
    bist_fall_cycle = -1;
  endtask

  // mbist_en falls length cycles after it rose, before mbist_done: the
  // controller runs the exit steps, no result appears and the primitives resume
  task automatic bist_abort(int length);
    bit [31:0] data;
    bist_rise_at = cycle + 1;
    bist_fall_at = bist_rise_at + length;
    while (cycle < bist_fall_at + BIST_PIN_CLEAR + 8) begin
      @(posedge clk);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
        fail($sformatf("mbist_done %b mbist_fail %b at cycle %0d in a BIST stopped %0d cycles after entry",
                       mbist_done, mbist_fail, cycle, length));
      end
    end
    while (output_state != OUTPUT_RUN) begin
      @(posedge clk);
    end
    wait_cycles(30);
    expect_status(4'b0000, 4'b1111, "after a BIST stopped early");
    apb_read_register(ADDRESS_BIST_FAIL_MAP, data);
    if (data != '0) begin
      fail($sformatf("BIST_FAIL_MAP %08h after a BIST stopped %0d cycles after entry", data, length));
    end
    bist_rise_cycle = -1;
    bist_fall_cycle = -1;
  endtask

  task automatic test_mbist();
    bring_up();
    random_settings(6);
    stream_tracks = 3;
    stream_noise  = 2;
    stream_on     = 1'b1;
    wait_slots(30);
    expect_status(4'b0000, 4'b1111, "before BIST");
    bist_run(1'b0);
    wait_slots(60);

    // Stopped in the entry steps, in March, and in the last tail cycle, whose
    // exit takes the edge that mbist_done would have risen on. A full test
    // follows, which must take its whole length.
    bist_abort(2);
    wait_slots(20);
    bist_abort(2000);
    wait_slots(20);
    bist_abort(bist_figure - 3);
    wait_slots(20);
    apb_write_register(ADDRESS_CONTROL, 32'h0000_0002);
    bist_run(1'b1);
    apb_write_register(ADDRESS_CONTROL, 32'h0000_0000);
    wait_slots(60);
    read_counters();
  endtask

  // ==========================================================================
  // test=framing: slips, missing words and the cut-crossing cases
  // ==========================================================================
  task automatic clean_rows(int count);
    repeat (count) begin
      push_row(clct_traffic::random_row(2, 2));
    end
  endtask

  task automatic test_framing();
    row_t first_row;
    row_t second_row;
    int   mark;
    int   first_cycle;
    int   second_cycle;
    int   third_cycle;

    bring_up();

    // Each old depth against an early, a late and a padded frame
    for (int depth = 0; depth < 3; depth++) begin
      for (int kind = 0; kind < 6; kind++) begin
        drain();
        align_depth(depth);
        clean_rows(3);
        first_row = clct_traffic::random_row(2, 1);
        case (kind)
          0: push_words(first_row, 0, 0);
          1: push_words(first_row, 0, 1);
          2: push_junk(1);
          3: push_junk(2);
          4: push_padding(1);
          default: push_padding(2);
        endcase
        clean_rows(3);
      end
      drain();
      wait_slots(8);
      read_counters();
    end

    // A missing word in place and a late word
    for (int index = 0; index < 3; index++) begin
      drain();
      align_depth(0);
      clean_rows(3);
      first_row = clct_traffic::random_row(2, 1);
      for (int word = 0; word < 3; word++) begin
        if (word == index) begin
          push_junk(1);
        end
        else begin
          push_words(first_row, word, word);
        end
      end
      clean_rows(3);
      drain();
      align_depth(1);
      clean_rows(3);
      push_words(first_row, 0, index);
      push_junk(1);
      if (index < 2) begin
        push_words(first_row, index + 1, 2);
      end
      clean_rows(3);
    end

    // A crossing without its frame bit
    drain();
    align_depth(0);
    clean_rows(3);
    first_row = clct_traffic::random_row(2, 1);
    begin
      word_t word = clct_traffic::word_of(first_row, 0, 1'b1);
      word.frame = 1'b0;
      pin_queue.push_back(word);
    end
    push_words(first_row, 1, 2);
    clean_rows(3);
    drain();
    wait_slots(8);
    read_counters();

    // Word 2 missing: the row is neither found now nor by a delayed class
    apb_write_register(ADDRESS_LATENESS1, 2);
    apb_write_register(ADDRESS_LATENESS2, 3);
    for (int control = 0; control < 2; control++) begin
      drain();
      align_depth(0);
      push_empty(8);
      mark = cycle;
      first_row = clct_traffic::track(60, 0, 6'b001111);
      push_words(first_row, 0, 1);
      if (control == 1) begin
        push_words(first_row, 2, 2);
      end
      else begin
        pin_queue.push_back(clct_traffic::word_of(first_row, 2, 1'b0));
      end
      push_empty(8);
      drain();
      wait_slots(10);
      if (control == 0 && seen_with(16'h003C, mark, 1'b0, first_cycle) != 0) begin
        fail("a crossing without its word 2 gave a primitive");
      end
      if (control == 1 && (seen_with(primitive_word(4, 0, 0, 60), mark, 1'b1, first_cycle) != 1 ||
                           seen_with(primitive_word(4, 0, 1, 60), mark, 1'b1, first_cycle) != 1 ||
                           seen_with(primitive_word(4, 0, 2, 60), mark, 1'b1, first_cycle) != 1)) begin
        fail("the complete crossing was not found in all three classes");
      end
    end

    // Depth 2, then an early frame: the cut crossing has no row
    apb_write_register(ADDRESS_LATENESS1, 1);
    apb_write_register(ADDRESS_LATENESS2, 2);
    drain();
    align_depth(2);
    push_empty(5);
    mark       = cycle;
    first_row  = clct_traffic::track(30, 0, 6'b001111);
    second_row = clct_traffic::track(90, 0, 6'b111111);
    push_words(first_row, 0, 1);
    push_row(second_row);
    push_empty(8);
    drain();
    wait_slots(10);
    if (seen_with(16'h001E, mark, 1'b0, first_cycle) != 0) begin
      fail("the cut crossing gave a primitive");
    end
    if (seen_with(primitive_word(6, 0, 0, 90), mark, 1'b1, first_cycle) != 1 ||
        seen_with(primitive_word(6, 0, 1, 90), mark, 1'b1, second_cycle) != 1 ||
        seen_with(primitive_word(6, 0, 2, 90), mark, 1'b1, third_cycle) != 1) begin
      fail("the crossing after the early frame was not found in all three classes");
    end
    if (second_cycle != first_cycle + 3 || third_cycle != first_cycle + 6) begin
      fail($sformatf("delayed classes at cycles %0d and %0d, prompt at %0d", second_cycle, third_cycle, first_cycle));
    end
    read_counters();

    // Counters clear on a write
    apb_write_register(ADDRESS_EMPTY_COUNT, 32'hFFFF_FFFF);
    apb_write_register(ADDRESS_SLIP_COUNT, 32'h0);
    read_counters();
  endtask

  // ==========================================================================
  // test=classes: thresholds per class and lateness at its limits
  // ==========================================================================
  task automatic test_classes();
    int mark;
    int first_cycle;
    bit [31:0] data;
    int tie_first  [] = '{0, 1, 0, 1, 2};
    int tie_second [] = '{1, 2, 0, 1, 2};
    int tie_pin    [$];

    bring_up();
    apb_write_register(ADDRESS_LATENESS1, 2);
    apb_write_register(ADDRESS_LATENESS2, 3);

    // Prompt 5 under its threshold 6, delayed 1 at 4 over its threshold 4
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0746);
    drain();
    align_depth(0);
    push_empty(8);
    mark = cycle;
    push_row(clct_traffic::track(50, 0, 6'b001111));
    push_empty(1);
    push_row(clct_traffic::track(50, 0, 6'b011111));
    push_empty(6);
    drain();
    wait_slots(8);
    if (seen_with(primitive_word(4, 0, 1, 50), mark, 1'b1, first_cycle) != 1) begin
      fail("delayed class over its own threshold was dropped");
    end

    // Delayed 1 at 5 under its threshold 6, prompt 4 over its threshold 3
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0763);
    drain();
    align_depth(0);
    push_empty(8);
    mark = cycle;
    push_row(clct_traffic::track(70, 0, 6'b011111));
    push_empty(1);
    push_row(clct_traffic::track(70, 0, 6'b001111));
    push_empty(6);
    drain();
    wait_slots(8);
    if (seen_with(primitive_word(4, 0, 0, 70), mark, 1'b1, first_cycle) != 1) begin
      fail("prompt class over its own threshold was dropped");
    end

    // Ties of count broken by template, class and key, the better candidates on
    // higher keys. Three classes per trial meet each merge of the sorters with a
    // tie in its first and in its second place; two templates in one crossing
    // stand apart enough that their half-strips make no third candidate.
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0555);
    apb_write_register(ADDRESS_LATENESS2, 4);
    for (int trial = 0; trial < 68; trial++) begin
      int   pattern = trial % 4;
      int   base    = 8 * (1 + trial / 4);
      int   key_best;
      int   key_second;
      int   key_third;
      row_t rows [3];
      if (trial >= 60) begin
        base = 8 * $urandom_range(1, 15);
      end
      key_best   = pattern == 0 ? base + 3 : pattern == 1 ? base + 4 : base + 5;
      key_second = pattern == 0 ? base + 6 : pattern == 1 ? base + 1 : base + 1;
      key_third  = pattern == 0 ? base     : base + 7;
      while (trial >= 60 && (key_second == base + 1 || (key_second > key_best - 8 && key_second < key_best + 8))) begin
        key_second = 8 * $urandom_range(0, 15) + 3;
      end
      for (int index = 0; index < 3; index++) begin
        rows[index] = '0;
      end
      if (pattern < 2) begin
        // Prompt, delayed 1 and delayed 2, all template 0
        rows[2] = clct_traffic::single_key_track(key_best, 0);
        rows[1] = clct_traffic::single_key_track(key_second, 0);
        rows[0] = clct_traffic::single_key_track(key_third, 0);
      end
      else begin
        // Template 0 above template 1 or 2 in one crossing
        rows[2] = clct_traffic::single_key_track(key_best, 0) | clct_traffic::single_key_track(key_second, pattern - 1);
      end
      drain();
      align_depth(0);
      push_empty(6);
      mark = cycle;
      push_row(rows[0]);
      push_empty(1);
      push_row(rows[1]);
      push_empty(1);
      push_row(rows[2]);
      push_empty(8);
      drain();
      wait_slots(6);
      if (seen_with(primitive_word(6, 0, 0, key_best), mark, 1'b1, first_cycle) == 0 ||
          seen_with(primitive_word(6, pattern < 2 ? 0 : pattern - 1, pattern < 2 ? 1 : 0, key_second), mark, 1'b1, first_cycle) == 0) begin
        fail($sformatf("the tie of trial %0d (keys %0d, %0d and %0d) did not show", trial, key_best, key_second, key_third));
      end
    end

    // Ties on count between the classes of one key, at every key that a track
    // in all six layers can reach. Template a in one crossing and template b in
    // the next meet as prompt against delayed 1 and as delayed 1 against
    // delayed 2: a lower template wins from the later class, and on an equal
    // template the earlier class stays.
    apb_write_register(ADDRESS_LATENESS1, 1);
    apb_write_register(ADDRESS_LATENESS2, 2);
    drain();
    align_depth(0);
    push_empty(6);
    for (int key = 2; key < STRIPS - 2; key++) begin
      foreach (tie_first[pair]) begin
        tie_pin.push_back(next_pin());
        push_row(clct_traffic::single_key_track(key, tie_first[pair]));
        push_row(clct_traffic::single_key_track(key, tie_second[pair]));
        push_empty(2);
      end
    end
    push_empty(8);
    drain();
    wait_slots(6);
    for (int key = 2; key < STRIPS - 2; key++) begin
      foreach (tie_first[pair]) begin
        int first_pin = tie_pin[0];
        tie_pin.delete(0);
        if (seen_within(primitive_word(6, tie_first[pair], 1, key), first_pin + TIE_FIRST, first_pin + TIE_LAST) == 0 ||
            seen_within(primitive_word(6, tie_first[pair], 2, key), first_pin + TIE_FIRST, first_pin + TIE_LAST) == 0) begin
          fail($sformatf("templates %0d and %0d of two classes did not meet at key %0d", tie_first[pair], tie_second[pair], key));
        end
      end
    end
    apb_write_register(ADDRESS_LATENESS1, 2);
    apb_write_register(ADDRESS_LATENESS2, 3);

    // Thresholds 0 and 7
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0070);
    stream_tracks = 2;
    stream_noise  = 3;
    stream_on     = 1'b1;
    wait_slots(40);
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0707);
    wait_slots(40);

    // Lateness 1, 510, equal and one apart, in steady state
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0444);
    apb_write_register(ADDRESS_OFFSET, $urandom() & 32'h003F_3F3F);
    apb_write_register(ADDRESS_LATENESS1, 1);
    apb_write_register(ADDRESS_LATENESS2, 1);
    wait_slots(60);
    apb_write_register(ADDRESS_LATENESS1, 510);
    apb_write_register(ADDRESS_LATENESS2, 510);
    wait_slots(540);
    apb_write_register(ADDRESS_LATENESS2, 509);
    wait_slots(540);
    apb_write_register(ADDRESS_LATENESS1, 5);
    apb_write_register(ADDRESS_LATENESS2, 5);
    wait_slots(30);
    apb_write_register(ADDRESS_LATENESS1, 6);
    wait_slots(30);
    apb_read_register(ADDRESS_LATENESS1, data);
    apb_read_register(ADDRESS_LATENESS2, data);
    read_counters();
  endtask

  // ==========================================================================
  // test=parity: no false events after a clean start, injection counted
  // ==========================================================================
  task automatic test_parity();
    bring_up();
    apb_write_register(ADDRESS_LATENESS1, 400);
    apb_write_register(ADDRESS_LATENESS2, 300);
    apb_write_register(ADDRESS_OFFSET, $urandom() & 32'h003F_3F3F);
    stream_tracks = 2;
    stream_noise  = 2;
    stream_on     = 1'b1;
    wait_slots(150);
    read_counters();
    wait_slots(270);
    read_counters();

    // Injected rows read by valid classes; only delayed 1 can match, so that
    // each injected row shows in the primitives
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0737);
    apb_write_register(ADDRESS_OFFSET, 32'h0000_0000);
    apb_write_register(ADDRESS_LATENESS1, 8);
    apb_write_register(ADDRESS_LATENESS2, 12);
    stream_tracks = 3;
    stream_noise  = 1;
    wait_slots(20);
    apb_write_register(ADDRESS_CONTROL, 32'h0000_0001);
    wait_slots(12);
    apb_write_register(ADDRESS_CONTROL, 32'h0000_0000);
    wait_slots(30);
    read_counters();
    apb_write_register(ADDRESS_PARITY_COUNT, 32'h0000_0001);
    read_counters();

    // Injected rows that delayed 1 reads only while it is not valid; only
    // delayed 2 can match
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0377);
    apb_write_register(ADDRESS_LATENESS1, 40);
    wait_slots(50);
    apb_write_register(ADDRESS_CONTROL, 32'h0000_0001);
    wait_slots(6);
    apb_write_register(ADDRESS_CONTROL, 32'h0000_0000);
    apb_write_register(ADDRESS_LATENESS1, 60);
    wait_slots(80);
    read_counters();

    // A core reset in each cycle of a slot while both delayed classes flag
    // parity: the flags are cleared with the core, so nothing is counted
    for (int offset = 0; offset < 3; offset++) begin
      parity_reset(offset);
    end
  endtask

  // Core reset a number of cycles after a prim_valid pulse, with parity
  // injected; PARITY_COUNT must read 0 after it
  task automatic parity_reset(int offset);
    bit [31:0] data;
    bit        error;
    bit        complete;

    apb_write_register(ADDRESS_LATENESS1, 8);
    apb_write_register(ADDRESS_LATENESS2, 12);
    apb_write_register(ADDRESS_CONTROL, 32'h0000_0001);
    wait_slots(20);
    apb_access(1'b0, ADDRESS_PARITY_COUNT, '0, 1'b0, data, error, complete);
    if (error || data == '0) begin
      fail($sformatf("no parity event counted before the core reset %0d cycles after prim_valid", offset));
    end

    do begin
      @(posedge clk);
      #1;
    end while (prim_valid !== 1'b1);
    repeat (offset) begin
      @(posedge clk);
    end
    #1;
    core_reset_start(CORE_RESET_CYCLES);
    wait_core_release();
    wait_running();
    wait_slots(10);

    for (int read = 0; read < 2; read++) begin
      apb_access(1'b0, ADDRESS_PARITY_COUNT, '0, 1'b0, data, error, complete);
      if (error || data != '0) begin
        fail($sformatf("PARITY_COUNT %0d, apb_slverr %b, after a core reset %0d cycles after prim_valid, expected 0",
                       data, error, offset));
      end
      wait_slots(30);
    end
    read_settings();
  endtask

  // ==========================================================================
  // test=config: settings changed in mid-traffic
  // ==========================================================================
  task automatic test_config();
    int changes = 40;
    bit [31:0] data;
    void'($value$plusargs("changes=%d", changes));
    bring_up();
    random_settings(20);
    stream_tracks = 3;
    stream_noise  = 4;
    stream_on     = 1'b1;
    wait_slots(30);
    for (int change = 0; change < changes; change++) begin
      int        kind = $urandom_range(0, 5);
      bit [11:0] address;
      bit [31:0] value;
      case (kind)
        0: begin
          address = ADDRESS_THRESHOLD;
          value   = {21'd0, 3'($urandom_range(2, 5)), 1'b0, 3'($urandom_range(2, 5)), 1'b0, 3'($urandom_range(2, 5))};
        end
        1: begin
          address = ADDRESS_OFFSET;
          value   = $urandom() & 32'h003F_3F3F;
        end
        2: begin
          address = ADDRESS_LATENESS1;
          value   = $urandom_range(1, 24);
        end
        3: begin
          address = ADDRESS_LATENESS2;
          value   = $urandom_range(1, 24);
        end
        4: begin
          address = ADDRESS_MASK + 12'(4 * $urandom_range(0, MASK_REGISTERS - 1));
          value   = $urandom() & $urandom() & $urandom();
        end
        default: begin
          address = ADDRESS_CONTROL;
          value   = 32'h0000_0001;
        end
      endcase
      apb_write_register(address, value);
      if (kind == 5) begin
        wait_slots($urandom_range(0, 3));
        apb_write_register(ADDRESS_CONTROL, 32'h0000_0000);
      end
      if (kind == 4) begin
        wait_slots(26);
      end
      if ($urandom_range(0, 3) == 0) begin
        apb_read_register(address, data);
      end
      wait_slots($urandom_range(0, 16));
    end
    wait_slots(30);
    read_settings();
    read_counters();
  endtask

  // ==========================================================================
  // test=resets: each reset alone and together, in each cycle of a transfer,
  // and with test_mode high
  // ==========================================================================
  // kind 0: rst_n, 1: presetn, 2: both
  task automatic reset_in_transfer(int kind, int at_cycle, bit [11:0] address, bit [31:0] value);
    bit [31:0] read_data;
    bit        error;
    bit        complete;
    fork
      apb_access(1'b1, address, value, 1'b0, read_data, error, complete);
      begin
        repeat (at_cycle + 1) @(negedge pclk);
        #1;
        if (kind != 1) begin
          core_reset_start(CORE_RESET_CYCLES);
        end
        if (kind != 0) begin
          apb_reset_pulse();
        end
      end
    join
    after_reset(kind, address);
  endtask

  // An access in the first cycle after the reset ends, then a read back
  task automatic after_reset(int kind, bit [11:0] address);
    bit [31:0] read_data;
    bit        error;
    bit        complete;
    if (kind == 0) begin
      wait_core_release();
      apb_access(1'b0, address, '0, 1'b0, read_data, error, complete);
    end
    else begin
      apb_access(1'b0, address, '0, 1'b1, read_data, error, complete);
    end
    if (kind != 1) begin
      wait_running();
    end
    wait_cycles(40);
    apb_read_register(address, read_data);
  endtask

  task automatic test_resets();
    int        transfer_cycles;
    int        start;
    bit [31:0] data;
    bit        error;
    bit        complete;

    bring_up();
    stream_tracks = 2;
    stream_noise  = 2;
    stream_on     = 1'b1;
    random_settings(10);
    wait_slots(20);

    // Length of a transfer in pclk cycles
    start = pclk_cycle;
    apb_write_register(ADDRESS_MASK, 32'h0000_0001);
    transfer_cycles = pclk_cycle - start;
    $display("an APB write takes %0d pclk cycles", transfer_cycles);

    // Each reset alone and both, in mid-traffic
    for (int kind = 0; kind < 3; kind++) begin
      random_settings(10);
      wait_slots(10);
      @(negedge pclk);
      #1;
      if (kind != 1) begin
        core_reset_start(CORE_RESET_CYCLES);
      end
      if (kind != 0) begin
        apb_reset_pulse();
      end
      after_reset(kind, ADDRESS_LATENESS1);
      read_settings();
      read_counters();
      wait_slots(20);
    end

    // Each reset in each cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (int at_cycle = 0; at_cycle <= transfer_cycles + 1; at_cycle++) begin
        bit [11:0] address = at_cycle % 2 == 0 ? ADDRESS_THRESHOLD : ADDRESS_MASK + 12'h014;
        bit [31:0] value   = at_cycle % 2 == 0 ? 32'h0000_0333 : $urandom();
        apb_write_register(ADDRESS_OFFSET, $urandom() & 32'h003F_3F3F);
        wait_slots(4);
        reset_in_transfer(kind, at_cycle, address, value);
        wait_slots(6);
      end
    end

    // Accesses while the core is in reset
    @(negedge clk);
    core_reset_start(60);
    wait_cycles(12);
    apb_access(1'b1, ADDRESS_LATENESS1, 32'd77, 1'b0, data, error, complete);
    if (!error) begin
      fail("write during core reset completed without PSLVERR");
    end
    apb_access(1'b0, ADDRESS_THRESHOLD, '0, 1'b0, data, error, complete);
    if (!error || data != '0) begin
      fail("read during core reset completed without PSLVERR");
    end
    wait_core_release();
    wait_running();
    wait_cycles(40);
    read_settings();
    read_counters();
    wait_slots(20);

    // Each reset alone and both with test_mode high, so that the pins drive the
    // resets directly and the slices leave reset with the top. test_mode
    // changes only while rst_n is low.
    for (int kind = 0; kind < 3; kind++) begin
      random_settings(10);
      wait_slots(10);
      @(negedge pclk);
      #1;
      if (kind != 1) begin
        core_reset_start(CORE_RESET_CYCLES);
        test_mode = 1'b1;
      end
      if (kind != 0) begin
        apb_reset_pulse();
      end
      after_reset(kind, ADDRESS_LATENESS2);
      read_settings();
      read_counters();
      wait_slots(20);
    end
    @(negedge clk);
    core_reset_start(CORE_RESET_CYCLES);
    test_mode = 1'b0;
    wait_core_release();
    wait_running();
    wait_slots(20);
  endtask

  // ==========================================================================
  // test=apb: register map, errors and counter clears
  // ==========================================================================
  task automatic test_apb();
    bit [11:0] unmapped [] = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h07C, 12'h040, 12'h0FC, 12'h160, 12'h200, 12'hFFC};
    bit [31:0] data;
    bit [31:0] value;
    bit        error;
    bit        complete;
    int        last_result;

    bring_up();
    read_settings();
    read_counters();
    expect_status(4'b0000, 4'b1111, "after reset");
    apb_read_register(ADDRESS_BIST_FAIL_MAP, data);
    if (data != '0) begin
      fail($sformatf("BIST_FAIL_MAP %08h after reset", data));
    end

    // Traffic with the reset settings
    stream_tracks = 2;
    stream_noise  = 2;
    stream_on     = 1'b1;
    wait_slots(40);
    read_counters();
    drain();

    // Read back with reserved bits
    apb_write_register(ADDRESS_CONTROL, 32'hFFFF_FFFC);
    apb_write_register(ADDRESS_OFFSET, 32'hFFFF_FFFF);
    apb_write_register(ADDRESS_THRESHOLD, 32'hFFFF_FFFF);
    read_settings();
    for (int index = 0; index < MASK_REGISTERS; index++) begin
      apb_write_register(ADDRESS_MASK + 12'(4 * index), $urandom());
    end
    apb_write_register(ADDRESS_OFFSET, $urandom());
    apb_write_register(ADDRESS_THRESHOLD, $urandom());
    apb_write_register(ADDRESS_CONTROL, $urandom());
    read_settings();

    // Byte lanes of the address are ignored
    apb_write_register(ADDRESS_LATENESS1 | 12'h003, 32'd300);
    apb_read_register(ADDRESS_LATENESS1 | 12'h001, data);
    apb_read_register(ADDRESS_LATENESS1 | 12'h002, data);

    // Read-only registers ignore writes without error
    apb_write_register(ADDRESS_ID, 32'h1234_5678);
    apb_write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    apb_write_register(ADDRESS_BIST_FAIL_MAP, 32'hFFFF_FFFF);
    apb_read_register(ADDRESS_ID, data);
    expect_status(4'b0000, 4'b1111, "after a write");
    apb_read_register(ADDRESS_BIST_FAIL_MAP, data);
    if (data != '0) begin
      fail($sformatf("BIST_FAIL_MAP %08h after a write", data));
    end

    // Unmapped addresses
    foreach (unmapped[index]) begin
      apb_access(1'b1, unmapped[index], $urandom(), 1'b0, data, error, complete);
      apb_access(1'b0, unmapped[index], '0, 1'b0, data, error, complete);
    end
    read_settings();

    // Lateness range
    for (int index = 0; index < 4; index++) begin
      value = index % 2 == 0 ? 32'd0 : 32'd511;
      apb_write_register(index < 2 ? ADDRESS_LATENESS1 : ADDRESS_LATENESS2, value);
    end
    apb_write_register(ADDRESS_LATENESS1, 32'd510);
    apb_write_register(ADDRESS_LATENESS2, 32'd1);
    apb_write_register(ADDRESS_LATENESS2, 32'd511);
    apb_read_register(ADDRESS_LATENESS1, data);
    apb_read_register(ADDRESS_LATENESS2, data);

    // A clear against one increment, swept across the clear
    for (int counter = 0; counter < 2; counter++) begin
      last_result = 1;
      for (int offset = -24; offset <= 24; offset += 2) begin
        int event_pin;
        drain();
        align_depth(0);
        push_empty(12);
        event_pin = next_pin();
        if (counter == 0) begin
          push_words('0, 0, 1);
          push_junk(1);
        end
        else begin
          push_junk(1);
        end
        stream_tracks = 0;
        stream_noise  = 0;
        stream_on     = 1'b1;
        wait_cycles(event_pin - cycle + offset);
        apb_write_register(counter == 0 ? ADDRESS_EMPTY_COUNT : ADDRESS_SLIP_COUNT, '0);
        wait_slots(10);
        apb_read_register(counter == 0 ? ADDRESS_EMPTY_COUNT : ADDRESS_SLIP_COUNT, data);
        if (data > 1 || int'(data) > last_result) begin
          fail($sformatf("counter %0d reads %0d after a clear at offset %0d", counter, data, offset));
        end
        last_result = int'(data);
      end
    end
    read_counters();
  endtask

  // ==========================================================================
  // test=trigger: TRIGGER_COUNT against the pulses at the primitive pins
  // ==========================================================================
  // No crossing in flight, and every pulse has counted
  task automatic trigger_quiet();
    drain();
    wait_slots(TRIGGER_SETTLE_SLOTS);
  endtask

  // Pulses since the last clear, saturated as the counter is
  function automatic int trigger_expected();
    int total = trigger_pulses - trigger_base;
    return total > COUNTER_MAX ? COUNTER_MAX : total;
  endfunction

  task automatic check_trigger(string what);
    bit [31:0] data;
    trigger_quiet();
    apb_read_register(ADDRESS_TRIGGER_COUNT, data);
    if (data != 32'(trigger_expected())) begin
      fail($sformatf("TRIGGER_COUNT %08h %s, %0d pulses at the pins", data, what, trigger_expected()));
    end
  endtask

  task automatic expect_trigger(int expected, string what);
    check_trigger(what);
    if (trigger_expected() != expected) begin
      fail($sformatf("%0d trigger pulses at the pins %s, expected %0d", trigger_expected(), what, expected));
    end
  endtask

  task automatic clear_trigger(bit [11:0] address, bit [31:0] value);
    bit [31:0] read_data;
    bit        error;
    bit        complete;
    trigger_quiet();
    apb_access(1'b1, address, value, 1'b0, read_data, error, complete);
    if (!complete || error) begin
      fail($sformatf("clear of TRIGGER_COUNT at %03h with data %08h ended with PSLVERR", address, value));
    end
    trigger_base = trigger_pulses;
  endtask

  task automatic push_tracks(int count);
    for (int index = 0; index < count; index++) begin
      while (pin_queue.size() >= 6) begin
        @(posedge clk);
      end
      push_row(clct_traffic::single_key_track(4 + index % 120, index % NUM_TEMPLATES));
    end
  endtask

  // One track at the pins against a clear or a read whose setup phase starts
  // offset cycles from the pulse. value: the count that the read returned, or
  // that the clear left; lead: the setup phase after the pulse, in cycles.
  task automatic trigger_against(bit write, int offset, int latency, output int value, output real lead);
    bit [31:0] read_data;
    bit        error;
    bit        complete;
    int        word2;
    int        first;
    int        start;
    int        finish;
    real       start_time;
    clear_trigger(ADDRESS_TRIGGER_COUNT, 32'h0);
    first = trigger_pulses;
    align_depth(0);
    push_empty(12);
    word2 = next_pin() + 2;
    push_row(clct_traffic::track(40, 0, 6'b111111));
    push_empty(12);
    while (cycle < word2 + latency + offset) begin
      @(posedge clk);
    end
    @(negedge pclk);
    start      = cycle;
    start_time = $realtime;
    apb_access(write, ADDRESS_TRIGGER_COUNT, write ? $urandom() : 32'h0, 1'b1, read_data, error, complete);
    finish = cycle;
    if (!complete || error) begin
      fail($sformatf("TRIGGER_COUNT %s at offset %0d ended with PSLVERR", write ? "clear" : "read", offset));
    end
    value = int'(read_data);
    trigger_quiet();
    lead = (start_time - trigger_time) / clk_period;
    if (trigger_pulses - first != 1) begin
      fail($sformatf("%0d trigger pulses for one track at offset %0d", trigger_pulses - first, offset));
    end
    if (write) begin
      apb_read_register(ADDRESS_TRIGGER_COUNT, read_data);
      value = int'(read_data);
      trigger_base = trigger_pulses - value;
    end
    else begin
      check_trigger("after a read against one track");
    end

    // Access performed in a phase-2 cycle after its setup and before its end
    if (value == (write ? 1 : 0) && start > trigger_cycle) begin
      fail($sformatf("a %s started at cycle %0d came before the pulse at %0d (count %0d)", write ? "clear" : "read",
                     start, trigger_cycle, value));
    end
    if (value == (write ? 0 : 1) && finish < trigger_cycle + 3) begin
      fail($sformatf("a %s ended at cycle %0d came after the increment of the pulse at %0d (count %0d)",
                     write ? "clear" : "read", finish, trigger_cycle, value));
    end
  endtask

  // Clears and reads are performed in phase-2 cycles, and so is the pulse,
  // whose increment therefore never meets a clear or a read in one cycle. A
  // clear up to the pulse cycle keeps the increment, and a read up to the
  // pulse cycle returns the count before it. The result must turn once as the
  // setup phase moves later against the pulse, whatever the phase of pclk.
  task automatic trigger_sweep(bit write, int latency);
    int    value;
    real   lead;
    int    early_value = write ? 1 : 0;
    real   early_last  = -1.0e9;
    real   late_first  = 1.0e9;
    string what        = write ? "clear" : "read";
    for (int offset = -30; offset <= 12; offset++) begin
      trigger_against(write, offset, latency, value, lead);
      if (value > 1) begin
        fail($sformatf("TRIGGER_COUNT %0d after a %s against one track at offset %0d", value, what, offset));
      end
      if (value == early_value && lead > early_last) begin
        early_last = lead;
      end
      if (value != early_value && lead < late_first) begin
        late_first = lead;
      end
    end
    $display("%s against one trigger: count %0d with its setup phase up to %0.2f cycles from the pulse, %0d from %0.2f",
             what, early_value, early_last, 1 - early_value, late_first);
    if (early_last < -1.0e8 || late_first > 1.0e8) begin
      fail($sformatf("the %s sweep did not cross the increment", what));
    end
    if (early_last >= late_first) begin
      fail($sformatf("the %s sweep turned more than once against the increment", what));
    end
  endtask

  task automatic test_trigger();
    int        latency;
    int        word2;
    int        count_before;
    bit [31:0] clear_values [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h8000_0001, 32'h0000_FFFF};

    bring_up();
    watchdog_cycles = WATCHDOG_CYCLES + 3 * COUNTER_MAX;

    // Nothing before the first slot
    expect_trigger(0, "after the core reset");

    // One count a slot, with the prompt class alone
    apb_write_register(ADDRESS_THRESHOLD, PROMPT_ONLY);
    align_depth(0);
    push_empty(2);
    word2 = next_pin() + 2;
    push_row(clct_traffic::track(40, 0, 6'b111111));
    expect_trigger(1, "after one track");
    latency = trigger_cycle - word2;
    push_row(clct_traffic::track(20, 0, 6'b111111) | clct_traffic::track(100, 0, 6'b111111));
    expect_trigger(2, "after one crossing with two tracks");
    for (int index = 0; index < 5; index++) begin
      push_row(clct_traffic::single_key_track(30 + 16 * index, index % NUM_TEMPLATES));
      push_empty(index % 2);
    end
    expect_trigger(7, "after five tracks");

    // Empty crossings and slots cancelled without a candidate
    push_empty(10);
    push_junk(12);
    expect_trigger(7, "after empty and cancelled slots");

    // One track seen by all three classes in three slots, the second of them
    // cancelled by a missing word 2
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0444);
    apb_write_register(ADDRESS_LATENESS1, 2);
    apb_write_register(ADDRESS_LATENESS2, 3);
    align_depth(0);
    push_empty(6);
    push_row(clct_traffic::track(60, 0, 6'b111111));
    push_empty(1);
    push_words('0, 0, 1);
    push_junk(1);
    push_empty(6);
    expect_trigger(10, "after one track in three classes and a cancelled slot");

    // Any write clears, whatever its data, and ends without PSLVERR
    apb_write_register(ADDRESS_THRESHOLD, PROMPT_ONLY);
    foreach (clear_values[index]) begin
      push_tracks(index + 1);
      expect_trigger(index == 0 ? 11 : index + 1, "before a clear");
      clear_trigger(ADDRESS_TRIGGER_COUNT | 12'(index), clear_values[index]);
      expect_trigger(0, $sformatf("after a clear with data %08h", clear_values[index]));
    end

    // A clear, then a read, swept across one increment
    trigger_sweep(1'b1, latency);
    trigger_sweep(1'b0, latency);

    // No count while BIST holds the primitives off, from entry until the
    // pipeline has drained after exit
    apb_write_register(ADDRESS_THRESHOLD, 32'h0000_0444);
    clear_trigger(ADDRESS_TRIGGER_COUNT, 32'h0);
    stream_tracks = 3;
    stream_noise  = 2;
    stream_on     = 1'b1;
    wait_slots(20);
    bist_edges(1, -1);
    while (bist_done_cycle < 0) begin
      @(posedge clk);
      if (cycle - bist_rise_cycle > BIST_TIMEOUT) begin
        fail("mbist_done did not rise");
      end
    end
    wait_cycles(20);
    bist_edges(-1, 1);
    while (output_state != OUTPUT_RUN) begin
      @(posedge clk);
    end
    bist_rise_cycle = -1;
    bist_fall_cycle = -1;
    wait_slots(20);
    check_trigger("after memory BIST in mid-traffic");

    // Each reset alone and both in mid-count, with an access in the first
    // cycle after the reset ends
    for (int kind = 0; kind < 3; kind++) begin
      stream_tracks = 3;
      stream_on     = 1'b1;
      wait_slots(30);
      count_before = trigger_expected();
      if (count_before == 0) begin
        fail("no trigger before the reset");
      end
      @(negedge pclk);
      #1;
      if (kind != 1) begin
        core_reset_start(CORE_RESET_CYCLES);
      end
      if (kind != 0) begin
        apb_reset_pulse();
      end
      after_reset(kind, ADDRESS_TRIGGER_COUNT);
      check_trigger(kind == 0 ? "after rst_n alone" : kind == 1 ? "after presetn alone" : "after both resets");
    end

    // Core reset in the cycle of a pulse: its event is never counted
    apb_write_register(ADDRESS_THRESHOLD, PROMPT_ONLY);
    align_depth(0);
    push_tracks(12);
    do begin
      @(posedge clk);
      #1;
    end while (prim_valid !== 1'b1 || prim_data[15] !== 1'b1);
    core_reset_start(CORE_RESET_CYCLES);
    pin_queue.delete();
    wait_core_release();
    wait_running();
    expect_trigger(0, "after a core reset in the cycle of a pulse");
    apb_write_register(ADDRESS_THRESHOLD, PROMPT_ONLY);
    push_tracks(1);
    expect_trigger(1, "after one track after the core reset");

    // Saturation at 0xFFFF, one track a slot in sustained traffic
    clear_trigger(ADDRESS_TRIGGER_COUNT, 32'h0);
    align_depth(0);
    push_tracks(COUNTER_MAX - 2);
    expect_trigger(COUNTER_MAX - 2, "two short of saturation");
    push_tracks(1);
    expect_trigger(COUNTER_MAX - 1, "one short of saturation");
    push_tracks(1);
    expect_trigger(COUNTER_MAX, "at saturation");
    push_tracks(1);
    expect_trigger(COUNTER_MAX, "one over saturation");
    push_tracks(30);
    expect_trigger(COUNTER_MAX, "in saturation");
    clear_trigger(ADDRESS_TRIGGER_COUNT, $urandom());
    expect_trigger(0, "after a clear in saturation");
    push_tracks(3);
    expect_trigger(3, "after a clear in saturation and three tracks");
    read_counters();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================
  initial begin
    tracker = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "workload": test_workload();
      "mbist":    test_mbist();
      "framing":  test_framing();
      "classes":  test_classes();
      "parity":   test_parity();
      "config":   test_config();
      "resets":   test_resets();
      "apb":      test_apb();
      "trigger":  test_trigger();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    wait_slots(20);
    pass();
  end

endmodule
