// ----------------------------------------------------------------------------
// clct_model_pkg.sv  Reference model of the trigger core
// ----------------------------------------------------------------------------
package clct_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LAYERS        = 6;
  localparam int STRIPS        = 128;
  localparam int CLASSES       = 3;
  localparam int RING_DEPTH    = 512;
  localparam int NUM_TEMPLATES = 3;
  localparam int BANK_EVENTS   = 16;
  localparam int COUNT_LIMIT   = 1023;
  localparam int COUNTER_MAX   = 65535;
  localparam int COUNTERS      = 4;
  localparam int NO_DEPTH      = -1;
  localparam int NO_SLOT       = -1;

  typedef bit [STRIPS-1:0]        layer_t;
  typedef bit [LAYERS*STRIPS-1:0] row_t;

  // One word at the hit pins or in the alignment buffer
  typedef struct packed {
    bit         valid;
    bit         frame;
    bit [255:0] data;
  } word_t;

  // Register file as the core uses it
  typedef struct packed {
    bit [1:0]  control;
    bit [8:0]  lateness1;
    bit [8:0]  lateness2;
    bit [17:0] offset;
    bit [8:0]  threshold;
    row_t      mask;
  } config_t;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam bit [11:0] ADDRESS_ID            = 12'h000;
  localparam bit [11:0] ADDRESS_CONTROL       = 12'h004;
  localparam bit [11:0] ADDRESS_LATENESS1     = 12'h008;
  localparam bit [11:0] ADDRESS_LATENESS2     = 12'h00C;
  localparam bit [11:0] ADDRESS_OFFSET        = 12'h010;
  localparam bit [11:0] ADDRESS_THRESHOLD     = 12'h014;
  localparam bit [11:0] ADDRESS_STATUS        = 12'h020;
  localparam bit [11:0] ADDRESS_BIST_FAIL_MAP = 12'h024;
  localparam bit [11:0] ADDRESS_EMPTY_COUNT   = 12'h030;
  localparam bit [11:0] ADDRESS_SLIP_COUNT    = 12'h034;
  localparam bit [11:0] ADDRESS_PARITY_COUNT  = 12'h038;
  localparam bit [11:0] ADDRESS_TRIGGER_COUNT = 12'h03C;
  localparam bit [11:0] ADDRESS_MASK          = 12'h100;
  localparam int        MASK_REGISTERS        = 24;

  localparam bit [31:0] ID_VALUE              = 32'h434C_4354;
  localparam bit [8:0]  LATENESS1_RESET       = 9'd1;
  localparam bit [8:0]  LATENESS2_RESET       = 9'd2;
  localparam bit [8:0]  THRESHOLD_RESET       = 9'o444;
  localparam int        LATENESS_MIN          = 1;
  localparam int        LATENESS_MAX          = 510;

  // Event counters
  typedef enum int {
    COUNTER_EMPTY   = 0,
    COUNTER_SLIP    = 1,
    COUNTER_PARITY  = 2,
    COUNTER_TRIGGER = 3
  } counter_t;

  // ==========================================================================
  // Address decoding
  // ==========================================================================
  function automatic bit [11:0] word_address(bit [11:0] address);
    return {address[11:2], 2'b00};
  endfunction

  function automatic bit is_mask(bit [11:0] address);
    bit [11:0] word = word_address(address);
    return word >= ADDRESS_MASK && word < ADDRESS_MASK + 12'(4 * MASK_REGISTERS);
  endfunction

  function automatic bit is_counter(bit [11:0] address);
    bit [11:0] word = word_address(address);
    return word == ADDRESS_EMPTY_COUNT || word == ADDRESS_SLIP_COUNT || word == ADDRESS_PARITY_COUNT ||
           word == ADDRESS_TRIGGER_COUNT;
  endfunction

  function automatic counter_t counter_of(bit [11:0] address);
    case (word_address(address))
      ADDRESS_EMPTY_COUNT:   return COUNTER_EMPTY;
      ADDRESS_SLIP_COUNT:    return COUNTER_SLIP;
      ADDRESS_TRIGGER_COUNT: return COUNTER_TRIGGER;
      default:               return COUNTER_PARITY;
    endcase
  endfunction

  function automatic bit is_mapped(bit [11:0] address);
    case (word_address(address))
      ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_LATENESS1, ADDRESS_LATENESS2, ADDRESS_OFFSET, ADDRESS_THRESHOLD,
      ADDRESS_STATUS, ADDRESS_BIST_FAIL_MAP, ADDRESS_EMPTY_COUNT, ADDRESS_SLIP_COUNT, ADDRESS_PARITY_COUNT,
      ADDRESS_TRIGGER_COUNT:
        return 1'b1;
      default:
        return is_mask(address);
    endcase
  endfunction

  function automatic bit is_lateness(bit [11:0] address);
    bit [11:0] word = word_address(address);
    return word == ADDRESS_LATENESS1 || word == ADDRESS_LATENESS2;
  endfunction

  // Expected PSLVERR of an access while the core runs
  function automatic bit access_error(bit [11:0] address, bit write, bit [31:0] data);
    if (!is_mapped(address)) begin
      return 1'b1;
    end
    if (write && is_lateness(address)) begin
      return int'(data[8:0]) < LATENESS_MIN || int'(data[8:0]) > LATENESS_MAX;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Templates
  // ==========================================================================
  // Centre of layer 0..5 for template 0..6, in half-strips from the key
  function automatic int centre(int template_index, int layer);
    int table_centre [7][LAYERS] = '{
      '{ 0,  0,  0,  0,  0,  0},
      '{-1, -1,  0,  0,  1,  1},
      '{ 1,  1,  0,  0, -1, -1},
      '{-2, -1,  0,  1,  2,  3},
      '{ 2,  1,  0, -1, -2, -3},
      '{-3, -1,  0,  1,  3,  4},
      '{ 3,  1,  0, -1, -3, -4}
    };
    return table_centre[template_index][layer];
  endfunction

  // Bit k set when half-strip k+shift is hit, zero outside 0..127
  function automatic layer_t shifted(layer_t hits, int shift);
    if (shift >= 0) begin
      return hits >> shift;
    end
    return hits << (-shift);
  endfunction

  // Bit k set when any of half-strips k+centre-1 .. k+centre+1 is hit
  function automatic layer_t spread(layer_t hits, int centre_value);
    return shifted(hits, centre_value - 1) | shifted(hits, centre_value) | shifted(hits, centre_value + 1);
  endfunction

  function automatic layer_t layer_of(row_t row, int layer);
    return row[STRIPS*layer +: STRIPS];
  endfunction

  // Digest of a row, to compare two rings quickly
  function automatic bit [63:0] row_digest(row_t row);
    bit [63:0] value = '0;
    for (int part = 0; part < LAYERS * STRIPS / 64; part++) begin
      value = {value[62:0], value[63]} ^ row[64*part +: 64];
    end
    return value;
  endfunction

  // Ordering key of a candidate: higher count, then lower template, then lower class
  function automatic int rank(int count, int template_index, int class_index);
    return count * 64 + (7 - template_index) * 4 + (3 - class_index);
  endfunction

  function automatic bit [15:0] primitive_word(int count, int template_index, int class_index, int key);
    return {1'b1, 3'(count), 3'(template_index), 2'(class_index), 7'(key)};
  endfunction

  // ==========================================================================
  // Increments of one counter by model cycle
  // ==========================================================================
  // sure: in every merged hypothesis, most: in at least one
  class clct_events;
    int        sure [int];
    int        most [int];
    bit [63:0] sure_digest;
    bit [63:0] most_digest;

    function new();
      sure_digest = '0;
      most_digest = '0;
    endfunction

    // Order-free digest term of one cycle, to compare two sets quickly
    static function bit [63:0] term(int cycle);
      bit [63:0] value = 64'(cycle) * 64'h9E37_79B9_7F4A_7C15;
      return value ^ (value >> 29);
    endfunction

    function void add(int cycle, int count);
      if (!sure.exists(cycle)) begin
        sure[cycle] = 0;
        most[cycle] = 0;
      end
      sure[cycle] += count;
      most[cycle] += count;
      sure_digest += 64'(count) * term(cycle);
      most_digest += 64'(count) * term(cycle);
    endfunction

    function clct_events copy();
      clct_events twin = new();
      twin.sure        = sure;
      twin.most        = most;
      twin.sure_digest = sure_digest;
      twin.most_digest = most_digest;
      return twin;
    endfunction

    // Fewest and most increments between two cycles, both included
    function void between(int first, int last, output int fewest, output int largest);
      fewest  = 0;
      largest = 0;
      foreach (most[cycle]) begin
        if (cycle >= first && cycle <= last) begin
          fewest  += sure[cycle];
          largest += most[cycle];
        end
      end
      fewest  = fewest > COUNTER_MAX ? COUNTER_MAX : fewest;
      largest = largest > COUNTER_MAX ? COUNTER_MAX : largest;
    endfunction

    function void forget(int oldest);
      int old [$];
      foreach (most[cycle]) begin
        if (cycle < oldest) begin
          old.push_back(cycle);
        end
      end
      foreach (old[index]) begin
        sure.delete(old[index]);
        most.delete(old[index]);
      end
      digest();
    endfunction

    // Folds the events after first up to last into first: every later read
    // counts them alike
    function void compact(int first, int last);
      int old [$];
      foreach (most[cycle]) begin
        if (cycle > first && cycle <= last) begin
          old.push_back(cycle);
        end
      end
      if (old.size() == 0) begin
        return;
      end
      if (!most.exists(first)) begin
        sure[first] = 0;
        most[first] = 0;
      end
      foreach (old[index]) begin
        sure[first] += sure[old[index]];
        most[first] += most[old[index]];
        sure.delete(old[index]);
        most.delete(old[index]);
      end
      digest();
    endfunction

    function void digest();
      sure_digest = '0;
      most_digest = '0;
      foreach (most[cycle]) begin
        sure_digest += 64'(sure[cycle]) * term(cycle);
        most_digest += 64'(most[cycle]) * term(cycle);
      end
    endfunction

    // Compared by digest alone: a false match of two 64-bit digests is remote,
    // and a walk of both arrays in every merge dominated the run time
    function bit same_as(clct_events other);
      return sure_digest == other.sure_digest && most_digest == other.most_digest && most.size() == other.most.size();
    endfunction

    // Events of two merged hypotheses
    function void absorb(clct_events other);
      foreach (other.most[cycle]) begin
        if (!most.exists(cycle)) begin
          sure[cycle] = 0;
          most[cycle] = other.most[cycle];
        end
        else begin
          sure[cycle] = sure[cycle] < other.sure[cycle] ? sure[cycle] : other.sure[cycle];
          most[cycle] = most[cycle] > other.most[cycle] ? most[cycle] : other.most[cycle];
        end
      end
      foreach (most[cycle]) begin
        if (!other.most.exists(cycle)) begin
          sure[cycle] = 0;
        end
      end
      digest();
    endfunction
  endclass

  // ==========================================================================
  // Reference model of one hypothesis of the core's state
  // ==========================================================================
  class clct_model;

    // Register file
    config_t   registers;

    // Alignment buffer and framing
    word_t     buffer1;
    word_t     buffer2;
    int        depth;
    int        pending_depth;
    bit        frame_seen;
    bit        ambiguous;

    // Slot being assembled
    row_t      slot_row;
    bit [2:0]  slot_good;
    config_t   slot_config;

    // Ring, live rows and class state
    int        slot_number;
    row_t      live_previous;
    row_t      ring_row    [RING_DEPTH];
    bit [63:0] ring_digest [RING_DEPTH];
    bit        ring_inject [RING_DEPTH];
    bit        ring_open   [RING_DEPTH];
    int        ring_slot   [RING_DEPTH];
    // Rows written since the fill count restarted, as a range where the ports
    // have not yet told the restart slot apart
    int        rows_low    [CLASSES];
    int        rows_high   [CLASSES];
    int        class_lateness [CLASSES];
    bit        bist_active;
    bit        ring_fault;

    // Counter increments
    clct_events events [COUNTERS];

    // Expected primitives by the phase-2 output cycle of their slot
    int        expect_cycle [$];
    bit [31:0] expect_data  [$];
    bit        expect_cancel [$];

    function new();
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function void reset();
      registers.control   = '0;
      registers.lateness1 = LATENESS1_RESET;
      registers.lateness2 = LATENESS2_RESET;
      registers.offset    = '0;
      registers.threshold = THRESHOLD_RESET;
      registers.mask      = '0;

      buffer1       = '0;
      buffer2       = '0;
      depth         = 0;
      pending_depth = NO_DEPTH;
      frame_seen    = 1'b0;
      ambiguous     = 1'b0;

      slot_row    = '0;
      slot_good   = '0;
      slot_config = registers;

      slot_number   = 0;
      live_previous = '0;
      clear_ring();
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        rows_low[class_index]  = 0;
        rows_high[class_index] = 0;
      end
      class_lateness[0] = 0;
      class_lateness[1] = int'(registers.lateness1);
      class_lateness[2] = int'(registers.lateness2);
      bist_active = 1'b0;
      ring_fault  = 1'b0;

      for (int counter = 0; counter < COUNTERS; counter++) begin
        events[counter] = new();
      end
      expect_cycle.delete();
      expect_data.delete();
      expect_cancel.delete();
    endfunction

    // Rows that no class can read again are forgotten
    function void clear_ring();
      for (int index = 0; index < RING_DEPTH; index++) begin
        ring_row[index]    = '0;
        ring_digest[index] = '0;
        ring_inject[index] = 1'b0;
        ring_open[index]   = 1'b0;
        ring_slot[index]   = NO_SLOT;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Copy and comparison
    // ------------------------------------------------------------------------
    function clct_model copy();
      clct_model twin = new();
      twin.registers     = registers;
      twin.buffer1       = buffer1;
      twin.buffer2       = buffer2;
      twin.depth         = depth;
      twin.pending_depth = pending_depth;
      twin.frame_seen    = frame_seen;
      twin.ambiguous     = ambiguous;
      twin.slot_row      = slot_row;
      twin.slot_good     = slot_good;
      twin.slot_config   = slot_config;
      twin.slot_number   = slot_number;
      twin.live_previous = live_previous;
      for (int index = 0; index < RING_DEPTH; index++) begin
        twin.ring_row[index]    = ring_row[index];
        twin.ring_digest[index] = ring_digest[index];
        twin.ring_inject[index] = ring_inject[index];
        twin.ring_open[index]   = ring_open[index];
        twin.ring_slot[index]   = ring_slot[index];
      end
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        twin.rows_low[class_index]       = rows_low[class_index];
        twin.rows_high[class_index]      = rows_high[class_index];
        twin.class_lateness[class_index] = class_lateness[class_index];
      end
      twin.bist_active = bist_active;
      twin.ring_fault  = ring_fault;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        twin.events[counter] = events[counter].copy();
      end
      twin.expect_cycle  = expect_cycle;
      twin.expect_data   = expect_data;
      twin.expect_cancel = expect_cancel;
      return twin;
    endfunction

    // First difference in what can still show at the ports, empty when none
    function string difference(clct_model other);
      int oldest;
      if (registers != other.registers) return "registers";
      if (buffer1 != other.buffer1 || buffer2 != other.buffer2) return "alignment buffer";
      if (depth != other.depth || pending_depth != other.pending_depth || frame_seen != other.frame_seen) return "depth";
      if (slot_number != other.slot_number) return "slot number";
      if (live_previous != other.live_previous) return "live row";
      if (bist_active != other.bist_active || ring_fault != other.ring_fault) return "BIST";
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        if (class_lateness[class_index] != other.class_lateness[class_index]) return "lateness";
      end
      if (expect_cycle != other.expect_cycle || expect_data != other.expect_data) return "expected primitives";

      // Only rows that a class may still read, by digest first
      oldest = slot_number - 1 - (class_lateness[1] > class_lateness[2] ? class_lateness[1] : class_lateness[2]) - 1;
      for (int slot = oldest; slot < slot_number; slot++) begin
        int index = ((slot % RING_DEPTH) + RING_DEPTH) % RING_DEPTH;
        if (ring_slot[index] != other.ring_slot[index]) return "ring slot";
        if (ring_slot[index] == slot && ring_digest[index] != other.ring_digest[index]) return "ring row";
      end
      for (int slot = oldest; slot < slot_number; slot++) begin
        int index = ((slot % RING_DEPTH) + RING_DEPTH) % RING_DEPTH;
        if (ring_slot[index] == slot && ring_row[index] != other.ring_row[index]) return "ring row";
      end
      return "";
    endfunction

    // Equal also in what a merge would blur: counts, fill counts and parity flags
    function bit same_detail(clct_model other);
      int oldest = slot_number - 1 - (class_lateness[1] > class_lateness[2] ? class_lateness[1] : class_lateness[2]) - 1;
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        if (rows_low[class_index] != other.rows_low[class_index] || rows_high[class_index] != other.rows_high[class_index]) return 1'b0;
      end
      for (int slot = oldest; slot < slot_number; slot++) begin
        int index = ((slot % RING_DEPTH) + RING_DEPTH) % RING_DEPTH;
        if (ring_inject[index] != other.ring_inject[index] || ring_open[index] != other.ring_open[index]) return 1'b0;
      end
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (!events[counter].same_as(other.events[counter])) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Takes in the other's fill counts after a merge
    function void absorb(clct_model other);
      for (int index = 0; index < RING_DEPTH; index++) begin
        if (ring_inject[index] != other.ring_inject[index] || other.ring_open[index]) begin
          ring_open[index] = 1'b1;
        end
      end
      for (int counter = 0; counter < COUNTERS; counter++) begin
        events[counter].absorb(other.events[counter]);
      end
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        if (other.rows_low[class_index] < rows_low[class_index]) begin
          rows_low[class_index] = other.rows_low[class_index];
        end
        if (other.rows_high[class_index] > rows_high[class_index]) begin
          rows_high[class_index] = other.rows_high[class_index];
        end
      end
    endfunction

    // Delayed class whose validity in the slot now completing is open, else -1
    function int open_class();
      int added = bist_active ? 0 : 1;
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        int lateness = class_index == 1 ? int'(slot_config.lateness1) : int'(slot_config.lateness2);
        if (lateness != class_lateness[class_index] || bist_active) begin
          continue;
        end
        if (rows_low[class_index] + added < lateness + 2 && rows_high[class_index] + added >= lateness + 2) begin
          return class_index;
        end
      end
      return -1;
    endfunction

    // Row that a valid class reads in the slot now completing and whose parity
    // injection is open, else -1
    function int open_row();
      int added = bist_active ? 0 : 1;
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        int lateness = class_index == 1 ? int'(slot_config.lateness1) : int'(slot_config.lateness2);
        if (lateness != class_lateness[class_index] || bist_active || rows_low[class_index] + added < lateness + 2) begin
          continue;
        end
        for (int back = 0; back < 2; back++) begin
          int slot  = slot_number - lateness - back;
          int index = ((slot % RING_DEPTH) + RING_DEPTH) % RING_DEPTH;
          if (ring_open[index]) begin
            return slot;
          end
        end
      end
      return -1;
    endfunction

    function void settle_row(int slot, bit inject);
      int index = ((slot % RING_DEPTH) + RING_DEPTH) % RING_DEPTH;
      ring_inject[index] = inject;
      ring_open[index]   = 1'b0;
    endfunction

    // Narrows the fill count to the part where the class is valid, or not
    function void settle_class(int class_index, bit valid);
      int added = bist_active ? 0 : 1;
      int enough = class_lateness[class_index] + 2 - added;
      if (valid && rows_low[class_index] < enough) begin
        rows_low[class_index] = enough;
      end
      if (!valid && rows_high[class_index] >= enough) begin
        rows_high[class_index] = enough - 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    function config_t written(config_t current, bit [11:0] address, bit [31:0] data);
      config_t updated = current;
      bit [11:0] word = word_address(address);
      if (access_error(address, 1'b1, data)) begin
        return updated;
      end
      case (word)
        ADDRESS_CONTROL:   updated.control   = data[1:0];
        ADDRESS_LATENESS1: updated.lateness1 = data[8:0];
        ADDRESS_LATENESS2: updated.lateness2 = data[8:0];
        ADDRESS_OFFSET:    updated.offset    = {data[21:16], data[13:8], data[5:0]};
        ADDRESS_THRESHOLD: updated.threshold = {data[10:8], data[6:4], data[2:0]};
        default: begin
          if (is_mask(word)) begin
            updated.mask[32 * int'((word - ADDRESS_MASK) >> 2) +: 32] = data;
          end
        end
      endcase
      return updated;
    endfunction

    // True when the write changes what the core uses
    function bit write_changes(bit [11:0] address, bit [31:0] data);
      return written(registers, address, data) != registers;
    endfunction

    function void write_register(bit [11:0] address, bit [31:0] data);
      registers = written(registers, address, data);
    endfunction

    // Read data of the registers that the model owns (not counters or BIST status)
    function bit [31:0] read_register(bit [11:0] address);
      bit [11:0] word = word_address(address);
      case (word)
        ADDRESS_ID:        return ID_VALUE;
        ADDRESS_CONTROL:   return {30'd0, registers.control};
        ADDRESS_LATENESS1: return {23'd0, registers.lateness1};
        ADDRESS_LATENESS2: return {23'd0, registers.lateness2};
        ADDRESS_OFFSET:    return {10'd0, registers.offset[17:12], 2'd0, registers.offset[11:6], 2'd0, registers.offset[5:0]};
        ADDRESS_THRESHOLD: return {21'd0, registers.threshold[8:6], 1'b0, registers.threshold[5:3], 1'b0, registers.threshold[2:0]};
        default: begin
          if (is_mask(word)) begin
            return registers.mask[32 * int'((word - ADDRESS_MASK) >> 2) +: 32];
          end
          return '0;
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------
    function void enter_bist();
      bist_active = 1'b1;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        rows_low[class_index]  = 0;
        rows_high[class_index] = 0;
      end
      clear_ring();
    endfunction

    function void leave_bist();
      bist_active = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------
    // Fewest and most increments of one counter between two model cycles
    function void events_between(counter_t counter, int first, int last, output int fewest, output int largest);
      events[counter].between(first, last, fewest, largest);
    endfunction

    function void forget_events(counter_t counter, int oldest);
      events[counter].forget(oldest);
    endfunction

    // A slot sent with a valid best primitive adds one trigger. The ports
    // alone tell which slots the BIST hold-off keeps back, so the tracker
    // calls this for each slot that it sees sent.
    function void slot_sent(int cycle, bit [31:0] primitives);
      if (primitives[15]) begin
        events[COUNTER_TRIGGER].add(cycle, 1);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Framing: one alignment-buffer output cycle
    // ------------------------------------------------------------------------
    // Depth that the output uses in this cycle
    function int peek_depth(int phase, word_t input_word);
      if (input_word.valid && input_word.frame && phase == 0) begin
        return 0;
      end
      if (phase == 0 && pending_depth != NO_DEPTH) begin
        return pending_depth;
      end
      return depth;
    endfunction

    // cycle: the output cycle, phase: its grid phase, input_word: what R0 holds
    function void step(int cycle, int phase, word_t input_word);
      word_t output_word;
      bit    good;

      // Frame detection
      if (input_word.valid && input_word.frame) begin
        int target = (3 - phase) % 3;
        if (pending_depth != NO_DEPTH && pending_depth != depth) begin
          ambiguous = 1'b1;
        end
        if (frame_seen && target != depth) begin
          events[COUNTER_SLIP].add(cycle, 1);
        end
        frame_seen    = 1'b1;
        pending_depth = target;
      end

      // Depth change at a slot boundary
      if (phase == 0 && pending_depth != NO_DEPTH) begin
        depth         = pending_depth;
        pending_depth = NO_DEPTH;
      end

      // Buffer output
      case (depth)
        0:       output_word = input_word;
        1:       output_word = buffer1;
        default: output_word = buffer2;
      endcase
      buffer2 = buffer1;
      buffer1 = input_word;

      // Slot assembly
      if (phase == 0) begin
        slot_config = registers;
        slot_row    = '0;
        slot_good   = '0;
      end
      good = output_word.valid && (output_word.frame == (phase == 0));
      slot_good[phase] = good;
      slot_row[256*phase +: 256] = output_word.data & ~slot_config.mask[256*phase +: 256];

      if (phase == 2) begin
        evaluate(cycle);
      end
    endfunction

    // ------------------------------------------------------------------------
    // One crossing through the ring and the pattern search
    // ------------------------------------------------------------------------
    function void evaluate(int cycle);
      bit        cancel = !(&slot_good);
      row_t      row;
      config_t   settings = slot_config;
      int        lateness [CLASSES];
      bit        valid    [CLASSES];
      row_t      newer    [CLASSES];
      row_t      older    [CLASSES];
      bit [31:0] result;

      row = cancel ? '0 : slot_row;
      lateness[0] = 0;
      lateness[1] = int'(settings.lateness1);
      lateness[2] = int'(settings.lateness2);

      // Fill count restarts with a new lateness
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        if (lateness[class_index] != class_lateness[class_index]) begin
          rows_low[class_index]       = 0;
          rows_high[class_index]      = 0;
          class_lateness[class_index] = lateness[class_index];
        end
      end

      // Ring write of row n
      if (!bist_active) begin
        int index = slot_number % RING_DEPTH;
        ring_row[index]    = row;
        ring_digest[index] = row_digest(row);
        ring_inject[index] = settings.control[0];
        ring_open[index]   = 1'b0;
        ring_slot[index]   = slot_number;
        for (int class_index = 1; class_index < CLASSES; class_index++) begin
          if (rows_low[class_index] < COUNT_LIMIT) begin
            rows_low[class_index]++;
          end
          if (rows_high[class_index] < COUNT_LIMIT) begin
            rows_high[class_index]++;
          end
        end
      end

      if (cancel) begin
        events[COUNTER_EMPTY].add(cycle, 1);
      end

      // Class rows
      valid[0] = 1'b1;
      newer[0] = row;
      older[0] = live_previous;
      for (int class_index = 1; class_index < CLASSES; class_index++) begin
        valid[class_index] = !bist_active && rows_low[class_index] >= lateness[class_index] + 2;
        if (!bist_active && rows_low[class_index] < lateness[class_index] + 2 && rows_high[class_index] >= lateness[class_index] + 2) begin
          ring_fault = 1'b1;
        end
        newer[class_index] = '0;
        older[class_index] = '0;
        if (valid[class_index]) begin
          newer[class_index] = ring_read(slot_number - lateness[class_index]);
          older[class_index] = ring_read(slot_number - 1 - lateness[class_index]);
          if (ring_inject[(slot_number - lateness[class_index]) % RING_DEPTH]) begin
            events[COUNTER_PARITY].add(cycle, BANK_EVENTS);
          end
        end
      end

      result = search(settings, valid, newer, older);
      expect_cycle.push_back(cycle);
      expect_data.push_back(result);
      expect_cancel.push_back(cancel);

      live_previous = row;
      slot_number++;
    endfunction

    // A row with a parity error reads as zero in every bank
    function row_t ring_read(int slot);
      int index = slot % RING_DEPTH;
      if (ring_slot[index] != slot) begin
        ring_fault = 1'b1;
        return '0;
      end
      if (ring_open[index]) begin
        ring_fault = 1'b1;
      end
      return ring_inject[index] ? '0 : ring_row[index];
    endfunction

    // ------------------------------------------------------------------------
    // Pattern search, per-key best and the two best keys
    // ------------------------------------------------------------------------
    function bit [31:0] search(config_t settings, bit valid [CLASSES], row_t newer [CLASSES], row_t older [CLASSES]);
      int        best_rank [STRIPS];
      int        first_key;
      int        second_key;
      bit [15:0] first_primitive;
      bit [15:0] second_primitive;

      for (int key = 0; key < STRIPS; key++) begin
        best_rank[key] = 0;
      end

      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        layer_t hits [LAYERS];
        int     threshold = int'(settings.threshold[3*class_index +: 3]);
        if (!valid[class_index]) begin
          continue;
        end

        // Offset picks the newer or older row per layer
        for (int layer = 0; layer < LAYERS; layer++) begin
          bit use_older = settings.offset[6*class_index + layer];
          hits[layer] = layer_of(use_older ? older[class_index] : newer[class_index], layer);
        end

        for (int template_index = 0; template_index < NUM_TEMPLATES; template_index++) begin
          layer_t sum0 = '0;
          layer_t sum1 = '0;
          layer_t sum2 = '0;
          layer_t any_hit;

          // Matching layers counted per key, bit-sliced
          for (int layer = 0; layer < LAYERS; layer++) begin
            layer_t matched = spread(hits[layer], centre(template_index, layer));
            layer_t carry0  = sum0 & matched;
            layer_t carry1 = sum1 & carry0;
            sum0 = sum0 ^ matched;
            sum1 = sum1 ^ carry0;
            sum2 = sum2 ^ carry1;
          end
          any_hit = sum0 | sum1 | sum2;
          if (any_hit == '0) begin
            continue;
          end

          // Threshold of the class, then the per-key best
          for (int key = 0; key < STRIPS; key++) begin
            int count;
            int candidate;
            if (!any_hit[key]) begin
              continue;
            end
            count = 4 * int'(sum2[key]) + 2 * int'(sum1[key]) + int'(sum0[key]);
            if (count < threshold) begin
              continue;
            end
            candidate = rank(count, template_index, class_index);
            if (candidate > best_rank[key]) begin
              best_rank[key] = candidate;
            end
          end
        end
      end

      // Two best keys, the lower key first on a tie
      first_key  = -1;
      second_key = -1;
      for (int key = 0; key < STRIPS; key++) begin
        if (best_rank[key] < 64) begin
          continue;
        end
        if (first_key < 0 || best_rank[key] > best_rank[first_key]) begin
          second_key = first_key;
          first_key  = key;
        end
        else if (second_key < 0 || best_rank[key] > best_rank[second_key]) begin
          second_key = key;
        end
      end

      first_primitive  = first_key < 0 ? 16'h0000 : encode(best_rank[first_key], first_key);
      second_primitive = second_key < 0 ? 16'h0000 : encode(best_rank[second_key], second_key);
      return {second_primitive, first_primitive};
    endfunction

    function bit [15:0] encode(int rank_value, int key);
      int count          = rank_value / 64;
      int template_index = 7 - (rank_value % 64) / 4;
      int class_index    = 3 - rank_value % 4;
      return primitive_word(count, template_index, class_index, key);
    endfunction

  endclass

endpackage
