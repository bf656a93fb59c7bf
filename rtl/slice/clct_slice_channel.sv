// ----------------------------------------------------------------------------
// clct_slice_channel.sv  Pin registers, parity and BIST compare of one bank
// ----------------------------------------------------------------------------

module clct_slice_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Functional access, one cycle ahead of the pins
  input  logic [8:0]  access_addr,
  input  logic        access_read,
  input  logic        access_write,
  input  logic        write_load,
  input  logic [62:0] write_row,
  input  logic        parity_invert,

  // Read side
  input  logic        parity_check,
  output logic [62:0] read_row,
  output logic        stat_parity,

  // BIST command from the port registers
  input  logic        bist_mode,
  input  logic        bist_select,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_inject,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic        pin_men;
  logic        pin_wen;
  logic        pin_ren;
  logic [8:0]  pin_addr;
  logic [63:0] pin_din;
  logic        pin_bist_en;
  logic        pin_bist_men;
  logic        pin_bist_wen;
  logic        pin_bist_ren;
  logic [8:0]  pin_bist_addr;
  logic        pin_bist_data;
  logic        write_parity;

  // Enables; bist_mode holds the functional port off at the same depth as the BIST command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_men      <= 1'b0;
      pin_wen      <= 1'b0;
      pin_ren      <= 1'b0;
      pin_bist_en  <= 1'b0;
      pin_bist_men <= 1'b0;
      pin_bist_wen <= 1'b0;
      pin_bist_ren <= 1'b0;
    end else begin
      pin_men      <= (access_read | access_write) & ~bist_mode;
      pin_wen      <= access_write;
      pin_ren      <= access_read;
      pin_bist_en  <= bist_select;
      pin_bist_men <= bist_men;
      pin_bist_wen <= bist_wen;
      pin_bist_ren <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr <= access_addr;
  end

  // Write word with even parity in bit 63, clocked in the write cycle only
  logic write_clock;

  clct_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  assign write_parity = (^write_row) ^ parity_invert;

  always_ff @(posedge write_clock) begin
    pin_din <= {write_parity, write_row};
  end

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------

  logic [63:0] bank_dout;

  clct_bank u_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .port_rst_n(port_rst_n),
    .men       (pin_men),
    .wen       (pin_wen),
    .ren       (pin_ren),
    .addr      (pin_addr),
    .din       (pin_din),
    .dout      (bank_dout),
    .bist_en   (pin_bist_en),
    .bist_men  (pin_bist_men),
    .bist_wen  (pin_bist_wen),
    .bist_ren  (pin_bist_ren),
    .bist_addr (pin_bist_addr),
    .bist_din  ({64{pin_bist_data}})
  );

  // --------------------------------------------------------------------------
  // Read register and parity
  // --------------------------------------------------------------------------

  logic [63:0] read_data;
  logic        parity_error;

  // The macro output arrives late in the cycle, so it meets nothing but this register
  always_ff @(posedge clk) begin
    read_data <= bank_dout;
  end

  assign parity_error = ^read_data;
  assign read_row     = parity_error ? 63'd0 : read_data[62:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_parity <= 1'b0;
    end else begin
      stat_parity <= parity_error & parity_check;
    end
  end

  // --------------------------------------------------------------------------
  // BIST compare
  // --------------------------------------------------------------------------

  // Expected value follows the read through the pin register, the macro and the read register
  logic [2:0]  compare_check;
  logic [2:0]  compare_expect;
  logic [2:0]  compare_expect_bit0;
  logic [63:0] expected;
  logic        mismatch;
  logic        bist_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_check <= 3'b000;
    end else begin
      compare_check <= {compare_check[1:0], bist_check};
    end
  end

  // BIST address, background and expected value, clocked in BIST mode and
  // while a compare is in flight. They reset to the values that the idle
  // controller drives, and the gate opens during reset so that a simulation
  // starting in reset applies them on the first edge.
  clct_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (!rst_n || bist_mode || compare_check != 3'b000),
    .scan_en   (scan_en),
    .gated_clk (bist_clock)
  );

  always_ff @(posedge bist_clock or negedge rst_n) begin
    if (!rst_n) begin
      pin_bist_addr       <= 9'd0;
      pin_bist_data       <= 1'b0;
      compare_expect      <= 3'b000;
      compare_expect_bit0 <= 3'b000;
    end else begin
      pin_bist_addr       <= bist_addr;
      pin_bist_data       <= bist_data;
      compare_expect      <= {compare_expect[1:0], bist_expect};
      compare_expect_bit0 <= {compare_expect_bit0[1:0], bist_expect ^ bist_inject};
    end
  end

  assign expected = {{63{compare_expect[2]}}, compare_expect_bit0[2]};
  assign mismatch = compare_check[2] & (read_data != expected);

  // Sticky fail bit; a clear wins over a mismatch in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
