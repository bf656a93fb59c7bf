// ----------------------------------------------------------------------------
// clct_top_counter.sv  Saturating event counter with clear
// ----------------------------------------------------------------------------

module clct_top_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [15:0]           count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {{(17 - STEP_WIDTH){1'b0}}, step};

  // A clear keeps the events of its own cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= {{(16 - STEP_WIDTH){1'b0}}, step};
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
