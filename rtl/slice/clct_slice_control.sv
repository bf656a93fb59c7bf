// ----------------------------------------------------------------------------
// clct_slice_control.sv  Slot schedule, ring addresses and class validity
// ----------------------------------------------------------------------------

module clct_slice_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Port registers
  input  logic [1:0]  port_phase,
  input  logic        port_bist_mode,
  input  logic [8:0]  port_lateness1,
  input  logic [8:0]  port_lateness2,
  input  logic [17:0] port_offset,
  input  logic [8:0]  port_threshold,
  input  logic        port_parity_inject,

  // Crossing schedule
  output logic        load_word0,
  output logic        load_word1,
  output logic [9:3]  stage,

  // Bank access for the pin registers
  output logic [8:0]  access_addr,
  output logic        access_read,
  output logic        access_write,
  output logic        parity_invert,
  output logic        parity_check,

  // Class settings of the crossing
  output logic [5:0]  offset_prompt,
  output logic [5:0]  offset_delayed1,
  output logic [5:0]  offset_delayed2,
  output logic [2:0]  count_threshold,
  output logic        count_enable
);

  // --------------------------------------------------------------------------
  // Crossing schedule
  // --------------------------------------------------------------------------

  // stage[k] is high in cycle k of a crossing, whose word 2 is in the port register in cycle 3
  logic started;
  logic word0_clock;
  logic row_clock;
  logic fill_clock;

  // A slot after reset begins with word 0
  logic       row_done;
  logic [9:4] stage_delay;

  assign load_word0 = (port_phase == 2'd0);
  assign load_word1 = started & (port_phase == 2'd1);
  assign row_done   = started & (port_phase == 2'd2);

  // Gated clocks of the crossing's loads. Gates of registers with a reset
  // also open during reset, so that a simulation starting in reset applies
  // the reset values on the first edge.
  clct_clock_gate u_word0_gate (
    .clk       (clk),
    .enable    (!rst_n || load_word0),
    .scan_en   (scan_en),
    .gated_clk (word0_clock)
  );

  clct_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (!rst_n || row_done),
    .scan_en   (scan_en),
    .gated_clk (row_clock)
  );

  clct_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (!rst_n || row_done || port_bist_mode),
    .scan_en   (scan_en),
    .gated_clk (fill_clock)
  );

  always_ff @(posedge word0_clock or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_delay <= 6'd0;
    end else begin
      stage_delay <= stage[8:3];
    end
  end

  assign stage = {stage_delay, row_done};

  // Slot counter
  logic [8:0] slot;

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 9'd0;
    end else begin
      slot <= slot + 9'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration of the crossing
  // --------------------------------------------------------------------------

  // Sampled from the port registers while word 0 is there
  logic [8:0]  lateness1;
  logic [8:0]  lateness2;
  logic [17:0] offset;
  logic [8:0]  threshold;
  logic        lateness1_changed;
  logic        lateness2_changed;

  always_ff @(posedge word0_clock or negedge rst_n) begin
    if (!rst_n) begin
      lateness1         <= 9'd0;
      lateness2         <= 9'd0;
      lateness1_changed <= 1'b0;
      lateness2_changed <= 1'b0;
      parity_invert     <= 1'b0;
    end else begin
      lateness1         <= port_lateness1;
      lateness2         <= port_lateness2;
      lateness1_changed <= (port_lateness1 != lateness1);
      lateness2_changed <= (port_lateness2 != lateness2);
      parity_invert     <= port_parity_inject;
    end
  end

  always_ff @(posedge word0_clock) begin
    offset    <= port_offset;
    threshold <= port_threshold;
  end

  assign offset_prompt = offset[5:0];

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------

  // Read at lateness 1, read at lateness 2, then write of the row, one per cycle
  assign access_read  = load_word0 | load_word1;
  assign access_write = stage[3];

  always_comb begin
    if (load_word0) begin
      access_addr = slot - port_lateness1;
    end else if (load_word1) begin
      access_addr = slot - lateness2;
    end else begin
      access_addr = slot;
    end
  end

  // --------------------------------------------------------------------------
  // Fill counts and class validity
  // --------------------------------------------------------------------------

  // Rows written since reset, the start of BIST, or the first crossing at a new lateness
  localparam logic [9:0] FILL_FULL = 10'd512;

  logic [9:0] fill1;
  logic [9:0] fill2;
  logic [9:0] fill1_next;
  logic [9:0] fill2_next;
  logic       valid1_next;
  logic       valid2_next;

  assign fill1_next = lateness1_changed ? 10'd1 : (fill1 == FILL_FULL) ? FILL_FULL : fill1 + 10'd1;
  assign fill2_next = lateness2_changed ? 10'd1 : (fill2 == FILL_FULL) ? FILL_FULL : fill2 + 10'd1;

  assign valid1_next = ~port_bist_mode & (fill1_next >= {1'b0, lateness1} + 10'd2);
  assign valid2_next = ~port_bist_mode & (fill2_next >= {1'b0, lateness2} + 10'd2);

  // No row is written while bist_mode is high
  always_ff @(posedge fill_clock or negedge rst_n) begin
    if (!rst_n) begin
      fill1 <= 10'd0;
      fill2 <= 10'd0;
    end else if (port_bist_mode) begin
      fill1 <= 10'd0;
      fill2 <= 10'd0;
    end else if (stage[3]) begin
      fill1 <= fill1_next;
      fill2 <= fill2_next;
    end
  end

  // --------------------------------------------------------------------------
  // Engine settings of the crossing
  // --------------------------------------------------------------------------

  // Validity of the delayed classes, held from cycle 4 to 6
  logic       valid_delayed1;
  logic       valid_delayed2;
  logic [8:3] engine_threshold;

  always_ff @(posedge row_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_delayed1 <= 1'b0;
      valid_delayed2 <= 1'b0;
    end else begin
      valid_delayed1 <= valid1_next;
      valid_delayed2 <= valid2_next;
    end
  end

  always_ff @(posedge row_clock) begin
    offset_delayed1  <= offset[11:6];
    offset_delayed2  <= offset[17:12];
    engine_threshold <= threshold[8:3];
  end

  // Parity is reported for the reads of a valid class only
  assign parity_check = (stage[4] & valid_delayed1) | (stage[5] & valid_delayed2);

  // Class of the count stage: prompt in cycle 4, delayed 1 in 5, delayed 2 in 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_enable <= 1'b0;
    end else if (stage[3]) begin
      count_enable <= ~port_bist_mode;
    end else if (stage[4]) begin
      count_enable <= valid_delayed1;
    end else if (stage[5]) begin
      count_enable <= valid_delayed2;
    end else begin
      count_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      count_threshold <= threshold[2:0];
    end else if (stage[4]) begin
      count_threshold <= engine_threshold[5:3];
    end else if (stage[5]) begin
      count_threshold <= engine_threshold[8:6];
    end
  end

endmodule
