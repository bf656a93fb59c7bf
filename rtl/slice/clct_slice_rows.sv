// ----------------------------------------------------------------------------
// clct_slice_rows.sv  Row assembly, kept rows and class row selection
// ----------------------------------------------------------------------------

module clct_slice_rows (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Window word in the port register
  input  logic [83:0]  port_data,
  input  logic         port_cancel,

  // Crossing schedule
  input  logic         load_word0,
  input  logic         load_word1,
  input  logic         row_done,
  input  logic         select_delayed1,
  input  logic         select_delayed2,

  // Layer offsets, 1 takes the older row
  input  logic [5:0]   offset_prompt,
  input  logic [5:0]   offset_delayed1,
  input  logic [5:0]   offset_delayed2,

  // Bank rows
  input  logic [251:0] read_row,
  output logic [251:0] write_row,

  // Row of the class entering the engine
  output logic [251:0] class_row
);

  localparam int LAYERS = 6;
  localparam int WIDTH  = 42;

  // --------------------------------------------------------------------------
  // Row assembly
  // --------------------------------------------------------------------------

  logic [83:0] word0;
  logic [83:0] word1;
  logic        word0_clock;
  logic        word1_clock;

  // Each word register is clocked only in its load cycle
  clct_clock_gate u_word0_gate (
    .clk       (clk),
    .enable    (load_word0),
    .scan_en   (scan_en),
    .gated_clk (word0_clock)
  );

  clct_clock_gate u_word1_gate (
    .clk       (clk),
    .enable    (load_word1),
    .scan_en   (scan_en),
    .gated_clk (word1_clock)
  );

  always_ff @(posedge word0_clock) begin
    word0 <= port_data;
  end

  always_ff @(posedge word1_clock) begin
    word1 <= port_data;
  end

  // Row n is complete while word 2 is in the port register; a cancelled slot carries no hits
  assign write_row = port_cancel ? 252'd0 : {port_data, word1, word0};

  // --------------------------------------------------------------------------
  // Kept rows
  // --------------------------------------------------------------------------

  logic [251:0] live_row;
  logic [251:0] delayed1_previous;
  logic [251:0] delayed2_previous;
  logic         live_clock;
  logic         delayed1_clock;
  logic         delayed2_clock;

  // The live row's gate also opens during reset, so that a simulation
  // starting in reset applies the reset value on the first edge.
  clct_clock_gate u_live_gate (
    .clk       (clk),
    .enable    (!rst_n || row_done),
    .scan_en   (scan_en),
    .gated_clk (live_clock)
  );

  clct_clock_gate u_delayed1_gate (
    .clk       (clk),
    .enable    (select_delayed1),
    .scan_en   (scan_en),
    .gated_clk (delayed1_clock)
  );

  clct_clock_gate u_delayed2_gate (
    .clk       (clk),
    .enable    (select_delayed2),
    .scan_en   (scan_en),
    .gated_clk (delayed2_clock)
  );

  // Live row n becomes row n-1 of the next crossing
  always_ff @(posedge live_clock or negedge rst_n) begin
    if (!rst_n) begin
      live_row <= 252'd0;
    end else begin
      live_row <= write_row;
    end
  end

  // Rows read for the previous crossing
  always_ff @(posedge delayed1_clock) begin
    delayed1_previous <= read_row;
  end

  always_ff @(posedge delayed2_clock) begin
    delayed2_previous <= read_row;
  end

  // --------------------------------------------------------------------------
  // Class row
  // --------------------------------------------------------------------------

  logic [251:0] prompt_row;
  logic [251:0] delayed1_row;
  logic [251:0] delayed2_row;

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    assign prompt_row[WIDTH*l +: WIDTH]   = offset_prompt[l] ? live_row[WIDTH*l +: WIDTH] : write_row[WIDTH*l +: WIDTH];
    assign delayed1_row[WIDTH*l +: WIDTH] = offset_delayed1[l] ? delayed1_previous[WIDTH*l +: WIDTH] : read_row[WIDTH*l +: WIDTH];
    assign delayed2_row[WIDTH*l +: WIDTH] = offset_delayed2[l] ? delayed2_previous[WIDTH*l +: WIDTH] : read_row[WIDTH*l +: WIDTH];
  end

  // Prompt in cycle 3, delayed 1 in cycle 4, delayed 2 in cycle 5
  always_comb begin
    if (row_done) begin
      class_row = prompt_row;
    end else if (select_delayed1) begin
      class_row = delayed1_row;
    end else begin
      class_row = delayed2_row;
    end
  end

endmodule
