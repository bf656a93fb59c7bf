// ----------------------------------------------------------------------------
// clct_top_bist.sv  March C- memory BIST controller
// ----------------------------------------------------------------------------

module clct_top_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_en,

  // Command broadcast to every bank
  output logic        bist_mode,
  output logic        bist_select,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  output logic        bist_clear,

  // Sticky fail bits, bank 4s+b of slice s
  input  logic [15:0] bist_fail,

  // Result and status
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [15:0] fail_map,
  output logic        running,
  output logic        prim_hold_off
);

  // The result is taken 8 cycles after the last operation, which covers the
  // compare path of every bank
  localparam logic [2:0] TAIL_LAST  = 3'd7;

  // Primitives are released 12 cycles after bist_mode falls. A crossing staged at
  // or after the fall reaches the output 13 cycles after staging, and the one
  // staged before it is then still held.
  localparam logic [3:0] DRAIN_LAST = 4'd11;

  // ==========================================================================
  // Enable synchronizer
  // ==========================================================================

  logic enable;

  clct_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (enable)
  );

  // ==========================================================================
  // Controller
  // ==========================================================================

  typedef enum logic [3:0] {
    IDLE     = 4'd0,
    ENTER    = 4'd1,
    SELECT   = 4'd2,
    SETTLE   = 4'd3,
    MARCH    = 4'd4,
    TAIL     = 4'd5,
    DONE     = 4'd6,
    STOP     = 4'd7,
    UNSELECT = 4'd8
  } state_t;

  state_t     state;
  logic       entry;
  logic       finished;
  logic [2:0] tail_count;

  assign entry = state == IDLE && enable;

  // Entry sets mode, then select, then leaves one idle cycle. Exit stops the
  // operations, then clears select, then mode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      bist_mode   <= 1'b0;
      bist_select <= 1'b0;
      bist_clear  <= 1'b0;
      mbist_done  <= 1'b0;
      mbist_fail  <= 1'b0;
      fail_map    <= 16'd0;
      tail_count  <= 3'd0;
    end else if (state == IDLE) begin
      if (enable) begin
        bist_mode  <= 1'b1;
        bist_clear <= 1'b1;
        fail_map   <= 16'd0;
        state      <= ENTER;
      end
    end else if (state == STOP) begin
      bist_select <= 1'b0;
      state       <= UNSELECT;
    end else if (state == UNSELECT) begin
      bist_mode <= 1'b0;
      state     <= IDLE;
    end else if (!enable) begin
      bist_clear <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      state      <= STOP;
    end else begin
      case (state)
        ENTER: begin
          bist_select <= 1'b1;
          bist_clear  <= 1'b0;
          state       <= SELECT;
        end

        SELECT: begin
          state <= SETTLE;
        end

        SETTLE: begin
          state <= MARCH;
        end

        MARCH: begin
          if (finished) begin
            tail_count <= 3'd0;
            state      <= TAIL;
          end
        end

        TAIL: begin
          tail_count <= tail_count + 3'd1;
          if (tail_count == TAIL_LAST) begin
            mbist_done <= 1'b1;
            mbist_fail <= |bist_fail;
            fail_map   <= bist_fail;
            state      <= DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign running = state == ENTER || state == SELECT || state == SETTLE || state == MARCH || state == TAIL;

  // ==========================================================================
  // March C- operations
  // ==========================================================================

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic [2:0] element;
  logic       step;
  logic [8:0] count;
  logic       issue;
  logic       two_steps;
  logic       read;
  logic       last_operation;

  assign issue          = enable && (state == SETTLE || (state == MARCH && !finished));
  assign two_steps      = element != 3'd0 && element != 3'd5;
  assign read           = two_steps ? !step : element == 3'd5;
  assign last_operation = element == 3'd5 && count == 9'd511;

  // The address counter and the operation's address, background and
  // expected value load only from entry to exit. Their gate is open in mode
  // or while the controller is busy, and during reset, so that a simulation
  // starting in reset applies the reset values.
  logic operation_clock;

  clct_clock_gate u_operation_gate (
    .clk       (clk),
    .enable    (!rst_n || enable || bist_mode),
    .scan_en   (scan_en),
    .gated_clk (operation_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element  <= 3'd0;
      step     <= 1'b0;
      finished <= 1'b0;
    end else if (state == ENTER) begin
      element  <= 3'd0;
      step     <= 1'b0;
      finished <= 1'b0;
    end else if (issue) begin
      finished <= last_operation;
      if (two_steps && !step) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        if (count == 9'd511) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge operation_clock or negedge rst_n) begin
    if (!rst_n) begin
      count <= 9'd0;
    end else if (state == ENTER) begin
      count <= 9'd0;
    end else if (issue && !(two_steps && !step)) begin
      count <= count + 9'd1;
    end
  end

  // Operation register, one operation per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else if (issue) begin
      bist_men <= 1'b1;
      bist_wen <= !read;
      bist_ren <= read;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
  end

  always_ff @(posedge operation_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_addr   <= 9'd0;
      bist_data   <= 1'b0;
      bist_expect <= 1'b0;
    end else if (issue) begin
      bist_addr   <= (element == 3'd3 || element == 3'd4) ? ~count : count;
      bist_data   <= element == 3'd1 || element == 3'd3;
      bist_expect <= element == 3'd2 || element == 3'd4;
    end
  end

  // Every March read is compared
  assign bist_check = bist_ren;

  // ==========================================================================
  // Primitive hold-off
  // ==========================================================================

  logic [3:0] drain_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_hold_off <= 1'b0;
      drain_count   <= 4'd0;
    end else if (entry) begin
      prim_hold_off <= 1'b1;
      drain_count   <= 4'd0;
    end else if (prim_hold_off && !bist_mode) begin
      drain_count <= drain_count + 4'd1;
      if (drain_count == DRAIN_LAST) begin
        prim_hold_off <= 1'b0;
      end
    end
  end

endmodule
