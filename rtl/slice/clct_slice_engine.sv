// ----------------------------------------------------------------------------
// clct_slice_engine.sv  Pattern count and per-key merge
// ----------------------------------------------------------------------------

module clct_slice_engine #(
  parameter int NUM_TEMPLATES = 3
) (
  input  logic         clk,

  // Class row, one cycle ahead of the count stage; edge half-strips that no template reaches stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [251:0] class_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         load,

  // Class in the count stage
  input  logic [2:0]   threshold,
  input  logic         class_enable,

  // Class in the merge stage
  input  logic         merge_prompt,
  input  logic         merge_delayed1,
  input  logic         merge_delayed2,

  // Best of each key: [7:5] count, [4:2] template, [1:0] class
  output logic [255:0] key_best
);

  localparam int KEYS   = 32;
  localparam int LAYERS = 6;
  localparam int WIDTH  = 42;
  localparam int MARGIN = 5;

  // Template centres in half-strips from the key, one row per template, layers 0 to 5 from the left
  localparam logic [167:0] CENTRE = {
    { 4'sd0,  4'sd0, 4'sd0,  4'sd0,  4'sd0,  4'sd0},
    {-4'sd1, -4'sd1, 4'sd0,  4'sd0,  4'sd1,  4'sd1},
    { 4'sd1,  4'sd1, 4'sd0,  4'sd0, -4'sd1, -4'sd1},
    {-4'sd2, -4'sd1, 4'sd0,  4'sd1,  4'sd2,  4'sd3},
    { 4'sd2,  4'sd1, 4'sd0, -4'sd1, -4'sd2, -4'sd3},
    {-4'sd3, -4'sd1, 4'sd0,  4'sd1,  4'sd3,  4'sd4},
    { 4'sd3,  4'sd1, 4'sd0, -4'sd1, -4'sd3, -4'sd4}
  };

  function automatic int centre(input int template_index, input int layer);
    logic signed [3:0] code;
    code = CENTRE[24*(6 - template_index) + 4*(5 - layer) +: 4];
    return int'(code);
  endfunction

  // Centre range of a layer over the templates in use
  function automatic int centre_low(input int layer);
    int low;
    low = 0;
    for (int t = 0; t < NUM_TEMPLATES; t++) begin
      if (centre(t, layer) < low) begin
        low = centre(t, layer);
      end
    end
    return low;
  endfunction

  function automatic int centre_high(input int layer);
    int high;
    high = 0;
    for (int t = 0; t < NUM_TEMPLATES; t++) begin
      if (centre(t, layer) > high) begin
        high = centre(t, layer);
      end
    end
    return high;
  endfunction

  // Sum of six match bits as two three-bit sums
  function automatic logic [2:0] count_layers(input logic [5:0] match);
    logic [1:0] low;
    logic [1:0] high;
    low  = {1'b0, match[0]} + {1'b0, match[1]} + {1'b0, match[2]};
    high = {1'b0, match[3]} + {1'b0, match[4]} + {1'b0, match[5]};
    return {1'b0, low} + {1'b0, high};
  endfunction

  // --------------------------------------------------------------------------
  // Near-hit register
  // --------------------------------------------------------------------------

  // Position j is hit within one half-strip; only positions that some key and template reach are kept
  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    localparam int FIRST = MARGIN + centre_low(l);
    localparam int LAST  = MARGIN + KEYS - 1 + centre_high(l);

    logic [LAST:FIRST] near;
    logic [LAST:FIRST] near_hits;

    for (genvar j = FIRST; j <= LAST; j++) begin : g_position
      assign near[j] = |class_row[WIDTH*l + j - 1 +: 3];
    end

    always_ff @(posedge clk) begin
      if (load) begin
        near_hits <= near;
      end
    end
  end

  for (genvar k = 0; k < KEYS; k++) begin : g_key

    // ------------------------------------------------------------------------
    // Count stage
    // ------------------------------------------------------------------------

    // Layer counts of each template, and the levels each count reaches
    logic [2:0] count    [NUM_TEMPLATES];
    logic [6:1] at_least [NUM_TEMPLATES];

    for (genvar t = 0; t < NUM_TEMPLATES; t++) begin : g_template
      logic [5:0] match;

      for (genvar l = 0; l < LAYERS; l++) begin : g_match
        assign match[l] = g_layer[l].near_hits[k + MARGIN + centre(t, l)];
      end

      assign count[t] = count_layers(match);

      for (genvar v = 1; v <= 6; v++) begin : g_level
        assign at_least[t][v] = (count[t] >= 3'(v));
      end
    end

    // Highest count as a level code, then the lowest template that reaches it
    logic [6:1]               best_level;
    logic [NUM_TEMPLATES-1:0] at_best;
    logic [7:0]               reached;
    logic [2:0]               best_count;
    logic [2:0]               best_template;
    logic                     pass;

    always_comb begin
      best_level = 6'd0;
      for (int t = 0; t < NUM_TEMPLATES; t++) begin
        best_level = best_level | at_least[t];
      end
    end

    for (genvar t = 0; t < NUM_TEMPLATES; t++) begin : g_best
      assign at_best[t] = &(at_least[t] | ~best_level);
    end

    always_comb begin
      best_count = 3'd0;
      for (int v = 1; v <= 6; v++) begin
        if (best_level[v]) begin
          best_count = 3'(v);
        end
      end
    end

    always_comb begin
      best_template = 3'd0;
      for (int t = NUM_TEMPLATES - 1; t >= 0; t--) begin
        if (at_best[t]) begin
          best_template = 3'(t);
        end
      end
    end

    // Class threshold; a count below it is registered as zero
    assign reached = {1'b0, best_level, 1'b1};
    assign pass    = class_enable & reached[threshold];

    logic [2:0] class_count;
    logic [2:0] class_template;

    always_ff @(posedge clk) begin
      class_count    <= pass ? best_count : 3'd0;
      class_template <= pass ? best_template : 3'd0;
    end

    // ------------------------------------------------------------------------
    // Merge stage
    // ------------------------------------------------------------------------

    // Per-key best, restarted by the prompt class; on equal count and template the earlier class stays
    logic [2:0] merged_count;
    logic [2:0] merged_template;
    logic [1:0] merged_class;
    logic       better;

    assign better = {class_count, ~class_template} > {merged_count, ~merged_template};

    always_ff @(posedge clk) begin
      if (merge_prompt) begin
        merged_count    <= class_count;
        merged_template <= class_template;
        merged_class    <= 2'd0;
      end else if ((merge_delayed1 | merge_delayed2) & better) begin
        merged_count    <= class_count;
        merged_template <= class_template;
        merged_class    <= merge_delayed1 ? 2'd1 : 2'd2;
      end
    end

    assign key_best[8*k +: 8] = {merged_count, merged_template, merged_class};
  end

endmodule
