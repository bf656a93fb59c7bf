// ----------------------------------------------------------------------------
// clct_slice_sorter.sv  Best two of the 32 keys of a slice
// ----------------------------------------------------------------------------

module clct_slice_sorter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Per-key best: [7:5] count, [4:2] template, [1:0] class
  input  logic [255:0] key_best,
  input  logic         sort_first,
  input  logic         sort_second,

  // Candidates: [13] found, [12:10] count, [9:7] template, [6:5] class, [4:0] key
  output logic         cand_valid,
  output logic [13:0]  cand_best,
  output logic [13:0]  cand_second
);

  // Entries are {count, template, class, key}. Every merge keeps the lower keys on its left, so a tie on
  // count, template and class goes to the left and the key never needs a comparator.
  function automatic logic [7:0] rank(input logic [7:0] score);
    return {score[7:5], ~score[4:2], ~score[1:0]};
  endfunction

  function automatic logic [25:0] merge(input logic [12:0] left_first,
                                        input logic [12:0] left_second,
                                        input logic [12:0] right_first,
                                        input logic [12:0] right_second);
    logic [12:0] first;
    logic [12:0] second;
    if (rank(right_first[12:5]) > rank(left_first[12:5])) begin
      first  = right_first;
      second = (rank(right_second[12:5]) > rank(left_first[12:5])) ? right_second : left_first;
    end else begin
      first  = left_first;
      second = (rank(right_first[12:5]) > rank(left_second[12:5])) ? right_first : left_second;
    end
    return {first, second};
  endfunction

  // Best two of four entries from all six comparisons, so the quad costs one comparator delay
  function automatic logic [25:0] best_of_four(input logic [12:0] entry0,
                                               input logic [12:0] entry1,
                                               input logic [12:0] entry2,
                                               input logic [12:0] entry3);
    logic [12:0] entry    [4];
    logic [3:0]  beaten   [4];
    logic [12:0] first;
    logic [12:0] second;
    entry[0] = entry0;
    entry[1] = entry1;
    entry[2] = entry2;
    entry[3] = entry3;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          beaten[i][j] = (rank(entry[j][12:5]) >= rank(entry[i][12:5]));
        end else if (j > i) begin
          beaten[i][j] = (rank(entry[j][12:5]) > rank(entry[i][12:5]));
        end else begin
          beaten[i][j] = 1'b0;
        end
      end
    end
    first  = 13'd0;
    second = 13'd0;
    for (int i = 0; i < 4; i++) begin
      if (beaten[i] == 4'd0) begin
        first = first | entry[i];
      end
      if ((beaten[i] != 4'd0) && ((beaten[i] & (beaten[i] - 4'd1)) == 4'd0)) begin
        second = second | entry[i];
      end
    end
    return {first, second};
  endfunction

  // --------------------------------------------------------------------------
  // Stage 1, best two of each group of eight keys
  // --------------------------------------------------------------------------

  // Both entries of group g carry g in key bits 4:3, so the registers hold the score and key bits 2:0 only
  logic [10:0] group_first  [4];
  logic [10:0] group_second [4];
  logic [12:0] entry_first  [4];
  logic [12:0] entry_second [4];
  logic        group_clock;

  // Stage 1 loads once a crossing
  clct_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (sort_first),
    .scan_en   (scan_en),
    .gated_clk (group_clock)
  );

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [12:0] entry [8];
    logic [25:0] quad  [2];
    logic [25:0] group;

    for (genvar i = 0; i < 8; i++) begin : g_entry
      assign entry[i] = {key_best[8*(8*g+i) +: 8], 5'(8*g+i)};
    end

    for (genvar q = 0; q < 2; q++) begin : g_quad
      assign quad[q] = best_of_four(entry[4*q], entry[4*q+1], entry[4*q+2], entry[4*q+3]);
    end

    assign group = merge(quad[0][25:13], quad[0][12:0], quad[1][25:13], quad[1][12:0]);

    always_ff @(posedge group_clock) begin
      group_first[g]  <= {group[25:18], group[15:13]};
      group_second[g] <= {group[12:5], group[2:0]};
    end

    assign entry_first[g]  = {group_first[g][10:3], 2'(g), group_first[g][2:0]};
    assign entry_second[g] = {group_second[g][10:3], 2'(g), group_second[g][2:0]};
  end

  // --------------------------------------------------------------------------
  // Stage 2, best two of the four groups
  // --------------------------------------------------------------------------

  logic [25:0] half_low;
  logic [25:0] half_high;
  logic [25:0] slice_best;
  logic        found_first;
  logic        found_second;

  assign half_low   = merge(entry_first[0], entry_second[0], entry_first[1], entry_second[1]);
  assign half_high  = merge(entry_first[2], entry_second[2], entry_first[3], entry_second[3]);
  assign slice_best = merge(half_low[25:13], half_low[12:0], half_high[25:13], half_high[12:0]);

  // A key with a zero count is no candidate
  assign found_first  = (slice_best[25:23] != 3'd0);
  assign found_second = (slice_best[12:10] != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_best   <= 14'd0;
      cand_second <= 14'd0;
    end else begin
      cand_valid <= sort_second;
      if (sort_second) begin
        cand_best   <= found_first ? {1'b1, slice_best[25:13]} : 14'd0;
        cand_second <= found_second ? {1'b1, slice_best[12:0]} : 14'd0;
      end
    end
  end

endmodule
