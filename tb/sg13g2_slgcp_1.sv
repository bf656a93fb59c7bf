// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.sv  Clock gate cell model for netlist runs
// ----------------------------------------------------------------------------

// Models from the kit's Liberty leave this cell out. As its Liberty states,
// the latch is open while CLK is low and holds GATE or SCE for the high phase.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
