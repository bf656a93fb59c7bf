// ----------------------------------------------------------------------------
// clct_tb_pkg.sv  Testbench tracker and stimulus for the trigger core
// ----------------------------------------------------------------------------
package clct_tb_pkg;

  import clct_model_pkg::*;

  // ==========================================================================
  // Timing facts taken from the ports
  // ==========================================================================
  // prim_valid rises 12 cycles after the output cycle that holds word 2
  localparam int PRIMITIVE_DELAY  = 12;
  // First R0 cycle whose word the core may take, after the rst_n release
  localparam int ACCEPT_FIRST     = 1;
  localparam int ACCEPT_LAST      = 6;
  // Counter increments may trail the model's event by this many cycles
  localparam int COUNTER_DELAY    = 16;
  // Window around a reset release in which counters may still restart
  localparam int RESET_CLEAR_LATE = 8;
  // Cycles after the abort of a transfer in which the core may still act
  localparam int ABORT_MARGIN     = 8;
  // Slot starts (output phase 0) that BIST entry and exit may first reach
  localparam int ENTRY_EARLY      = -8;
  localparam int ENTRY_LATE       = 8;
  localparam int EXIT_EARLY       = -6;
  localparam int EXIT_LATE        = 14;
  localparam int HYPOTHESIS_LIMIT = 1024;
  localparam int PIN_HISTORY      = 256;
  // Above this many hypotheses, merges blur counts and fill counts into ranges
  localparam int BLUR_LIMIT       = 32;
  // Counter events older than this are folded together, every so many cycles
  localparam int COMPACT_AGE      = 200;
  localparam int COMPACT_CYCLES   = 192;

  // State of an APB write as the bench saw it
  typedef enum int {
    WRITE_FLIGHT  = 0,
    WRITE_DONE    = 1,
    WRITE_ERROR   = 2,
    WRITE_ABORTED = 3,
    WRITE_VOID    = 4
  } write_state_t;

  typedef struct {
    int           id;
    bit [11:0]    address;
    bit [31:0]    data;
    int           start;
    int           finish;
    int           abort_cycle;
    write_state_t state;
  } write_record_t;

  // A write as one hypothesis took it
  localparam int TAKEN_PENDING = 0;
  localparam int TAKEN_APPLIED = 1;
  localparam int TAKEN_SAME    = 2;
  localparam int TAKEN_NEVER   = 3;

  // ==========================================================================
  // One hypothesis: the model and the choices that the ports leave open
  // ==========================================================================
  class clct_hypothesis;
    clct_model model;
    int        accept_from;
    int        taken [int];
    bit        bist_entered;
    bit        bist_left;
    string     story;

    function new();
      model        = new();
      accept_from  = 0;
      bist_entered = 1'b0;
      bist_left    = 1'b0;
      story        = "";
    endfunction

    function clct_hypothesis copy();
      clct_hypothesis twin = new();
      twin.model        = model.copy();
      twin.accept_from  = accept_from;
      twin.taken        = taken;
      twin.bist_entered = bist_entered;
      twin.bist_left    = bist_left;
      twin.story        = story;
      return twin;
    endfunction
  endclass

  // ==========================================================================
  // Tracker: runs every live hypothesis and prunes those that the ports refute
  // ==========================================================================
  class clct_tracker;

    clct_hypothesis hypotheses [$];

    // Hit pins by cycle
    word_t         pin_word  [PIN_HISTORY];
    int            pin_cycle [PIN_HISTORY];

    // Grid
    bit            phase_known;
    int            phase_residue;
    int            next_cycle;
    int            release_cycle;
    bit            in_reset;

    // APB writes and counter clears
    write_record_t writes [$];
    int            next_write_id;
    int            clear_first [COUNTERS];
    int            clear_last  [COUNTERS];

    // Memory BIST pins
    int            bist_rise;
    int            bist_fall;

    // Results
    string         failure;
    bit            trace;
    int            most_hypotheses;
    int            compared;
    int            compared_nonzero;
    int            class_seen [3];
    int            cancelled_seen;

    function new();
      for (int index = 0; index < PIN_HISTORY; index++) begin
        pin_word[index]  = '0;
        pin_cycle[index] = -1;
      end
      phase_known       = 1'b0;
      phase_residue     = 0;
      next_cycle        = 0;
      release_cycle     = 0;
      in_reset          = 1'b1;
      next_write_id     = 0;
      bist_rise         = -1;
      bist_fall         = -1;
      failure           = "";
      trace             = $test$plusargs("trace");
      most_hypotheses   = 1;
      compared          = 0;
      compared_nonzero  = 0;
      cancelled_seen    = 0;
      for (int index = 0; index < 3; index++) begin
        class_seen[index] = 0;
      end
      for (int index = 0; index < COUNTERS; index++) begin
        clear_first[index] = 0;
        clear_last[index]  = 0;
      end
      hypotheses.delete();
      begin
        clct_hypothesis first = new();
        hypotheses.push_back(first);
      end
    endfunction

    function void fail(string reason);
      if (failure == "") begin
        failure = reason;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Pins and grid
    // ------------------------------------------------------------------------
    function void record_pin(int cycle, word_t word);
      pin_word[cycle % PIN_HISTORY]  = word;
      pin_cycle[cycle % PIN_HISTORY] = cycle;
    endfunction

    function word_t pin_at(int cycle);
      word_t idle = '0;
      if (cycle < 0 || pin_cycle[cycle % PIN_HISTORY] != cycle) begin
        fail($sformatf("bench: hit pin history lost cycle %0d", cycle));
        return idle;
      end
      return pin_word[cycle % PIN_HISTORY];
    endfunction

    // Grid phase of an output cycle; phase 2 where prim_valid is 12 cycles later
    function int phase_of(int cycle);
      return ((cycle - phase_residue + 2) % 3 + 3) % 3;
    endfunction

    // What R0 holds in an output cycle, as this hypothesis takes the reset release
    function word_t input_of(clct_hypothesis hypothesis, int cycle);
      word_t idle = '0;
      if (cycle < hypothesis.accept_from) begin
        return idle;
      end
      return pin_at(cycle - 1);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void core_reset(int cycle);
      clct_hypothesis survivor = hypotheses[0];
      survivor.model.reset();
      survivor.taken.delete();
      survivor.bist_entered = 1'b0;
      survivor.bist_left    = 1'b0;
      survivor.story        = "";
      hypotheses.delete();
      hypotheses.push_back(survivor);
      foreach (writes[index]) begin
        if (writes[index].state != WRITE_ERROR) begin
          writes[index].state = WRITE_VOID;
        end
      end
      bist_rise   = -1;
      bist_fall   = -1;
      in_reset    = 1'b1;
      phase_known = 1'b0;
    endfunction

    // One hypothesis for each cycle in which the core may take its first word
    function void core_release(int cycle);
      clct_hypothesis base = hypotheses[0];
      hypotheses.delete();
      for (int first = cycle + ACCEPT_FIRST; first <= cycle + ACCEPT_LAST; first++) begin
        clct_hypothesis twin = base.copy();
        twin.accept_from = first;
        twin.story       = $sformatf("first word in R0 at %0d", first);
        hypotheses.push_back(twin);
      end
      release_cycle = cycle;
      next_cycle    = cycle + 1;
      in_reset      = 1'b0;
      for (int counter = 0; counter < COUNTERS; counter++) begin
        clear_first[counter] = cycle - 4;
        clear_last[counter]  = cycle + RESET_CLEAR_LATE;
      end
    endfunction

    function void lock_phase(int primitive_cycle);
      phase_residue = primitive_cycle % 3;
      phase_known   = 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Model time
    // ------------------------------------------------------------------------
    function void advance(int cycle);
      if (!phase_known || in_reset) begin
        return;
      end
      while (next_cycle <= cycle) begin
        int phase = phase_of(next_cycle);
        if (phase == 0) begin
          settle_all(next_cycle);
        end
        if (phase == 2) begin
          split_open();
        end
        foreach (hypotheses[index]) begin
          hypotheses[index].model.step(next_cycle, phase, input_of(hypotheses[index], next_cycle));
          if (hypotheses[index].model.ambiguous) begin
            fail($sformatf("bench: frame sequence near cycle %0d has no single outcome", next_cycle));
          end
          if (hypotheses[index].model.ring_fault) begin
            fail($sformatf("model: a class read an unwritten row or had an open fill count near cycle %0d", next_cycle));
          end
        end
        if (phase == 2) begin
          if (trace) begin
            clct_model model = hypotheses[0].model;
            $display("trace slot %0d at %0d: depth %0d cancel %0b expect %08h, %0d hypotheses (%s)", model.slot_number - 1,
                     next_cycle, model.depth, model.expect_cancel[$], model.expect_data[$], hypotheses.size(), hypotheses[0].story);
          end
          merge();
          if (next_cycle % COMPACT_CYCLES == 0) begin
            compact();
          end
        end
        next_cycle++;
      end
    endfunction

    // Decisions at the start of a slot, forking where the ports allow both
    function void settle_all(int cycle);
      clct_hypothesis work [$];
      clct_hypothesis done [$];
      work = hypotheses;
      while (work.size() > 0) begin
        clct_hypothesis hypothesis = work[0];
        work.delete(0);
        settle(hypothesis, cycle, work);
        done.push_back(hypothesis);
        if (done.size() + work.size() > HYPOTHESIS_LIMIT) begin
          fail($sformatf("bench: more than %0d hypotheses at cycle %0d", HYPOTHESIS_LIMIT, cycle));
          break;
        end
      end
      hypotheses = done;
      if (hypotheses.size() > most_hypotheses) begin
        most_hypotheses = hypotheses.size();
      end
    endfunction

    function void settle(clct_hypothesis hypothesis, int cycle, ref clct_hypothesis work [$]);
      word_t input_word = input_of(hypothesis, cycle);
      int    depth      = hypothesis.model.peek_depth(0, input_word);
      int    first_pin  = cycle - 1 - depth;
      int    last_pin   = first_pin + 2;

      // Writes in order: a later one never overtakes an earlier one
      foreach (writes[index]) begin
        write_record_t record = writes[index];
        int            taken;
        if (!hypothesis.taken.exists(record.id)) begin
          hypothesis.taken[record.id] = TAKEN_PENDING;
        end
        taken = hypothesis.taken[record.id];
        if (taken != TAKEN_PENDING) begin
          continue;
        end
        if (record.state == WRITE_VOID || record.state == WRITE_ERROR) begin
          hypothesis.taken[record.id] = TAKEN_NEVER;
          continue;
        end
        if (!hypothesis.model.write_changes(record.address, record.data)) begin
          hypothesis.taken[record.id] = TAKEN_SAME;
          continue;
        end
        if (last_pin < record.start) begin
          break;
        end
        if (record.state == WRITE_DONE && first_pin > record.finish) begin
          apply(hypothesis, record, cycle);
          continue;
        end
        if (record.state == WRITE_ABORTED && first_pin > record.abort_cycle + ABORT_MARGIN) begin
          hypothesis.taken[record.id] = TAKEN_NEVER;
          continue;
        end
        begin
          clct_hypothesis twin = hypothesis.copy();
          apply(twin, record, cycle);
          work.push_back(twin);
        end
        break;
      end

      // Memory BIST entry and exit
      if (bist_rise >= 0 && !hypothesis.bist_entered) begin
        if (cycle > bist_rise + ENTRY_LATE) begin
          enter(hypothesis, cycle);
        end
        else if (cycle >= bist_rise + ENTRY_EARLY) begin
          clct_hypothesis twin = hypothesis.copy();
          enter(twin, cycle);
          work.push_back(twin);
        end
      end
      else if (bist_fall >= 0 && hypothesis.bist_entered && !hypothesis.bist_left) begin
        if (cycle > bist_fall + EXIT_LATE) begin
          leave(hypothesis, cycle);
        end
        else if (cycle >= bist_fall + EXIT_EARLY) begin
          clct_hypothesis twin = hypothesis.copy();
          leave(twin, cycle);
          work.push_back(twin);
        end
      end
    endfunction

    // A delayed class whose validity is open, or a row whose parity is open,
    // splits the hypothesis in two
    function void split_open();
      clct_hypothesis done [$];
      clct_hypothesis work [$] = hypotheses;
      while (work.size() > 0) begin
        clct_hypothesis hypothesis = work[0];
        int             class_index;
        int             slot;
        work.delete(0);
        class_index = hypothesis.model.open_class();
        slot        = class_index > 0 ? -1 : hypothesis.model.open_row();
        if (class_index > 0) begin
          clct_hypothesis twin = hypothesis.copy();
          twin.model.settle_class(class_index, 1'b1);
          hypothesis.model.settle_class(class_index, 1'b0);
          work.push_back(twin);
          work.push_back(hypothesis);
        end
        else if (slot >= 0) begin
          clct_hypothesis twin = hypothesis.copy();
          twin.model.settle_row(slot, 1'b1);
          hypothesis.model.settle_row(slot, 1'b0);
          work.push_back(twin);
          work.push_back(hypothesis);
        end
        else begin
          done.push_back(hypothesis);
        end
      end
      hypotheses = done;
    endfunction

    function void apply(clct_hypothesis hypothesis, write_record_t record, int cycle);
      hypothesis.model.write_register(record.address, record.data);
      hypothesis.taken[record.id] = TAKEN_APPLIED;
      hypothesis.story = {hypothesis.story, $sformatf(", write %0d from slot at %0d", record.id, cycle)};
    endfunction

    function void enter(clct_hypothesis hypothesis, int cycle);
      hypothesis.model.enter_bist();
      hypothesis.bist_entered = 1'b1;
      hypothesis.story = {hypothesis.story, $sformatf(", BIST from slot at %0d", cycle)};
    endfunction

    function void leave(clct_hypothesis hypothesis, int cycle);
      hypothesis.model.leave_bist();
      hypothesis.bist_left = 1'b1;
      hypothesis.story = {hypothesis.story, $sformatf(", ring from slot at %0d", cycle)};
    endfunction

    // Old counter events of every hypothesis folded together
    function void compact();
      foreach (hypotheses[index]) begin
        for (int counter = 0; counter < COUNTERS; counter++) begin
          hypotheses[index].model.events[counter].compact(clear_last[counter], next_cycle - COMPACT_AGE);
        end
      end
    endfunction

    // Drop hypotheses that can no longer differ at the ports
    function void merge();
      clct_hypothesis kept [$];
      bit accept_open = next_cycle <= release_cycle + ACCEPT_LAST + 3;
      bit blur        = hypotheses.size() > BLUR_LIMIT;
      foreach (hypotheses[index]) begin
        bit twin_found = 1'b0;
        foreach (kept[other]) begin
          if (accept_open && kept[other].accept_from != hypotheses[index].accept_from) continue;
          if (kept[other].bist_entered != hypotheses[index].bist_entered) continue;
          if (kept[other].bist_left != hypotheses[index].bist_left) continue;
          if (!same_writes(kept[other], hypotheses[index])) continue;
          if (!blur && !kept[other].model.same_detail(hypotheses[index].model)) continue;
          begin
            string reason = kept[other].model.difference(hypotheses[index].model);
            if (reason == "") begin
              kept[other].model.absorb(hypotheses[index].model);
              twin_found = 1'b1;
              break;
            end
            if (trace) begin
              $display("trace hypotheses %0d and %0d differ in %s", other, index, reason);
            end
          end
        end
        if (!twin_found) begin
          kept.push_back(hypotheses[index]);
        end
      end
      hypotheses = kept;
    endfunction

    // Open writes must be open in both
    function bit same_writes(clct_hypothesis first, clct_hypothesis second);
      foreach (writes[index]) begin
        int id = writes[index].id;
        bit open_first  = !first.taken.exists(id) || first.taken[id] == TAKEN_PENDING;
        bit open_second = !second.taken.exists(id) || second.taken[id] == TAKEN_PENDING;
        if (open_first != open_second) begin
          return 1'b0;
        end
        if (!open_first && (first.taken[id] == TAKEN_APPLIED) != (second.taken[id] == TAKEN_APPLIED) && writes[index].state == WRITE_FLIGHT) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Writes that every hypothesis has settled are forgotten
    function void forget_writes();
      while (writes.size() > 0 && writes[0].state != WRITE_FLIGHT) begin
        int  id      = writes[0].id;
        bit  settled = 1'b1;
        foreach (hypotheses[index]) begin
          if (!hypotheses[index].taken.exists(id) || hypotheses[index].taken[id] == TAKEN_PENDING) begin
            settled = 1'b0;
          end
        end
        if (!settled) begin
          break;
        end
        foreach (hypotheses[index]) begin
          hypotheses[index].taken.delete(id);
        end
        writes.delete(0);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Primitive check
    // ------------------------------------------------------------------------
    // Returns 1 when some hypothesis predicts data for the slot of this cycle
    function bit check_primitive(int cycle, bit [31:0] data);
      clct_hypothesis kept [$];
      int        slot_cycle = cycle - PRIMITIVE_DELAY;
      bit [31:0] first_expected;
      string     first_story;
      bit        cancel = 1'b0;

      first_expected = '0;
      first_story    = "";
      foreach (hypotheses[index]) begin
        clct_model model = hypotheses[index].model;
        bit [31:0] expected = '0;
        bit        slot_cancel = 1'b1;
        while (model.expect_cycle.size() > 0 && model.expect_cycle[0] < slot_cycle) begin
          model.expect_cycle.delete(0);
          model.expect_data.delete(0);
          model.expect_cancel.delete(0);
        end
        if (model.expect_cycle.size() > 0 && model.expect_cycle[0] == slot_cycle) begin
          expected    = model.expect_data[0];
          slot_cancel = model.expect_cancel[0];
          model.expect_cycle.delete(0);
          model.expect_data.delete(0);
          model.expect_cancel.delete(0);
        end
        else if (slot_cycle > release_cycle + 3) begin
          fail($sformatf("bench: no model slot for the primitive at cycle %0d", cycle));
        end
        if (index == 0) begin
          first_expected = expected;
          first_story    = hypotheses[index].story;
        end
        if (expected == data) begin
          model.slot_sent(slot_cycle, expected);
          kept.push_back(hypotheses[index]);
          cancel = slot_cancel;
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("primitive at cycle %0d (slot output phase 2 at %0d): got %08h, model %08h (%s; %0d hypotheses)",
                       cycle, slot_cycle, data, first_expected, first_story, hypotheses.size()));
        return 1'b0;
      end
      hypotheses = kept;
      compared++;
      if (data != '0) begin
        compared_nonzero++;
        if (data[8:7] < 2'd3) begin
          class_seen[data[8:7]]++;
        end
      end
      if (cancel) begin
        cancelled_seen++;
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // APB
    // ------------------------------------------------------------------------
    function int write_started(bit [11:0] address, bit [31:0] data, int cycle);
      write_record_t record;
      record.id          = next_write_id;
      record.address     = address;
      record.data        = data;
      record.start       = cycle;
      record.finish      = -1;
      record.abort_cycle = -1;
      record.state       = in_reset ? WRITE_VOID : WRITE_FLIGHT;
      writes.push_back(record);
      next_write_id++;
      return record.id;
    endfunction

    function int write_index(int id);
      foreach (writes[index]) begin
        if (writes[index].id == id) begin
          return index;
        end
      end
      return -1;
    endfunction

    // error: PSLVERR seen, wiped: a core reset came between
    function void write_finished(int id, int cycle, bit error, bit wiped);
      int index = write_index(id);
      if (index < 0) begin
        return;
      end
      writes[index].finish = cycle;
      if (writes[index].state == WRITE_VOID || wiped) begin
        writes[index].state = WRITE_VOID;
      end
      else if (error) begin
        clct_hypothesis kept [$];
        writes[index].state = WRITE_ERROR;
        foreach (hypotheses[other]) begin
          if (!hypotheses[other].taken.exists(id) || hypotheses[other].taken[id] != TAKEN_APPLIED) begin
            kept.push_back(hypotheses[other]);
          end
        end
        if (kept.size() == 0) begin
          fail($sformatf("write %0d to %03h ended with PSLVERR, yet the core used it", id, writes[index].address));
        end
        else begin
          hypotheses = kept;
        end
      end
      else begin
        writes[index].state = WRITE_DONE;
      end
      forget_writes();
    endfunction

    function void write_aborted(int id, int cycle);
      int index = write_index(id);
      if (index < 0) begin
        return;
      end
      if (writes[index].state == WRITE_FLIGHT) begin
        writes[index].state       = WRITE_ABORTED;
        writes[index].abort_cycle = cycle;
      end
    endfunction

    // Register read back: prunes the hypotheses that disagree
    function void check_read(bit [11:0] address, bit [31:0] data, int start, int finish, string what);
      clct_hypothesis kept [$];
      string expected_text = "";
      foreach (hypotheses[index]) begin
        bit ok;
        if (is_counter(address)) begin
          counter_t counter = counter_of(address);
          int low;
          int high;
          int ignored;
          hypotheses[index].model.events_between(counter, clear_last[counter], start - COUNTER_DELAY - 1, low, ignored);
          hypotheses[index].model.events_between(counter, clear_first[counter] - COUNTER_DELAY, finish, ignored, high);
          ok = int'(data) >= low && int'(data) <= high;
          if (index == 0) begin
            expected_text = $sformatf("%0d to %0d, cleared in %0d to %0d", low, high, clear_first[counter], clear_last[counter]);
          end
        end
        else begin
          bit [31:0] expected;
          clct_model view;
          // Writes acknowledged before this read began are in the register
          view = hypotheses[index].model.copy();
          foreach (writes[other]) begin
            int id = writes[other].id;
            if (writes[other].state == WRITE_DONE && writes[other].finish < start &&
                (!hypotheses[index].taken.exists(id) || hypotheses[index].taken[id] == TAKEN_PENDING)) begin
              view.write_register(writes[other].address, writes[other].data);
            end
          end
          expected = view.read_register(address);
          ok = expected == data;
          if (index == 0) begin
            expected_text = $sformatf("%08h", expected);
          end
        end
        if (ok) begin
          kept.push_back(hypotheses[index]);
        end
      end
      if (kept.size() == 0) begin
        fail($sformatf("%s: read %03h gave %08h, model %s (cycles %0d to %0d)", what, address, data, expected_text, start, finish));
        return;
      end
      hypotheses = kept;
    endfunction

    function void counter_cleared(counter_t counter, int start, int finish);
      clear_first[counter] = start;
      clear_last[counter]  = finish;
      foreach (hypotheses[index]) begin
        hypotheses[index].model.forget_events(counter, start - 2 * COUNTER_DELAY);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------
    function void bist_entry(int cycle);
      bist_rise = cycle;
      bist_fall = -1;
      foreach (hypotheses[index]) begin
        hypotheses[index].bist_entered = 1'b0;
        hypotheses[index].bist_left    = 1'b0;
      end
    endfunction

    function void bist_exit(int cycle);
      bist_fall = cycle;
    endfunction

  endclass

  // ==========================================================================
  // Stimulus: tracks and rows
  // ==========================================================================
  class clct_traffic;

    // Row with one track: layers set in layer_mask, at the template's centres
    static function row_t track(int key, int template_index, bit [5:0] layer_mask);
      row_t row = '0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        int strip = key + centre(template_index, layer);
        if (layer_mask[layer] && strip >= 0 && strip < STRIPS) begin
          row[STRIPS*layer + strip] = 1'b1;
        end
      end
      return row;
    endfunction

    // Track in all layers that only its own key finds with all six: layers
    // alternate one half-strip below and above the template's centres
    static function row_t single_key_track(int key, int template_index);
      row_t row = '0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        int strip = key + centre(template_index, layer) + (layer % 2 == 0 ? -1 : 1);
        if (strip >= 0 && strip < STRIPS) begin
          row[STRIPS*layer + strip] = 1'b1;
        end
      end
      return row;
    endfunction

    // Track with one half-strip of jitter per layer and 3 to 6 layers
    static function row_t random_track();
      row_t     row = '0;
      int       key = $urandom_range(0, STRIPS - 1);
      int       template_index = $urandom_range(0, 6);
      bit [5:0] layer_mask;
      do begin
        layer_mask = 6'($urandom());
      end while ($countones(layer_mask) < 3);
      for (int layer = 0; layer < LAYERS; layer++) begin
        int strip = key + centre(template_index, layer) + $urandom_range(0, 2) - 1;
        if (layer_mask[layer] && strip >= 0 && strip < STRIPS) begin
          row[STRIPS*layer + strip] = 1'b1;
        end
      end
      return row;
    endfunction

    static function row_t random_row(int most_tracks, int most_noise);
      row_t row = '0;
      int   tracks = $urandom_range(0, most_tracks);
      int   noise  = $urandom_range(0, most_noise);
      repeat (tracks) begin
        row |= random_track();
      end
      repeat (noise) begin
        row[$urandom_range(0, LAYERS * STRIPS - 1)] = 1'b1;
      end
      return row;
    endfunction

    // Word p of a row: layers 2p and 2p+1
    static function word_t word_of(row_t row, int index, bit valid);
      word_t word;
      word.valid = valid;
      word.frame = valid && index == 0;
      word.data  = row[256*index +: 256];
      return word;
    endfunction

    // Invalid word with random contents, which the core must ignore
    static function word_t junk();
      word_t word;
      for (int part = 0; part < 8; part++) begin
        word.data[32*part +: 32] = $urandom();
      end
      word.valid = 1'b0;
      word.frame = 1'($urandom_range(0, 1));
      return word;
    endfunction

  endclass

endpackage
