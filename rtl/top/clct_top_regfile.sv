// ----------------------------------------------------------------------------
// clct_top_regfile.sv  Core-domain register file and counters
// ----------------------------------------------------------------------------

module clct_top_regfile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   phase,

  // Request from the APB slave, held stable while request is high
  input  logic         request,
  input  logic [9:0]   address,
  input  logic [31:0]  write_data,
  input  logic         write,
  output logic         ack,
  output logic [31:0]  read_data,
  output logic         read_error,
  output logic         core_alive,

  // Events
  input  logic         cancel,
  input  logic         slip_event,
  input  logic         trigger_event,
  input  logic [15:0]  stat_parity,

  // BIST status
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         prim_hold_off,
  input  logic [15:0]  bist_fail_map,

  // Configuration
  output logic [767:0] mask,
  output logic [8:0]   cfg_lateness1,
  output logic [8:0]   cfg_lateness2,
  output logic [17:0]  cfg_offset,
  output logic [8:0]   cfg_threshold,
  output logic         cfg_parity_inject,
  output logic         bist_inject
);

  // ==========================================================================
  // Register map (word addresses)
  // ==========================================================================

  localparam logic [9:0]  ADDRESS_ID        = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL   = 10'h001;
  localparam logic [9:0]  ADDRESS_LATENESS1 = 10'h002;
  localparam logic [9:0]  ADDRESS_LATENESS2 = 10'h003;
  localparam logic [9:0]  ADDRESS_OFFSET    = 10'h004;
  localparam logic [9:0]  ADDRESS_THRESHOLD = 10'h005;
  localparam logic [9:0]  ADDRESS_STATUS    = 10'h008;
  localparam logic [9:0]  ADDRESS_FAIL_MAP  = 10'h009;
  localparam logic [9:0]  ADDRESS_EMPTY     = 10'h00C;
  localparam logic [9:0]  ADDRESS_SLIP      = 10'h00D;
  localparam logic [9:0]  ADDRESS_PARITY    = 10'h00E;
  localparam logic [9:0]  ADDRESS_TRIGGER   = 10'h00F;

  localparam logic [31:0] ID_VALUE          = 32'h434C_4354;

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  logic request_sync;
  logic armed;
  logic capture;
  logic perform;

  // Resets high, so a request left over from before a core reset is never taken
  clct_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // One access per rising request, captured in phase 1 and performed in phase 2
  assign capture = request_sync && armed && !ack && phase == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
      ack   <= 1'b0;
    end else if (perform) begin
      ack   <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perform    <= 1'b0;
      core_alive <= 1'b0;
    end else begin
      perform    <= capture;
      core_alive <= 1'b1;
    end
  end

  // ==========================================================================
  // Access capture
  // ==========================================================================

  // The held request fields are taken into core registers, so that the gated
  // clock enables and the read data path see no pclk-domain logic
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic        access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_address <= 10'd0;
      access_data    <= 32'd0;
      access_write   <= 1'b0;
    end else if (capture) begin
      access_address <= address;
      access_data    <= write_data;
      access_write   <= write;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       mask_select;
  logic [4:0] mask_index;
  logic       lateness_legal;
  logic       write_strobe;

  // Mask words at 0x100 to 0x15C
  assign mask_select    = access_address[9:5] == 5'b00010 && access_address[4:3] != 2'b11;
  assign mask_index     = access_address[4:0];
  assign lateness_legal = access_data[8:0] != 9'd0 && access_data[8:0] != 9'h1FF;
  assign write_strobe   = perform && access_write;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [1:0] control;
  logic       control_clock;
  logic       lateness1_clock;
  logic       lateness2_clock;
  logic       offset_clock;
  logic       threshold_clock;

  // Each register loads only on its own gated edge. The gates also open during
  // reset, because a simulation that starts with the reset already low sees no
  // reset edge and applies the reset values only on a clock edge.
  clct_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!rst_n || (write_strobe && access_address == ADDRESS_CONTROL)),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  clct_clock_gate u_lateness1_gate (
    .clk       (clk),
    .enable    (!rst_n || (write_strobe && access_address == ADDRESS_LATENESS1 && lateness_legal)),
    .scan_en   (scan_en),
    .gated_clk (lateness1_clock)
  );

  clct_clock_gate u_lateness2_gate (
    .clk       (clk),
    .enable    (!rst_n || (write_strobe && access_address == ADDRESS_LATENESS2 && lateness_legal)),
    .scan_en   (scan_en),
    .gated_clk (lateness2_clock)
  );

  clct_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (!rst_n || (write_strobe && access_address == ADDRESS_OFFSET)),
    .scan_en   (scan_en),
    .gated_clk (offset_clock)
  );

  clct_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (!rst_n || (write_strobe && access_address == ADDRESS_THRESHOLD)),
    .scan_en   (scan_en),
    .gated_clk (threshold_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      control <= 2'd0;
    end else begin
      control <= access_data[1:0];
    end
  end

  always_ff @(posedge lateness1_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lateness1 <= 9'd1;
    end else begin
      cfg_lateness1 <= access_data[8:0];
    end
  end

  always_ff @(posedge lateness2_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lateness2 <= 9'd2;
    end else begin
      cfg_lateness2 <= access_data[8:0];
    end
  end

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_offset <= 18'd0;
    end else begin
      cfg_offset <= {access_data[21:16], access_data[13:8], access_data[5:0]};
    end
  end

  always_ff @(posedge threshold_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold <= {3'd4, 3'd4, 3'd4};
    end else begin
      cfg_threshold <= {access_data[10:8], access_data[6:4], access_data[2:0]};
    end
  end

  assign cfg_parity_inject = control[0];
  assign bist_inject       = control[1];

  // ==========================================================================
  // Hot-strip mask words
  // ==========================================================================

  for (genvar k = 0; k < 24; k++) begin : g_mask
    logic        word_clock;
    logic [31:0] word;

    clct_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n || (write_strobe && mask_select && mask_index == 5'(k))),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= access_data;
      end
    end

    assign mask[32 * k +: 32] = word;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [15:0] empty_count;
  logic [15:0] slip_count;
  logic [15:0] parity_count;
  logic [15:0] trigger_count;
  logic [15:0] parity_events;
  logic [4:0]  parity_total;
  logic [4:0]  parity_sum;

  clct_top_counter #(
    .STEP_WIDTH (1)
  ) u_empty_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_strobe && access_address == ADDRESS_EMPTY),
    .step  (cancel),
    .count (empty_count)
  );

  clct_top_counter #(
    .STEP_WIDTH (1)
  ) u_slip_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_strobe && access_address == ADDRESS_SLIP),
    .step  (slip_event),
    .count (slip_count)
  );

  // The event is taken at the east end of the band, beside the primitive
  // output registers, and crosses the band in a cycle of its own.
  logic trigger_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_step <= 1'b0;
    end else begin
      trigger_step <= trigger_event;
    end
  end

  clct_top_counter #(
    .STEP_WIDTH (1)
  ) u_trigger_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_strobe && access_address == ADDRESS_TRIGGER),
    .step  (trigger_step),
    .count (trigger_count)
  );

  // Parity events of 16 banks, registered and summed ahead of the counter
  always_comb begin
    parity_sum = 5'd0;
    for (int b = 0; b < 16; b++) begin
      parity_sum = parity_sum + {4'd0, parity_events[b]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_events <= 16'd0;
      parity_total  <= 5'd0;
    end else begin
      parity_events <= stat_parity;
      parity_total  <= parity_sum;
    end
  end

  clct_top_counter #(
    .STEP_WIDTH (5)
  ) u_parity_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (write_strobe && access_address == ADDRESS_PARITY),
    .step  (parity_total),
    .count (parity_count)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = 32'd0;
    mapped     = 1'b1;
    case (access_address)
      ADDRESS_ID:        read_value = ID_VALUE;
      ADDRESS_CONTROL:   read_value = {30'd0, control};
      ADDRESS_LATENESS1: read_value = {23'd0, cfg_lateness1};
      ADDRESS_LATENESS2: read_value = {23'd0, cfg_lateness2};
      ADDRESS_OFFSET:    read_value = {10'd0, cfg_offset[17:12], 2'd0, cfg_offset[11:6], 2'd0, cfg_offset[5:0]};
      ADDRESS_THRESHOLD: read_value = {21'd0, cfg_threshold[8:6], 1'b0, cfg_threshold[5:3], 1'b0, cfg_threshold[2:0]};
      ADDRESS_STATUS:    read_value = {28'd0, prim_hold_off, bist_fail, bist_done, bist_running};
      ADDRESS_FAIL_MAP:  read_value = {16'd0, bist_fail_map};
      ADDRESS_EMPTY:     read_value = {16'd0, empty_count};
      ADDRESS_SLIP:      read_value = {16'd0, slip_count};
      ADDRESS_PARITY:    read_value = {16'd0, parity_count};
      ADDRESS_TRIGGER:   read_value = {16'd0, trigger_count};
      default: begin
        if (mask_select) begin
          read_value = mask[32 * mask_index +: 32];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // Response, stable until the next access. It has no reset, so that a core
  // reset never changes it while the APB side may be taking it.
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data  <= access_write ? 32'd0 : read_value;
      read_error <= !mapped || (access_write && !lateness_legal && (access_address == ADDRESS_LATENESS1 || access_address == ADDRESS_LATENESS2));
    end
  end

endmodule
