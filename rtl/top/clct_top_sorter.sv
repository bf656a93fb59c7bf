// ----------------------------------------------------------------------------
// clct_top_sorter.sv  Best two of eight candidates, primitive output
// ----------------------------------------------------------------------------

module clct_top_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Candidates, slice s at [14s+13:14s]
  input  logic [3:0]  cand_valid,
  input  logic [55:0] cand_best,
  input  logic [55:0] cand_second,

  input  logic        hold_off,

  // Primitive output pins
  output logic [31:0] prim_data,
  output logic        prim_valid
);

  // ==========================================================================
  // Ordering
  // ==========================================================================

  // Primitive: [15] valid, [14:12] count, [11:9] template, [8:7] class, [6:0] key
  function automatic logic [15:0] encode(input logic [13:0] candidate, input logic [1:0] slice);
    return {candidate[13:5], slice, candidate[4:0]};
  endfunction

  // Higher count first, then lower template, class and key half-strip
  function automatic logic better(input logic [15:0] a, input logic [15:0] b);
    return {a[15:12], ~a[11:0]} > {b[15:12], ~b[11:0]};
  endfunction

  // Best two of two ordered pairs
  function automatic logic [31:0] merge(input logic [31:0] a, input logic [31:0] b);
    logic [15:0] best;
    logic [15:0] second_best;
    if (better(a[15:0], b[15:0])) begin
      best        = a[15:0];
      second_best = better(a[31:16], b[15:0]) ? a[31:16] : b[15:0];
    end else begin
      best        = b[15:0];
      second_best = better(a[15:0], b[31:16]) ? a[15:0] : b[31:16];
    end
    return {second_best, best};
  endfunction

  // ==========================================================================
  // Candidate register
  // ==========================================================================

  logic [3:0][31:0] pair;
  logic             candidate_valid;
  logic             pair_loaded;
  logic             pair_clock;
  logic             sorted_clock;

  // The candidates change once a crossing, so the candidate register is
  // clocked only in the cycle after a slice presents new ones, and the
  // stage 1 result in the cycle after that. Both gates open during reset, so
  // that a simulation starting in reset applies the reset values.
  clct_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (!rst_n || cand_valid != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (pair_clock)
  );

  always_ff @(posedge pair_clock or negedge rst_n) begin
    if (!rst_n) begin
      pair <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        pair[s] <= {encode(cand_second[14 * s +: 14], 2'(s)), encode(cand_best[14 * s +: 14], 2'(s))};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      pair_loaded     <= 1'b0;
    end else begin
      candidate_valid <= &cand_valid;
      pair_loaded     <= cand_valid != 4'd0;
    end
  end

  // ==========================================================================
  // Sort stage 1, slices 0-1 and 2-3
  // ==========================================================================

  logic [31:0] west;
  logic [31:0] east;
  logic        sorted_valid;

  clct_clock_gate u_sorted_gate (
    .clk       (clk),
    .enable    (!rst_n || pair_loaded),
    .scan_en   (scan_en),
    .gated_clk (sorted_clock)
  );

  always_ff @(posedge sorted_clock or negedge rst_n) begin
    if (!rst_n) begin
      west <= 32'd0;
      east <= 32'd0;
    end else begin
      west <= merge(pair[0], pair[1]);
      east <= merge(pair[2], pair[3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_valid <= 1'b0;
    end else begin
      sorted_valid <= candidate_valid;
    end
  end

  // ==========================================================================
  // Sort stage 2, primitive output register
  // ==========================================================================

  logic output_valid;
  logic output_clock;

  assign output_valid = sorted_valid && !hold_off;

  // The primitive data changes in a valid cycle and returns to zero in the
  // cycle after it
  clct_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (!rst_n || output_valid || prim_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      prim_data <= 32'd0;
    end else begin
      prim_data <= output_valid ? merge(west, east) : 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_valid <= 1'b0;
    end else begin
      prim_valid <= output_valid;
    end
  end

endmodule
