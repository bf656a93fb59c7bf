// ----------------------------------------------------------------------------
// clct_bist_tb.sv  Memory BIST on the top netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clct_bist_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD_NS     = 8.3166;
  localparam real PCLK_PERIOD_NS    = 20.0;
  localparam real PCLK_START_NS     = 3.1;
  localparam int  CORE_RESET_CYCLES = 10;
  localparam int  APB_RESET_CYCLES  = 5;
  localparam int  SETTLE_CYCLES     = 20;
  localparam int  LIMIT_DEFAULT     = 6000;
  localparam int  WATCHDOG_CYCLES   = 8000;
  localparam int  APB_TIMEOUT       = 100;

  localparam logic [11:0] ADDRESS_ID        = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL   = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS    = 12'h020;
  localparam logic [11:0] ADDRESS_FAIL_MAP  = 12'h024;
  localparam logic [31:0] ID_VALUE          = 32'h434C_4354;
  localparam logic [31:0] CONTROL_INJECTION = 32'h0000_0002;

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

  logic        rst_n;
  logic        presetn;
  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  clct_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_data   (256'd0),
    .hit_valid  (1'b0),
    .hit_frame  (1'b0),
    .prim_data  (),
    .prim_valid (),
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
    .scan_out   (),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // ==========================================================================
  // APB master
  // ==========================================================================

  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    $display("%t %s", $realtime, reason);
  endfunction

  // Inputs change on falling edges only, so that none moves while the clock
  // tree of the netlist carries an edge.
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
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int          limit;
  int          cycles;
  logic [31:0] read_data;
  logic        error;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = LIMIT_DEFAULT;
    end
    apb_addr   = '0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_wdata  = '0;
    mbist_en   = 1'b0;
    rst_n      = 1'b1;
    presetn    = 1'b1;

    // Resets from an unknown start
    repeat (2) @(negedge clk);
    fork
      begin
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (SETTLE_CYCLES) @(negedge clk);

    // The register file answers, and compare injection when asked for
    apb_access(1'b0, ADDRESS_ID, 32'd0, read_data, error);
    if (read_data !== ID_VALUE || error !== 1'b0) begin
      fail($sformatf("ID reads %h with error %b", read_data, error));
    end
    if ($test$plusargs("inject")) begin
      $display("compare injection on (CONTROL bit 1)");
      apb_access(1'b1, ADDRESS_CONTROL, CONTROL_INJECTION, read_data, error);
      if (error !== 1'b0) begin
        fail("write of CONTROL failed");
      end
    end

    // Cycles from mbist_en at the pin to mbist_done
    @(negedge clk);
    mbist_en = 1'b1;
    cycles   = 0;
    while (mbist_done !== 1'b1 && cycles < WATCHDOG_CYCLES) begin
      @(negedge clk);
      cycles++;
      if ($isunknown(mbist_done) || $isunknown(mbist_fail)) begin
        fail($sformatf("mbist_done %b mbist_fail %b after %0d cycles", mbist_done, mbist_fail, cycles));
        break;
      end
    end

    // Result at the pins and in the status registers
    apb_access(1'b0, ADDRESS_STATUS, 32'd0, read_data, error);
    $display("STATUS %h", read_data);
    apb_access(1'b0, ADDRESS_FAIL_MAP, 32'd0, read_data, error);
    $display("BIST_FAIL_MAP %h", read_data);
    $display("mbist_done %b mbist_fail %b after %0d cycles, limit %0d", mbist_done, mbist_fail, cycles, limit);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done did not rise within %0d cycles", WATCHDOG_CYCLES));
    end
    if (mbist_fail !== 1'b0) begin
      fail($sformatf("mbist_fail is %b, fail map %h", mbist_fail, read_data));
    end
    if (cycles > limit) begin
      fail($sformatf("BIST took %0d cycles, over the limit of %0d", cycles, limit));
    end
    if (failures == 0) begin
      $display("BIST PASS");
      $finish;
    end
    $display("BIST FAIL");
    $fatal(1, "%0d failures", failures);
  end

endmodule
