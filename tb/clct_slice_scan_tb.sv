// ----------------------------------------------------------------------------
// clct_slice_scan_tb.sv  Scan shift bench of the slice netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module clct_slice_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  clct_scan_driver #(
    .CHAINS (4)
  ) u_driver (
    .shift_clock (clk),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Shift mode: test_mode and scan_en high, reset released, functional
  // inputs quiet
  clct_slice dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .win_data          (84'd0),
    .win_phase         (2'd0),
    .win_cancel        (1'b0),
    .cfg_lateness1     (9'd1),
    .cfg_lateness2     (9'd2),
    .cfg_offset        (18'd0),
    .cfg_threshold     (9'd0),
    .cfg_parity_inject (1'b0),
    .cand_valid        (),
    .cand_best         (),
    .cand_second       (),
    .stat_parity       (),
    .bist_mode         (1'b0),
    .bist_select       (1'b0),
    .bist_men          (1'b0),
    .bist_wen          (1'b0),
    .bist_ren          (1'b0),
    .bist_addr         (9'd0),
    .bist_data         (1'b0),
    .bist_check        (1'b0),
    .bist_expect       (1'b0),
    .bist_inject       (1'b0),
    .bist_clear        (1'b0),
    .bist_fail         (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

endmodule
