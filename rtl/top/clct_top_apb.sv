// ----------------------------------------------------------------------------
// clct_top_apb.sv  APB3 slave in the pclk domain
// ----------------------------------------------------------------------------

module clct_top_apb (
  input  logic        pclk,
  input  logic        rst_n,

  // APB3
  input  logic [9:0]  apb_address,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // Request to the core domain
  output logic        request,
  output logic [9:0]  address,
  output logic [31:0] write_data,
  output logic        write,

  // Response from the core domain, stable while ack is high
  input  logic        ack,
  input  logic [31:0] read_data,
  input  logic        read_error,
  input  logic        core_alive
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic ack_sync;
  logic alive_sync;

  // Resets high, so the first request after an APB reset waits for ack low
  clct_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  clct_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_alive_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_alive),
    .q     (alive_sync)
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    WAIT  = 2'd1,
    DRAIN = 2'd2
  } state_t;

  state_t state;
  logic   access;
  logic   start;

  assign access = apb_sel && apb_enable && !apb_ready;
  assign start  = state == IDLE && access && alive_sync;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= DRAIN;
      request    <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= 32'd0;
    end else begin
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata  <= 32'd0;
      case (state)
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            state   <= WAIT;
          end else if (access) begin
            apb_ready  <= 1'b1;
            apb_slverr <= 1'b1;
          end
        end

        WAIT: begin
          if (!alive_sync) begin
            request    <= 1'b0;
            apb_ready  <= 1'b1;
            apb_slverr <= 1'b1;
            state      <= DRAIN;
          end else if (ack_sync) begin
            request    <= 1'b0;
            apb_ready  <= 1'b1;
            apb_slverr <= read_error;
            apb_rdata  <= read_data;
            state      <= DRAIN;
          end
        end

        // An access waits here until the previous handshake has ended
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held request fields. They have no reset, so that an APB reset never changes
  // them under a request that the core may still be taking.
  always_ff @(posedge pclk) begin
    if (start) begin
      address    <= apb_address;
      write_data <= apb_wdata;
      write      <= apb_write;
    end
  end

endmodule
