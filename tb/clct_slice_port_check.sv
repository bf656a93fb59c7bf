// ----------------------------------------------------------------------------
// clct_slice_port_check.sv  Assertions of the slice port rules
// ----------------------------------------------------------------------------

module clct_slice_port_check #(
  parameter int SLICE = -1
) (
  input logic        clk,
  input logic        rst_n,
  input logic [83:0] win_data,
  input logic [1:0]  win_phase,
  input logic        win_cancel,
  input logic [8:0]  cfg_lateness1,
  input logic [8:0]  cfg_lateness2,
  input logic [17:0] cfg_offset,
  input logic [8:0]  cfg_threshold,
  input logic        cfg_parity_inject,
  input logic        cand_valid,
  input logic [13:0] cand_best,
  input logic [13:0] cand_second,
  input logic [3:0]  stat_parity,
  input logic        bist_mode,
  input logic        bist_select,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic        bist_check,
  input logic        bist_inject,
  input logic        bist_clear,
  input logic [3:0]  bist_fail
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  // The top instantiates the slice with the default NUM_TEMPLATES of 3
  localparam int TEMPLATE_LAST = 2;
  localparam int RING_DEPTH    = 512;
  localparam int FILL_CEILING  = 1023;
  // Record pipe stages of crossing cycles 5, 6 and 10, for a record built in cycle 2
  localparam int AT_PARITY1    = 2;
  localparam int AT_PARITY2    = 3;
  localparam int AT_CANDIDATE  = 7;
  // The BIST tail of 8 cycles bounds a compare from its operation at the port to bist_fail
  localparam int COMPARE_DEPTH = 8;

  // ==========================================================================
  // Slice index
  // ==========================================================================
  initial begin
    if (SLICE < 0 || SLICE > 3) begin
      $error("%m: slice index %0d outside 0 to 3", SLICE);
    end
  end

  // ==========================================================================
  // Crossing records
  // ==========================================================================
  // What the port rules allow for one crossing, built when its word 2 is at the port
  typedef struct packed {
    logic       present;
    logic [3:0] parity1;
    logic       parity1_may_zero;
    logic [3:0] parity2;
    logic       parity2_may_zero;
    logic [2:0] class_allowed;
    logic [2:0] floor0;
    logic [2:0] floor1;
    logic [2:0] floor2;
  } record_t;

  bit          ready = 1'b0;
  record_t     pipe [AT_CANDIDATE + 1];

  // Slot being collected
  bit          slot_open;
  int          slot;
  logic [8:0]  lateness1;
  logic [8:0]  lateness2;
  logic [17:0] offset;
  logic [8:0]  threshold;
  logic        inject;
  logic        bist_phase0;
  logic        bist_phase1;

  // Previous slot and fill count bounds of the delayed classes
  bit          previous_exists;
  logic        previous_cancel;
  logic [8:0]  previous_lateness1;
  logic [8:0]  previous_lateness2;
  int          fill1_low;
  int          fill1_high;
  int          fill2_low;
  int          fill2_high;

  // Rows in the ring, by slot
  bit          ring_inject [RING_DEPTH];
  bit          ring_zero   [RING_DEPTH];

  // BIST history
  logic [3:0]                 previous_fail;
  logic [3:0]                 clear_credit;
  bit                         check_credit;
  logic [COMPARE_DEPTH - 1:0] check_history;
  logic [COMPARE_DEPTH - 1:0] inject_history;
  logic [COMPARE_DEPTH - 1:0] clear_history;
  logic [COMPARE_DEPTH - 1:0] reset_history;

  // ==========================================================================
  // Rule helpers
  // ==========================================================================
  function automatic bit format_ok(logic [13:0] candidate);
    if (!candidate[13]) begin
      return candidate == '0;
    end
    return candidate[12:10] >= 3'd1 && candidate[12:10] <= 3'd6 && int'(candidate[9:7]) <= TEMPLATE_LAST
           && candidate[6:5] != 2'd3;
  endfunction

  // Higher count, then lower template, class and key
  function automatic bit ranks_before(logic [13:0] first, logic [13:0] second);
    if (first[12:10] != second[12:10]) return first[12:10] > second[12:10];
    if (first[9:7] != second[9:7]) return first[9:7] < second[9:7];
    if (first[6:5] != second[6:5]) return first[6:5] < second[6:5];
    return first[4:0] < second[4:0];
  endfunction

  function automatic bit class_ok(record_t record, logic [13:0] candidate);
    logic [2:0] floor;
    if (!candidate[13] || candidate[6:5] == 2'd3) begin
      return 1'b1;
    end
    floor = candidate[6:5] == 2'd0 ? record.floor0 : candidate[6:5] == 2'd1 ? record.floor1 : record.floor2;
    return record.class_allowed[candidate[6:5]] && candidate[12:10] >= floor;
  endfunction

  function automatic bit off_chamber_zero(logic [83:0] data);
    if (SLICE == 0) begin
      return data[4:0] == '0 && data[46:42] == '0;
    end
    if (SLICE == 3) begin
      return data[41:37] == '0 && data[83:79] == '0;
    end
    return 1'b1;
  endfunction

  function automatic logic [1:0] next_phase(logic [1:0] phase);
    return phase == 2'd2 ? 2'd0 : phase + 2'd1;
  endfunction

  // Every layer of the class reads a row known to be zero
  function automatic bit rows_zero(logic [5:0] layer_offset, bit newer_zero, bit older_zero);
    return (layer_offset == 6'h3F || newer_zero) && (layer_offset == 6'h00 || older_zero);
  endfunction

  function automatic logic [2:0] count_floor(logic [2:0] class_threshold);
    return class_threshold == 3'd0 ? 3'd1 : class_threshold;
  endfunction

  function automatic int bounded(int value);
    return value > FILL_CEILING ? FILL_CEILING : value;
  endfunction

  // ==========================================================================
  // Port model, from sampled values
  // ==========================================================================
  always @(posedge clk) begin
    logic        sampled_reset_n;
    logic [1:0]  phase;
    logic        mode;
    record_t     record;
    bit          changed1;
    bit          changed2;
    int          low1;
    int          high1;
    int          low2;
    int          high2;
    bit          sure1;
    bit          maybe1;
    bit          sure2;
    bit          maybe2;
    logic [3:0]  parity_row1;
    logic [3:0]  parity_row2;
    bit          zero_prompt;
    bit          zero_delayed1;
    bit          zero_delayed2;
    int          read1;
    int          read2;
    logic [3:0]  fallen;
    logic [3:0]  risen;

    sampled_reset_n = $sampled(rst_n);
    phase           = $sampled(win_phase);
    mode            = $sampled(bist_mode);
    record          = '0;

    for (int i = AT_CANDIDATE; i > 0; i--) begin
      pipe[i] <= pipe[i - 1];
    end
    previous_fail  <= $sampled(bist_fail);
    check_history  <= {check_history[COMPARE_DEPTH - 2:0], $sampled(bist_check)};
    inject_history <= {inject_history[COMPARE_DEPTH - 2:0], $sampled(bist_inject)};
    clear_history  <= {clear_history[COMPARE_DEPTH - 2:0], $sampled(bist_clear)};
    reset_history  <= {reset_history[COMPARE_DEPTH - 2:0], sampled_reset_n};

    // Core reset
    if (!sampled_reset_n) begin
      ready           <= 1'b1;
      slot_open       <= 1'b0;
      slot            <= 0;
      previous_exists <= 1'b0;
      fill1_low       <= 0;
      fill1_high      <= 0;
      fill2_low       <= 0;
      fill2_high      <= 0;
      clear_credit    <= '0;
      check_credit    <= 1'b0;
      for (int i = 0; i <= AT_CANDIDATE; i++) begin
        pipe[i] <= '0;
      end
    end
    else begin
      // A clear allows one fall of each fail bit, until that bit rises again
      fallen       = previous_fail & ~$sampled(bist_fail);
      risen        = ~previous_fail & $sampled(bist_fail);
      clear_credit <= $sampled(bist_clear) ? 4'hF : clear_credit & ~fallen & ~risen;
      if ($sampled(bist_check)) begin
        check_credit <= 1'b1;
      end
      else if ($sampled(bist_clear)) begin
        check_credit <= 1'b0;
      end

      // Word 0 at the port: configuration of the crossing
      if (phase == 2'd0) begin
        slot_open   <= 1'b1;
        lateness1   <= $sampled(cfg_lateness1);
        lateness2   <= $sampled(cfg_lateness2);
        offset      <= $sampled(cfg_offset);
        threshold   <= $sampled(cfg_threshold);
        inject      <= $sampled(cfg_parity_inject);
        bist_phase0 <= mode;
      end

      if (phase == 2'd1) begin
        bist_phase1 <= mode;
      end

      // Word 2 at the port: fill counts, class validity and the ring write
      if (phase == 2'd2 && slot_open) begin
        changed1 = !previous_exists || lateness1 != previous_lateness1;
        changed2 = !previous_exists || lateness2 != previous_lateness2;

        // A bist_mode cycle in port cycle 0 meets the previous row's count, so either order is allowed
        if (mode) begin
          low1 = 0;
          high1 = 0;
          low2 = 0;
          high2 = 0;
        end
        else begin
          low1  = changed1 || bist_phase0 || bist_phase1 ? 1 : bounded(fill1_low + 1);
          high1 = changed1 || bist_phase1 ? 1 : bist_phase0 ? (fill1_high > 0 ? 2 : 1) : bounded(fill1_high + 1);
          low2  = changed2 || bist_phase0 || bist_phase1 ? 1 : bounded(fill2_low + 1);
          high2 = changed2 || bist_phase1 ? 1 : bist_phase0 ? (fill2_high > 0 ? 2 : 1) : bounded(fill2_high + 1);
        end

        sure1  = !mode && low1 >= int'(lateness1) + 2;
        maybe1 = !mode && high1 >= int'(lateness1) + 2;
        sure2  = !mode && low2 >= int'(lateness2) + 2;
        maybe2 = !mode && high2 >= int'(lateness2) + 2;

        read1         = (slot - int'(lateness1)) & (RING_DEPTH - 1);
        read2         = (slot - int'(lateness2)) & (RING_DEPTH - 1);
        parity_row1   = ring_inject[read1] ? 4'hF : 4'h0;
        parity_row2   = ring_inject[read2] ? 4'hF : 4'h0;
        zero_prompt   = rows_zero(offset[5:0], $sampled(win_cancel), previous_exists && previous_cancel);
        zero_delayed1 = rows_zero(offset[11:6], ring_zero[read1], ring_zero[(read1 - 1) & (RING_DEPTH - 1)]);
        zero_delayed2 = rows_zero(offset[17:12], ring_zero[read2], ring_zero[(read2 - 1) & (RING_DEPTH - 1)]);

        record.present          = 1'b1;
        record.parity1          = maybe1 ? parity_row1 : 4'h0;
        record.parity1_may_zero = !sure1;
        record.parity2          = maybe2 ? parity_row2 : 4'h0;
        record.parity2_may_zero = !sure2;
        record.class_allowed[0] = !mode && threshold[2:0] != 3'd7 && !zero_prompt;
        record.class_allowed[1] = maybe1 && threshold[5:3] != 3'd7 && !zero_delayed1;
        record.class_allowed[2] = maybe2 && threshold[8:6] != 3'd7 && !zero_delayed2;
        record.floor0           = count_floor(threshold[2:0]);
        record.floor1           = count_floor(threshold[5:3]);
        record.floor2           = count_floor(threshold[8:6]);

        if (!mode) begin
          ring_inject[slot & (RING_DEPTH - 1)] <= inject;
          ring_zero[slot & (RING_DEPTH - 1)]   <= inject || $sampled(win_cancel);
        end

        fill1_low          <= low1;
        fill1_high         <= high1;
        fill2_low          <= low2;
        fill2_high         <= high2;
        previous_exists    <= 1'b1;
        previous_cancel    <= $sampled(win_cancel);
        previous_lateness1 <= lateness1;
        previous_lateness2 <= lateness2;
        slot               <= slot + 1;
        slot_open          <= 1'b0;
      end

      pipe[0] <= record;
    end
  end

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Interface Specification, section Ports while in reset: outputs low
  outputs_low_in_reset : assert property (@(posedge clk)
    ready && !rst_n |-> !cand_valid && cand_best == '0 && cand_second == '0 && stat_parity == '0 && bist_fail == '0)
    else $error("slice output not low during the core reset");

  // Interface Specification, section Masking and windows: staging register reset values
  window_reset_values : assert property (@(posedge clk)
    ready && !rst_n |-> win_data == '0 && win_phase == 2'd2 && win_cancel)
    else $error("window port not at its reset value during the core reset");

  // ==========================================================================
  // Window and configuration
  // ==========================================================================
  // Interface Specification, section Conventions: free-running grid phase 0, 1, 2
  window_phase_sequence : assert property (@(posedge clk)
    ready && rst_n && $past(rst_n) |-> win_phase == next_phase($past(win_phase)))
    else $error("win_phase %0d follows %0d", win_phase, $past(win_phase));

  // Interface Specification, section Slice ports: win_cancel is 0 at phases 0 and 1
  window_cancel_phase : assert property (@(posedge clk)
    ready && win_phase != 2'd2 |-> !win_cancel)
    else $error("win_cancel high at phase %0d", win_phase);

  // Interface Specification, section Masking and windows: half-strips outside 0 to 127 are zero
  window_off_chamber : assert property (@(posedge clk)
    ready |-> off_chamber_zero(win_data))
    else $error("win_data carries a half-strip outside the chamber");

  // Interface Specification, section Slice ports: lateness 1 to 510
  lateness_range : assert property (@(posedge clk)
    ready |-> cfg_lateness1 >= 9'd1 && cfg_lateness1 <= 9'd510 && cfg_lateness2 >= 9'd1 && cfg_lateness2 <= 9'd510)
    else $error("cfg_lateness1 %0d or cfg_lateness2 %0d outside 1 to 510", cfg_lateness1, cfg_lateness2);

  // ==========================================================================
  // Candidates
  // ==========================================================================
  // Interface Specification, section Slice timing: cand_valid in cycle 10 of every slot
  candidate_valid_timing : assert property (@(posedge clk)
    ready && rst_n |-> cand_valid == pipe[AT_CANDIDATE].present)
    else $error("cand_valid %b off cycle 10 of its slot", cand_valid);

  // Interface Specification, section Slice ports: zero after reset and held between cand_valid pulses
  candidates_held : assert property (@(posedge clk)
    ready && rst_n && !cand_valid |-> $stable(cand_best) && $stable(cand_second))
    else $error("cand_best %h or cand_second %h changed without cand_valid", cand_best, cand_second);

  // Interface Specification, section Slice ports: candidate fields, all zero when not found
  candidate_format : assert property (@(posedge clk)
    ready |-> format_ok(cand_best) && format_ok(cand_second))
    else $error("cand_best %h or cand_second %h breaks the candidate format", cand_best, cand_second);

  // Interface Specification, sections Slice ports and Primitive output: best ranks before second
  candidate_order : assert property (@(posedge clk)
    ready && cand_second[13] |-> cand_best[13] && ranks_before(cand_best, cand_second))
    else $error("cand_best %h does not rank before cand_second %h", cand_best, cand_second);

  // Interface Specification, sections Slice timing, Lateness change and Primitive output: a candidate
  // comes from a valid class that reaches its threshold on rows that are not all zero
  candidate_class : assert property (@(posedge clk)
    ready && rst_n && pipe[AT_CANDIDATE].present
    |-> class_ok(pipe[AT_CANDIDATE], cand_best) && class_ok(pipe[AT_CANDIDATE], cand_second))
    else $error("cand_best %h or cand_second %h from a class that is invalid, below its threshold or on zero rows",
                cand_best, cand_second);

  // ==========================================================================
  // Parity events
  // ==========================================================================
  // Interface Specification, sections Slice timing and Parity: cycle 5 for delayed 1, cycle 6 for
  // delayed 2, from valid classes only, four banks for a row written with inverted parity
  parity_delayed1 : assert property (@(posedge clk)
    ready && rst_n && pipe[AT_PARITY1].present
    |-> stat_parity == pipe[AT_PARITY1].parity1 || (stat_parity == '0 && pipe[AT_PARITY1].parity1_may_zero))
    else $error("stat_parity %b in cycle 5, expected %b", stat_parity, pipe[AT_PARITY1].parity1);

  parity_delayed2 : assert property (@(posedge clk)
    ready && rst_n && pipe[AT_PARITY2].present
    |-> stat_parity == pipe[AT_PARITY2].parity2 || (stat_parity == '0 && pipe[AT_PARITY2].parity2_may_zero))
    else $error("stat_parity %b in cycle 6, expected %b", stat_parity, pipe[AT_PARITY2].parity2);

  parity_quiet : assert property (@(posedge clk)
    ready && rst_n && !pipe[AT_PARITY1].present && !pipe[AT_PARITY2].present |-> stat_parity == '0)
    else $error("stat_parity %b outside cycles 5 and 6", stat_parity);

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  logic access;

  assign access = bist_men && (bist_wen || bist_ren);

  // Interface Specification, section Slice ports: the macro idle rule, kept from port to pins
  bist_select_idle : assert property (@(posedge clk)
    ready && rst_n && $past(rst_n) && bist_select != $past(bist_select)
    |-> bist_mode && $past(bist_mode) && !access && !$past(access))
    else $error("bist_select changed next to an access or outside bist_mode");

  // Interface Specification, section Entry and exit: March after bist_select and one idle cycle
  bist_access_window : assert property (@(posedge clk)
    ready && rst_n && access |-> bist_mode && bist_select && $past(bist_select))
    else $error("BIST access outside the March window");

  // Interface Specification, section Entry and exit: bist_clear in the first bist_mode cycle alone
  bist_clear_at_entry : assert property (@(posedge clk)
    ready && rst_n |-> bist_clear == (bist_mode && !$past(bist_mode)))
    else $error("bist_clear %b against bist_mode %b after %b", bist_clear, bist_mode, $past(bist_mode));

  // Interface Specification, section Slice ports: bist_check marks a read
  bist_check_read : assert property (@(posedge clk)
    ready && rst_n && bist_check |-> bist_men && bist_ren)
    else $error("bist_check without a read");

  // Interface Specification, section Slice ports: sticky fail bits fall only on a clear
  bist_fail_sticky : assert property (@(posedge clk)
    ready && rst_n && $past(rst_n) |-> ($past(bist_fail) & ~bist_fail & ~clear_credit) == '0)
    else $error("bist_fail %b fell from %b without bist_clear", bist_fail, $past(bist_fail));

  // Interface Specification, sections Slice ports and Compare injection: every bank fails a compare
  // made while bist_inject is high, within the tail of section Entry and exit
  bist_inject_fails : assert property (@(posedge clk)
    ready && rst_n && &reset_history && check_history[COMPARE_DEPTH - 1] && bist_inject && &inject_history
    && !bist_clear && clear_history == '0 |-> bist_fail == 4'hF)
    else $error("bist_fail %b after a compare with bist_inject high", bist_fail);

  // Interface Specification, section Slice ports: a fail bit rises only on a compared read
  bist_fail_compare : assert property (@(posedge clk)
    ready && rst_n && $past(rst_n) && (bist_fail & ~$past(bist_fail)) != '0 |-> check_credit)
    else $error("bist_fail %b rose with no bist_check since the last clear", bist_fail);

endmodule
