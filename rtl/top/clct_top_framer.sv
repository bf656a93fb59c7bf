// ----------------------------------------------------------------------------
// clct_top_framer.sv  Hit input, alignment buffer and slot grid
// ----------------------------------------------------------------------------

module clct_top_framer (
  input  logic         clk,
  input  logic         rst_n,

  // Hit input pins
  input  logic [255:0] hit_data,
  input  logic         hit_valid,
  input  logic         hit_frame,

  // Hot-strip mask, layer l at [128l+127:128l]
  input  logic [767:0] mask,

  // Aligned word
  output logic [1:0]   phase,
  output logic [255:0] word,
  output logic         cancel,

  // Slip counter event
  output logic         slip_event
);

  // ==========================================================================
  // Grid phase
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // ==========================================================================
  // Input register and alignment buffer
  // ==========================================================================

  logic [255:0] data0;
  logic [255:0] data1;
  logic [255:0] data2;
  logic         valid0;
  logic         valid1;
  logic         valid2;
  logic [1:0]   index0;
  logic [1:0]   index1;
  logic [1:0]   index2;
  logic [1:0]   index_next;

  // Word index tag, 3 when the word is not part of a framed sequence
  always_comb begin
    if (hit_valid && hit_frame) begin
      index_next = 2'd0;
    end else if (hit_valid && index0 != 2'd3) begin
      index_next = index0 + 2'd1;
    end else begin
      index_next = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data0  <= '0;
      data1  <= '0;
      data2  <= '0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      index0 <= 2'd3;
      index1 <= 2'd3;
      index2 <= 2'd3;
    end else begin
      data0  <= hit_data;
      data1  <= data0;
      data2  <= data1;
      valid0 <= hit_valid;
      valid1 <= valid0;
      valid2 <= valid1;
      index0 <= index_next;
      index1 <= index0;
      index2 <= index1;
    end
  end

  // ==========================================================================
  // Buffer depth
  // ==========================================================================

  logic       framed;
  logic       framed_seen;
  logic [1:0] frame_depth;
  logic [1:0] depth;
  logic [1:0] depth_target;
  logic [1:0] target_next;
  logic [1:0] depth_select;

  assign framed = valid0 && index0 == 2'd0;

  // Depth that puts the framed word in R0 out at the next phase 0
  always_comb begin
    case (phase)
      2'd1:    frame_depth = 2'd2;
      2'd2:    frame_depth = 2'd1;
      default: frame_depth = 2'd0;
    endcase
  end

  assign target_next = framed ? frame_depth : depth_target;

  // A new depth takes effect only at phase 0, so no slot is cut
  assign depth_select = (phase == 2'd0) ? target_next : depth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth        <= 2'd0;
      depth_target <= 2'd0;
      framed_seen  <= 1'b0;
    end else begin
      depth        <= depth_select;
      depth_target <= target_next;
      framed_seen  <= framed_seen || framed;
    end
  end

  // The first framed word after reset sets the depth without a slip
  assign slip_event = framed && framed_seen && frame_depth != depth_target;

  // ==========================================================================
  // Buffer output
  // ==========================================================================

  logic [255:0] selected_data;
  logic         selected_valid;
  logic [1:0]   selected_index;

  always_comb begin
    if (depth_select == 2'd0) begin
      selected_data  = data0;
      selected_valid = valid0;
      selected_index = index0;
    end else if (depth_select == 2'd1) begin
      selected_data  = data1;
      selected_valid = valid1;
      selected_index = index1;
    end else begin
      selected_data  = data2;
      selected_valid = valid2;
      selected_index = index2;
    end
  end

  // ==========================================================================
  // Slot check
  // ==========================================================================

  logic good;
  logic good0;
  logic good1;

  assign good = selected_valid && selected_index == phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good0 <= 1'b0;
      good1 <= 1'b0;
    end else if (phase == 2'd0) begin
      good0 <= good;
    end else if (phase == 2'd1) begin
      good1 <= good;
    end
  end

  assign cancel = phase == 2'd2 && !(good0 && good1 && good);

  // ==========================================================================
  // Hot-strip masking
  // ==========================================================================

  logic [255:0] word_mask;

  always_comb begin
    case (phase)
      2'd1:    word_mask = mask[511:256];
      2'd2:    word_mask = mask[767:512];
      default: word_mask = mask[255:0];
    endcase
  end

  assign word = selected_data & ~word_mask;

endmodule
