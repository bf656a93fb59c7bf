// ----------------------------------------------------------------------------
// clct_bank.sv  Ring bank around one single-port SRAM macro
// ----------------------------------------------------------------------------

module clct_bank (
  input  logic        clk,
  input  logic        rst_n,

  // The slice's reset port, read by the idle-rule assertion alone
  input  logic        port_rst_n,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  // Every write is a full word, so both bit masks are all ones
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Idle rule around a BIST enable change
  // The macro allows no access on either port in the last cycle before A_BIST_EN changes and in the first
  // cycle after it. The property is a plain boolean of sampled values because read_slang has no implication.
  // The slice's reset port holds it off too: a simulation that starts with that port already low sees no
  // falling edge, so the retimed reset register keeps its random start until the first clock edge.
  /* verilator lint_off SYNCASYNCNET */
  idle_around_bist_switch : assert property (
    @(posedge clk) disable iff (!rst_n || !port_rst_n)
    !((bist_en != $past(bist_en))
      && ((men && (wen || ren)) || (bist_men && (bist_wen || bist_ren))
          || $past((men && (wen || ren)) || (bist_men && (bist_wen || bist_ren)))))
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
