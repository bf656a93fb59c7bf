// ----------------------------------------------------------------------------
// clct_slice.sv  Slice partition of 32 key half-strips
// ----------------------------------------------------------------------------

module clct_slice #(
  parameter int NUM_TEMPLATES = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  // Window from the top
  input  logic [83:0] win_data,
  input  logic [1:0]  win_phase,
  input  logic        win_cancel,

  // Configuration
  input  logic [8:0]  cfg_lateness1,
  input  logic [8:0]  cfg_lateness2,
  input  logic [17:0] cfg_offset,
  input  logic [8:0]  cfg_threshold,
  input  logic        cfg_parity_inject,

  // Candidates
  output logic        cand_valid,
  output logic [13:0] cand_best,
  output logic [13:0] cand_second,

  // Error events
  output logic [3:0]  stat_parity,

  // Memory BIST
  input  logic        bist_mode,
  input  logic        bist_select,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_inject,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

  // Scan test; the chains are stitched by the flow
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // Retimed by one flop, equal in every slice, so all slices leave reset in the same cycle
  logic reset_retimed_n;
  logic core_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_retimed_n <= 1'b0;
    end else begin
      reset_retimed_n <= 1'b1;
    end
  end

  // Scan test drives the slice reset straight from its pin
  assign core_rst_n = test_mode ? rst_n : reset_retimed_n;

  // --------------------------------------------------------------------------
  // Input port registers
  // --------------------------------------------------------------------------

  logic [83:0] port_win_data;
  logic [1:0]  port_win_phase;
  logic        port_win_cancel;
  logic [8:0]  port_lateness1;
  logic [8:0]  port_lateness2;
  logic [17:0] port_offset;
  logic [8:0]  port_threshold;
  logic        port_parity_inject;
  logic        port_bist_mode;
  logic        port_bist_select;
  logic        port_bist_men;
  logic        port_bist_wen;
  logic        port_bist_ren;
  logic [8:0]  port_bist_addr;
  logic        port_bist_data;
  logic        port_bist_check;
  logic        port_bist_expect;
  logic        port_bist_inject;
  logic        port_bist_clear;

  // Phase 3 marks an empty port register until the first window word arrives
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_win_phase   <= 2'd3;
      port_win_cancel  <= 1'b1;
      port_bist_mode   <= 1'b0;
      port_bist_select <= 1'b0;
      port_bist_men    <= 1'b0;
      port_bist_wen    <= 1'b0;
      port_bist_ren    <= 1'b0;
      port_bist_check  <= 1'b0;
      port_bist_clear  <= 1'b0;
    end else begin
      port_win_phase   <= win_phase;
      port_win_cancel  <= win_cancel;
      port_bist_mode   <= bist_mode;
      port_bist_select <= bist_select;
      port_bist_men    <= bist_men;
      port_bist_wen    <= bist_wen;
      port_bist_ren    <= bist_ren;
      port_bist_check  <= bist_check;
      port_bist_clear  <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    port_win_data      <= win_data;
    port_lateness1     <= cfg_lateness1;
    port_lateness2     <= cfg_lateness2;
    port_offset        <= cfg_offset;
    port_threshold     <= cfg_threshold;
    port_parity_inject <= cfg_parity_inject;
    port_bist_inject   <= bist_inject;
  end

  // The BIST address, background and expected value change only while
  // bist_mode is high, so their port registers are clocked in BIST mode
  // only. They reset to the idle controller's values, and the gate opens
  // during reset so that a simulation starting in reset applies them.
  logic bist_clock;

  clct_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (!core_rst_n || port_bist_mode),
    .scan_en   (scan_en),
    .gated_clk (bist_clock)
  );

  always_ff @(posedge bist_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_bist_addr   <= 9'd0;
      port_bist_data   <= 1'b0;
      port_bist_expect <= 1'b0;
    end else begin
      port_bist_addr   <= bist_addr;
      port_bist_data   <= bist_data;
      port_bist_expect <= bist_expect;
    end
  end

  // --------------------------------------------------------------------------
  // Schedule and configuration
  // --------------------------------------------------------------------------

  logic       load_word0;
  logic       load_word1;
  logic [9:3] stage;
  logic [8:0] access_addr;
  logic       access_read;
  logic       access_write;
  logic       parity_invert;
  logic       parity_check;
  logic [5:0] offset_prompt;
  logic [5:0] offset_delayed1;
  logic [5:0] offset_delayed2;
  logic [2:0] count_threshold;
  logic       count_enable;

  clct_slice_control u_control (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .port_phase         (port_win_phase),
    .port_bist_mode     (port_bist_mode),
    .port_lateness1     (port_lateness1),
    .port_lateness2     (port_lateness2),
    .port_offset        (port_offset),
    .port_threshold     (port_threshold),
    .port_parity_inject (port_parity_inject),
    .load_word0         (load_word0),
    .load_word1         (load_word1),
    .stage              (stage),
    .access_addr        (access_addr),
    .access_read        (access_read),
    .access_write       (access_write),
    .parity_invert      (parity_invert),
    .parity_check       (parity_check),
    .offset_prompt      (offset_prompt),
    .offset_delayed1    (offset_delayed1),
    .offset_delayed2    (offset_delayed2),
    .count_threshold    (count_threshold),
    .count_enable       (count_enable)
  );

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------

  logic [251:0] write_row;
  logic [251:0] read_row;
  logic [251:0] class_row;

  clct_slice_rows u_rows (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .port_data       (port_win_data),
    .port_cancel     (port_win_cancel),
    .load_word0      (load_word0),
    .load_word1      (load_word1),
    .row_done        (stage[3]),
    .select_delayed1 (stage[4]),
    .select_delayed2 (stage[5]),
    .offset_prompt   (offset_prompt),
    .offset_delayed1 (offset_delayed1),
    .offset_delayed2 (offset_delayed2),
    .read_row        (read_row),
    .write_row       (write_row),
    .class_row       (class_row)
  );

  // --------------------------------------------------------------------------
  // Bank channels
  // --------------------------------------------------------------------------

  // Bank b holds row bits 63b to 63b+62
  for (genvar b = 0; b < 4; b++) begin : g_bank
    clct_slice_channel u_channel (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .port_rst_n    (rst_n),
      .scan_en       (scan_en),
      .access_addr   (access_addr),
      .access_read   (access_read),
      .access_write  (access_write),
      .write_load    (stage[3]),
      .write_row     (write_row[63*b +: 63]),
      .parity_invert (parity_invert),
      .parity_check  (parity_check),
      .read_row      (read_row[63*b +: 63]),
      .stat_parity   (stat_parity[b]),
      .bist_mode     (port_bist_mode),
      .bist_select   (port_bist_select),
      .bist_men      (port_bist_men),
      .bist_wen      (port_bist_wen),
      .bist_ren      (port_bist_ren),
      .bist_addr     (port_bist_addr),
      .bist_data     (port_bist_data),
      .bist_check    (port_bist_check),
      .bist_expect   (port_bist_expect),
      .bist_inject   (port_bist_inject),
      .bist_clear    (port_bist_clear),
      .bist_fail     (bist_fail[b])
    );
  end

  // --------------------------------------------------------------------------
  // Pattern engine and sorter
  // --------------------------------------------------------------------------

  logic [255:0] key_best;

  clct_slice_engine #(
    .NUM_TEMPLATES (NUM_TEMPLATES)
  ) u_engine (
    .clk            (clk),
    .class_row      (class_row),
    .load           (stage[3] | stage[4] | stage[5]),
    .threshold      (count_threshold),
    .class_enable   (count_enable),
    .merge_prompt   (stage[5]),
    .merge_delayed1 (stage[6]),
    .merge_delayed2 (stage[7]),
    .key_best       (key_best)
  );

  clct_slice_sorter u_sorter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .key_best    (key_best),
    .sort_first  (stage[8]),
    .sort_second (stage[9]),
    .cand_valid  (cand_valid),
    .cand_best   (cand_best),
    .cand_second (cand_second)
  );

endmodule
