// ----------------------------------------------------------------------------
// clct_top_scan_tb.sv  Scan shift bench of the top netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clct_top_scan_tb;

  logic        shift_clock;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  clct_scan_driver #(
    .CHAINS (20)
  ) u_driver (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift mode: test_mode and scan_en high, both resets released, both
  // clocks from the shift clock, functional inputs quiet
  clct_top dut (
    .clk        (shift_clock),
    .rst_n      (1'b1),
    .hit_data   (256'd0),
    .hit_valid  (1'b0),
    .hit_frame  (1'b0),
    .prim_data  (),
    .prim_valid (),
    .pclk       (shift_clock),
    .presetn    (1'b1),
    .apb_addr   (12'd0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'd0),
    .apb_rdata  (),
    .apb_ready  (),
    .apb_slverr (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_en   (1'b0),
    .mbist_done (),
    .mbist_fail ()
  );

endmodule
