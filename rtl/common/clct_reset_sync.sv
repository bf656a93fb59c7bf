// ----------------------------------------------------------------------------
// clct_reset_sync.sv  Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module clct_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;

  // Asynchronous assert, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stages[1];

endmodule
