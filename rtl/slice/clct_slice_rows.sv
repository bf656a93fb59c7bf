// ----------------------------------------------------------------------------
// clct_slice_rows.sv  Row assembly, kept rows and class row selection
// ----------------------------------------------------------------------------

module clct_slice_rows (
  input  logic         clk,
  input  logic         rst_n,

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

  always_ff @(posedge clk) begin
    if (load_word0) begin
      word0 <= port_data;
    end
    if (load_word1) begin
      word1 <= port_data;
    end
  end

  // Row n is complete while word 2 is in the port register; a cancelled slot carries no hits
  assign write_row = port_cancel ? 252'd0 : {port_data, word1, word0};

  // --------------------------------------------------------------------------
  // Kept rows
  // --------------------------------------------------------------------------

  logic [251:0] live_row;
  logic [251:0] delayed1_previous;
  logic [251:0] delayed2_previous;

  // Live row n becomes row n-1 of the next crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_row <= 252'd0;
    end else if (row_done) begin
      live_row <= write_row;
    end
  end

  // Rows read for the previous crossing
  always_ff @(posedge clk) begin
    if (select_delayed1) begin
      delayed1_previous <= read_row;
    end
    if (select_delayed2) begin
      delayed2_previous <= read_row;
    end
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
