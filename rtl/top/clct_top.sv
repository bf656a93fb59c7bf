// ----------------------------------------------------------------------------
// clct_top.sv  Cathode-strip trigger core, top level
// ----------------------------------------------------------------------------

module clct_top (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Hit input
  input  logic [255:0] hit_data,
  input  logic         hit_valid,
  input  logic         hit_frame,

  // Primitive output
  output logic [31:0]  prim_data,
  output logic         prim_valid,

  // APB3
  input  logic         pclk,
  input  logic         presetn,
  // Address bits 1 and 0 are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  // Scan chains 16 to 19 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  clct_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  clct_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // ==========================================================================
  // Framing, masking and windows
  // ==========================================================================

  logic [1:0]   phase;
  logic [255:0] word;
  logic         cancel;
  logic         slip_event;
  logic [767:0] mask;

  clct_top_framer u_framer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .hit_data   (hit_data),
    .hit_valid  (hit_valid),
    .hit_frame  (hit_frame),
    .mask       (mask),
    .phase      (phase),
    .word       (word),
    .cancel     (cancel),
    .slip_event (slip_event)
  );

  logic [3:0][83:0] win_data;
  logic [3:0][1:0]  win_phase;
  logic [3:0]       win_cancel;

  for (genvar s = 0; s < 4; s++) begin : g_window
    clct_top_window #(
      .SLICE (s)
    ) u_window (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .word       (word),
      .phase      (phase),
      .cancel     (cancel),
      .win_data   (win_data[s]),
      .win_phase  (win_phase[s]),
      .win_cancel (win_cancel[s])
    );
  end

  // ==========================================================================
  // APB slave and register file
  // ==========================================================================

  logic        request;
  logic [9:0]  address;
  logic [31:0] write_data;
  logic        write;
  logic        ack;
  logic [31:0] read_data;
  logic        read_error;
  logic        core_alive;

  clct_top_apb u_apb (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .apb_address (apb_addr[11:2]),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .request     (request),
    .address     (address),
    .write_data  (write_data),
    .write       (write),
    .ack         (ack),
    .read_data   (read_data),
    .read_error  (read_error),
    .core_alive  (core_alive)
  );

  logic [8:0]  cfg_lateness1;
  logic [8:0]  cfg_lateness2;
  logic [17:0] cfg_offset;
  logic [8:0]  cfg_threshold;
  logic        cfg_parity_inject;
  logic        bist_inject;
  logic [15:0] stat_parity;
  logic        bist_running;
  logic [15:0] bist_fail;
  logic [15:0] bist_fail_map;
  logic        prim_hold_off;
  logic        trigger_event;

  clct_top_regfile u_regfile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .phase             (phase),
    .request           (request),
    .address           (address),
    .write_data        (write_data),
    .write             (write),
    .ack               (ack),
    .read_data         (read_data),
    .read_error        (read_error),
    .core_alive        (core_alive),
    .cancel            (cancel),
    .slip_event        (slip_event),
    .trigger_event     (trigger_event),
    .stat_parity       (stat_parity),
    .bist_running      (bist_running),
    .bist_done         (mbist_done),
    .bist_fail         (mbist_fail),
    .prim_hold_off     (prim_hold_off),
    .bist_fail_map     (bist_fail_map),
    .mask              (mask),
    .cfg_lateness1     (cfg_lateness1),
    .cfg_lateness2     (cfg_lateness2),
    .cfg_offset        (cfg_offset),
    .cfg_threshold     (cfg_threshold),
    .cfg_parity_inject (cfg_parity_inject),
    .bist_inject       (bist_inject)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic       bist_mode;
  logic       bist_select;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic       bist_clear;

  clct_top_bist u_bist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .mbist_en      (mbist_en),
    .bist_mode     (bist_mode),
    .bist_select   (bist_select),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .fail_map      (bist_fail_map),
    .running       (bist_running),
    .prim_hold_off (prim_hold_off)
  );

  // ==========================================================================
  // Slices, west to east
  // ==========================================================================

  logic [3:0]  cand_valid;
  logic [55:0] cand_best;
  logic [55:0] cand_second;

  clct_slice u_slice0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .win_data          (win_data[0]),
    .win_phase         (win_phase[0]),
    .win_cancel        (win_cancel[0]),
    .cfg_lateness1     (cfg_lateness1),
    .cfg_lateness2     (cfg_lateness2),
    .cfg_offset        (cfg_offset),
    .cfg_threshold     (cfg_threshold),
    .cfg_parity_inject (cfg_parity_inject),
    .cand_valid        (cand_valid[0]),
    .cand_best         (cand_best[13:0]),
    .cand_second       (cand_second[13:0]),
    .stat_parity       (stat_parity[3:0]),
    .bist_mode         (bist_mode),
    .bist_select       (bist_select),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_inject       (bist_inject),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[3:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  clct_slice u_slice1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .win_data          (win_data[1]),
    .win_phase         (win_phase[1]),
    .win_cancel        (win_cancel[1]),
    .cfg_lateness1     (cfg_lateness1),
    .cfg_lateness2     (cfg_lateness2),
    .cfg_offset        (cfg_offset),
    .cfg_threshold     (cfg_threshold),
    .cfg_parity_inject (cfg_parity_inject),
    .cand_valid        (cand_valid[1]),
    .cand_best         (cand_best[27:14]),
    .cand_second       (cand_second[27:14]),
    .stat_parity       (stat_parity[7:4]),
    .bist_mode         (bist_mode),
    .bist_select       (bist_select),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_inject       (bist_inject),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[7:4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  clct_slice u_slice2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .win_data          (win_data[2]),
    .win_phase         (win_phase[2]),
    .win_cancel        (win_cancel[2]),
    .cfg_lateness1     (cfg_lateness1),
    .cfg_lateness2     (cfg_lateness2),
    .cfg_offset        (cfg_offset),
    .cfg_threshold     (cfg_threshold),
    .cfg_parity_inject (cfg_parity_inject),
    .cand_valid        (cand_valid[2]),
    .cand_best         (cand_best[41:28]),
    .cand_second       (cand_second[41:28]),
    .stat_parity       (stat_parity[11:8]),
    .bist_mode         (bist_mode),
    .bist_select       (bist_select),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_inject       (bist_inject),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[11:8]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  clct_slice u_slice3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .win_data          (win_data[3]),
    .win_phase         (win_phase[3]),
    .win_cancel        (win_cancel[3]),
    .cfg_lateness1     (cfg_lateness1),
    .cfg_lateness2     (cfg_lateness2),
    .cfg_offset        (cfg_offset),
    .cfg_threshold     (cfg_threshold),
    .cfg_parity_inject (cfg_parity_inject),
    .cand_valid        (cand_valid[3]),
    .cand_best         (cand_best[55:42]),
    .cand_second       (cand_second[55:42]),
    .stat_parity       (stat_parity[15:12]),
    .bist_mode         (bist_mode),
    .bist_select       (bist_select),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_inject       (bist_inject),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[15:12]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Candidate sort and primitive output
  // ==========================================================================

  clct_top_sorter u_sorter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cand_valid  (cand_valid),
    .cand_best   (cand_best),
    .cand_second (cand_second),
    .hold_off    (prim_hold_off),
    .prim_data   (prim_data),
    .prim_valid  (prim_valid)
  );

  // Valid best primitive, taken beside the output registers for TRIGGER_COUNT
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_event <= 1'b0;
    end else begin
      trigger_event <= prim_valid && prim_data[15];
    end
  end

endmodule
