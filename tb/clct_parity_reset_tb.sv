// ----------------------------------------------------------------------------
// clct_parity_reset_tb.sv  Core reset while parity errors are flagged
// ----------------------------------------------------------------------------

// The slice's bench names its harness here to watch every slice's ports
`ifndef CLCT_BENCH_DUT
`define CLCT_BENCH_DUT clct_top
`endif

module clct_parity_reset_tb;

  import clct_model_pkg::*;
  import clct_tb_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================
  localparam real       PCLK_PERIOD       = 20.0;
  localparam real       PCLK_START        = 3.1;
  localparam int        CORE_RESET_CYCLES = 8;
  localparam int        APB_RESET_CYCLES  = 4;
  localparam int        APB_TIMEOUT       = 200;
  localparam int        ALIVE_CYCLES      = 40;
  localparam int        WATCHDOG_CYCLES   = 20000;
  localparam bit [31:0] PROMPT_ONLY       = 32'h0000_0774;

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
  // Clocks, watchdog and result
  // ==========================================================================
  real   clk_period = 8.3166;
  int    cycle      = 0;
  bit    finished   = 1'b0;
  string test_name  = "parity_reset";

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

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Hit pins
  // ==========================================================================
  // Random crossings, three words each, driven on the falling edge
  word_t pin_queue [$];

  always @(negedge clk) begin
    word_t word;
    cycle = cycle + 1;
    if (pin_queue.size() == 0) begin
      row_t row = clct_traffic::random_row(3, 1);
      for (int index = 0; index < 3; index++) begin
        pin_queue.push_back(clct_traffic::word_of(row, index, 1'b1));
      end
    end
    word = pin_queue[0];
    pin_queue.delete(0);
    hit_data  = word.data;
    hit_valid = word.valid;
    hit_frame = word.frame;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the test did not finish");
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================
  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int waited = 0;
    @(negedge pclk);
    apb_addr   = address;
    apb_write  = write;
    apb_wdata  = write ? data : '0;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;

    @(negedge pclk);
    apb_enable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h did not complete", address));
      end
    end while (apb_ready !== 1'b1);
    read_data = apb_rdata;
    if (apb_slverr !== 1'b0) begin
      fail($sformatf("APB %s of %03h ended with apb_slverr", write ? "write" : "read", address));
    end
    @(posedge pclk);
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    apb_access(1'b1, address, data, read_data);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    apb_access(1'b0, address, '0, data);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // rst_n falls now and rises on a falling clock edge after its length
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (ALIVE_CYCLES) @(negedge clk);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  // Each parity event of a bank adds one to PARITY_COUNT, and a core reset
  // clears the count and CONTROL. Rows written before the reset are never
  // read by a valid class after it, so no event may follow the reset.
  initial begin
    bit [31:0] data;

    #0.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES + 1) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (ALIVE_CYCLES) @(negedge clk);

    for (int offset = 0; offset < 3; offset++) begin
      write_register(ADDRESS_THRESHOLD, PROMPT_ONLY);
      write_register(ADDRESS_LATENESS1, 8);
      write_register(ADDRESS_LATENESS2, 12);
      write_register(ADDRESS_CONTROL, 32'h0000_0001);
      repeat (60) @(posedge clk);
      read_register(ADDRESS_PARITY_COUNT, data);
      if (data == 32'd0) begin
        fail($sformatf("no parity event with injection before reset %0d", offset));
      end

      // Both delayed classes flag parity in two cycles of every slot, and a
      // prompt primitive marks the slot, so one of the three resets falls
      // in a cycle with the flags high
      do begin
        @(posedge clk);
        #1;
      end while (prim_valid !== 1'b1);
      repeat (offset) @(posedge clk);
      #1;
      core_reset();

      read_register(ADDRESS_PARITY_COUNT, data);
      if (data != 32'd0) begin
        fail($sformatf("PARITY_COUNT %0d after a core reset in slot cycle %0d, expected 0", data, offset));
      end
      read_register(ADDRESS_CONTROL, data);
      if (data != 32'd0) begin
        fail($sformatf("CONTROL %08h after a core reset, expected 0", data));
      end
      repeat (90) @(posedge clk);
      read_register(ADDRESS_PARITY_COUNT, data);
      if (data != 32'd0) begin
        fail($sformatf("PARITY_COUNT %0d 30 slots after a core reset in slot cycle %0d, expected 0", data, offset));
      end
    end

    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
