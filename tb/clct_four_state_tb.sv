// ----------------------------------------------------------------------------
// clct_four_state_tb.sv  Unknown outputs after reset, four-state RTL run
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clct_four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS     = 8.3166;
  localparam real PCLK_PERIOD_NS    = 20.0;
  localparam real PCLK_START_NS     = 3.1;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam int  IDLE_CYCLES       = 60;
  localparam int  CROSSINGS         = 16;
  localparam int  DRAIN_CYCLES      = 60;
  localparam int  APB_TIMEOUT       = 100;
  localparam int  TRACK_HALF_STRIP  = 37;
  localparam int  REPORT_LIMIT      = 10;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  logic         rst_n;
  logic         presetn;
  logic [255:0] hit_data;
  logic         hit_valid;
  logic         hit_frame;
  logic [31:0]  prim_data;
  logic         prim_valid;
  logic [11:0]  apb_addr;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic [19:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  clct_top dut (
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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .mbist_en   (1'b0),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Every output is checked, data included, because the interface holds
  // prim_data at zero while prim_valid is low and apb_rdata at zero outside
  // apb_ready. scan_out is tied low in the RTL.
  bit checking = 1'b0;
  int unknowns = 0;
  int failures = 0;
  int pulses   = 0;
  int found    = 0;

  function automatic void report(string edge_name, string what);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("%t %s edge: %s", $realtime, edge_name, what);
    end
  endfunction

  function automatic void check_outputs(string edge_name);
    if ($isunknown(prim_valid)) begin
      report(edge_name, $sformatf("prim_valid %b", prim_valid));
    end
    if ($isunknown(apb_ready)) begin
      report(edge_name, $sformatf("apb_ready %b", apb_ready));
    end
    if ($isunknown(apb_slverr)) begin
      report(edge_name, $sformatf("apb_slverr %b", apb_slverr));
    end
    if ($isunknown(mbist_done)) begin
      report(edge_name, $sformatf("mbist_done %b", mbist_done));
    end
    if ($isunknown(mbist_fail)) begin
      report(edge_name, $sformatf("mbist_fail %b", mbist_fail));
    end
    if ($isunknown(scan_out)) begin
      report(edge_name, $sformatf("scan_out %h", scan_out));
    end
    if ($isunknown(prim_data) || (prim_valid === 1'b0 && prim_data !== 32'd0)) begin
      report(edge_name, $sformatf("prim_data %h", prim_data));
    end
    if ($isunknown(apb_rdata) || (apb_ready === 1'b0 && apb_rdata !== 32'd0)) begin
      report(edge_name, $sformatf("apb_rdata %h", apb_rdata));
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check_outputs("clk");
      if (prim_valid === 1'b1) begin
        pulses++;
        if (prim_data[15] === 1'b1) begin
          found++;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      check_outputs("pclk");
    end
  end

  function automatic void fail(string reason);
    failures++;
    $display("%t %s", $realtime, reason);
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited;

    @(negedge pclk);
    apb_addr   = address;
    apb_write  = write;
    apb_wdata  = data;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    @(negedge pclk);
    apb_enable = 1'b1;
    waited     = 0;
    read_data  = 'x;
    error      = 1'bx;
    forever begin
      @(negedge pclk);
      if (apb_ready === 1'b1) begin
        read_data = apb_rdata;
        error     = apb_slverr;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    @(posedge pclk);
    apb_sel    <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic apb_expect(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expected, input logic expected_error);
    logic [31:0] read_data;
    logic        error;

    apb_access(write, address, data, read_data, error);
    if (read_data !== expected || error !== expected_error) begin
      fail($sformatf("APB %s %03h: read %h error %b, expected %h error %b", write ? "write" : "read", address,
                     read_data, error, expected, expected_error));
    end
  endtask

  // Straight track through all six layers at one half-strip, one crossing
  // after another
  task automatic send_crossings();
    logic [255:0] word;

    word = '0;
    word[TRACK_HALF_STRIP]       = 1'b1;
    word[128 + TRACK_HALF_STRIP] = 1'b1;
    for (int crossing = 0; crossing < CROSSINGS; crossing++) begin
      for (int index = 0; index < 3; index++) begin
        @(negedge clk);
        hit_data  = word;
        hit_valid = 1'b1;
        hit_frame = index == 0;
      end
    end
    @(negedge clk);
    hit_data  = '0;
    hit_valid = 1'b0;
    hit_frame = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    hit_data   = '0;
    hit_valid  = 1'b0;
    hit_frame  = 1'b0;
    apb_addr   = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = '0;
    rst_n      = 1'b1;
    presetn    = 1'b1;

    // Both resets together, each for its minimum length, from a start in
    // which every register is unknown
    repeat (2) @(negedge clk);
    if ($test$plusargs("no_reset")) begin
      $display("reset left out (+no_reset)");
    end else begin
      fork
        begin
          rst_n = 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          @(negedge pclk);
          presetn = 1'b0;
          repeat (APB_RESET_CYCLES) @(posedge pclk);
          @(negedge pclk);
          presetn = 1'b1;
        end
      join
    end
    checking = 1'b1;

    // Idle, then hits and register accesses side by side
    repeat (IDLE_CYCLES) @(negedge clk);
    fork
      send_crossings();
      begin
        apb_expect(1'b0, 12'h000, 32'd0, 32'h434C_4354, 1'b0);
        apb_expect(1'b1, 12'h014, 32'h0000_0333, 32'd0, 1'b0);
        apb_expect(1'b0, 12'h014, 32'd0, 32'h0000_0333, 1'b0);
        apb_expect(1'b0, 12'h0FC, 32'd0, 32'd0, 1'b1);
      end
    join
    repeat (DRAIN_CYCLES) @(negedge clk);

    // Verdict
    if (unknowns > 0) begin
      fail($sformatf("%0d output samples unknown or nonzero while unqualified", unknowns));
    end
    if (pulses == 0) begin
      fail("prim_valid never rose");
    end
    if (found == 0) begin
      fail("no primitive came from the track");
    end
    $display("prim_valid pulses %0d, with a primitive %0d", pulses, found);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL");
    $fatal(1, "%0d failures", failures);
  end

endmodule
