// ----------------------------------------------------------------------------
// clct_top_window.sv  Window staging register of one slice
// ----------------------------------------------------------------------------

module clct_top_window #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Aligned, masked word, of which each slice reads only its own half-strips
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   phase,
  input  logic         cancel,

  // Window to the slice
  output logic [83:0]  win_data,
  output logic [1:0]   win_phase,
  output logic         win_cancel
);

  localparam int FIRST = 32 * SLICE - 5;

  // Half-strips 32s-5 to 32s+36 of both layers, zero off the chamber
  logic [83:0] window;

  for (genvar i = 0; i < 42; i++) begin : g_strip
    localparam int STRIP = FIRST + i;

    if (STRIP >= 0 && STRIP < 128) begin : g_inside
      assign window[i]      = word[STRIP];
      assign window[42 + i] = word[128 + STRIP];
    end else begin : g_outside
      assign window[i]      = 1'b0;
      assign window[42 + i] = 1'b0;
    end
  end

  // The staging phase resets to 2, so the first slot after reset starts at phase 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_data   <= '0;
      win_phase  <= 2'd2;
      win_cancel <= 1'b1;
    end else begin
      win_data   <= window;
      win_phase  <= phase;
      win_cancel <= cancel;
    end
  end

endmodule
