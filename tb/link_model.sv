package link_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import lphy_ref::*;

  typedef struct {
    logic [1023:0] data;
    logic [15:0]   on;
  } vector_t;

  class link_model;

    // RETIMER
    vector_t     fifo[$];
    int          target_fill;
    bit          primed;
    int          drops_this_set;
    int          adds_this_set;
    longint      added_words;
    longint      dropped_words;
    int          max_fill;

    // SKEW, FIXED PER RUN
    int          skew_words[LANES];
    int          skew_bytes[LANES];
    logic [63:0] history_word[LANES][10];
    logic        history_on[LANES][10];

    // PRECODING
    logic        previous_bit[LANES];

    // FAULT INJECTION
    bit          corrupt_armed;
    int          corrupt_lane;
    longint      corrupted_sets;
    int          pause_left;              // cycles with pipe_rx_valid low on every lane
    int          gap_period;              // short gaps that starve every lane
    int          gap_left;
    bit          muted[LANES];
    bit          word_armed;
    int          word_lane;
    longint      corrupted_words;
    logic [15:0] swap_lanes;              // lanes whose next SKP_END after an EIEOS becomes a SKP word
    bit          swap_after_eieos;
    longint      swapped_sets;

    // WORDS ON POWERED-DOWN LANES
    // A lane that was seen in P1 gets valid words until its own words return
    // after a power-up. Mode 1 repeats an EIEOS, mode 2 repeats off_word.
    int          off_mode;
    logic [63:0] off_word;
    int          off_phase;
    bit          powered_down[LANES];
    bit          off_words_on[LANES];

    // WIDTH MARKERS
    longint      marker_words;            // WMARK words on lane 0 passed to the receiver

    // FAR END
    // Once armed, the receive lanes take full-rate x16 flits of the far end's own
    // from the next SKP ordered set on our lanes on, in place of our transmit lanes.
    bit          far_armed;
    bit          far_on;
    int          far_since_skp;
    int          far_os_word;             // word of the far end's SKP ordered set, -1 in data
    bit          far_second;
    logic [22:0] far_scrambler[LANES];
    bit          far_beat_new;            // a far-end beat entered the link in this cycle
    logic [1023:0] far_beat_data;
    bit          far_beat_second;
    logic [63:0] previous_lane_zero;

    function new();
      target_fill = 16;
      primed = 0;
      drops_this_set = 0;
      adds_this_set = 0;
      added_words = 0;
      dropped_words = 0;
      max_fill = 0;
      corrupt_armed = 0;
      corrupt_lane = 0;
      corrupted_sets = 0;
      pause_left = 0;
      gap_period = 0;
      gap_left = 0;
      marker_words = 0;
      word_armed = 0;
      word_lane = 0;
      corrupted_words = 0;
      swap_lanes = '0;
      swap_after_eieos = 0;
      swapped_sets = 0;
      off_mode = 0;
      off_word = '0;
      off_phase = 0;
      far_armed = 0;
      far_on = 0;
      far_since_skp = 0;
      far_os_word = -1;
      far_second = 0;
      far_beat_new = 0;
      previous_lane_zero = '0;
      for (int l = 0; l < LANES; l++) begin
        far_scrambler[l] = seed_of(l) ^ 23'h2A5A5A;
        muted[l] = 0;
        powered_down[l] = 0;
        off_words_on[l] = 0;
        skew_words[l] = 0;
        skew_bytes[l] = 0;
        previous_bit[l] = 1'b0;
        for (int d = 0; d < 10; d++) begin
          history_word[l][d] = '0;
          history_on[l][d] = 1'b0;
        end
      end
    endfunction

    function void set_skew(int lane, int words, int bytes);
      skew_words[lane] = words;
      skew_bytes[lane] = bytes;
    endfunction

    // Largest lane-to-lane skew in whole aligned words, as the receiver sees it.
    function int skew_span();
      int low;
      int high;
      low = 99;
      high = 0;
      for (int l = 0; l < LANES; l++) begin
        int d;
        d = skew_words[l] + (skew_bytes[l] != 0);
        if (d < low) low = d;
        if (d > high) high = d;
      end
      return high - low;
    endfunction

    function void corrupt_next_skp_end(int lane);
      corrupt_armed = 1;
      corrupt_lane = lane;
    endfunction

    // The next DATA word of the lane, in a cycle where every powered lane sends
    // DATA, arrives as a SKP word.
    function void corrupt_next_data(int lane);
      word_armed = 1;
      word_lane = lane;
    endfunction

    // After the next EIEOS, the SKP_END of the given lanes arrives as a SKP word,
    // so those lanes pass that SKP ordered set without a stop.
    function void swap_next_skp_end(logic [15:0] lanes);
      swap_lanes = lanes;
      swap_after_eieos = 0;
    endfunction

    function void words_when_off(int mode, logic [63:0] word = '0);
      off_mode = mode;
      off_word = word;
      off_phase = 0;
      if (mode == 0) begin
        for (int l = 0; l < LANES; l++) off_words_on[l] = 0;
      end
    endfunction

    // Words are held back during a pause, never lost.
    function void pause(int cycles);
      pause_left = cycles;
    endfunction

    // Every lane gets one word in each gap_period cycles for the given span. The gaps
    // stay shorter than the receiver's idle detection, so the buffers run dry while
    // the lanes still count as active.
    function void starve(int period, int cycles);
      gap_period = period;
      gap_left = cycles;
    endfunction

    // CLK_CORE SIDE
    function void push_core(logic [1023:0] raw, logic [15:0] idle, logic [31:0] powerdown,
                            logic [15:0] precoding);
      vector_t v;
      for (int l = 0; l < LANES; l++) begin
        logic [63:0] word;
        logic        on;
        word = raw[64*l +: 64];
        on = (idle[l] === 1'b0) && (powerdown[2*l +: 2] === PD_P0) && !$isunknown(word);
        if ($isunknown(word)) word = '0;
        v.data[64*l +: 64] = precoding[l] ? undo_precode(word, previous_bit[l]) : word;
        v.on[l] = on;
        if (!on) v.data[64*l +: 64] = '0;
        powered_down[l] = (powerdown[2*l +: 2] === PD_P1);
        previous_bit[l] = word[63];
      end
      if (far_armed && v.on[0] && v.data[63:0] === SKP_WORD && previous_lane_zero !== SKP_WORD) begin
        far_armed = 0;
        far_on = 1;
        far_os_word = 0;
      end
      previous_lane_zero = v.on[0] ? v.data[63:0] : '0;
      far_beat_new = 0;
      if (far_on) v = far_vector();
      fifo.push_back(v);
      if (fifo.size() > max_fill) max_fill = fifo.size();
    endfunction

    // One cycle of the far end: a SKP ordered set once SKP_INTERVAL cycles have
    // passed at a flit boundary, else a data beat.
    function vector_t far_vector();
      vector_t v;
      v.on = '1;
      if (far_os_word < 0 && far_since_skp >= SKP_INTERVAL && !far_second) far_os_word = 0;
      if (far_os_word >= 0) begin
        for (int l = 0; l < LANES; l++) begin
          v.data[64*l +: 64] = (far_os_word == 3) ? skp_end_word(far_scrambler[l], 0) : SKP_WORD;
        end
        far_os_word = (far_os_word == 3) ? -1 : far_os_word + 1;
        if (far_os_word < 0) far_since_skp = 0;
        return v;
      end
      for (int i = 0; i < 32; i++) far_beat_data[32*i +: 32] = $urandom;
      for (int l = 0; l < LANES; l++) begin
        v.data[64*l +: 64] = stripe_word(far_beat_data, 0, l, 0) ^ scramble_key(far_scrambler[l]);
        far_scrambler[l] = scramble_next(far_scrambler[l]);
      end
      far_beat_new = 1;
      far_beat_second = far_second;
      far_second = !far_second;
      far_since_skp++;
      return v;
    endfunction

    function bit is_skp(vector_t v);
      bit any;
      any = 0;
      for (int l = 0; l < LANES; l++) begin
        if (v.on[l]) begin
          if (v.data[64*l +: 64] !== SKP_WORD) return 0;
          any = 1;
        end
      end
      return any;
    endfunction

    // CLK_RX SIDE
    // SKP words are added or dropped on every lane at once. At least one SKP word is
    // left in each ordered set, unless a long backlog is being worked off, and then
    // a set may lose all three.
    function void pop_rx(output logic [1023:0] data, output logic [15:0] valid);
      vector_t v;
      bit      stay;
      bit      hold;

      // PAUSES
      hold = 0;
      if (pause_left > 0) begin
        pause_left--;
        hold = 1;
      end else if (gap_left > 0) begin
        gap_left--;
        hold = (gap_left % gap_period) != 0;
      end
      if (hold) begin
        for (int i = 0; i < 32; i++) data[32*i +: 32] = $urandom;
        valid = '0;
        return;
      end

      if (!primed && fifo.size() >= target_fill) primed = 1;
      if (!primed) begin
        v.data = '0;
        v.on = '0;
      end else if (fifo.size() == 0) begin
        fail("link model retimer ran empty");
        primed = 0;
        v.data = '0;
        v.on = '0;
      end else begin
        if (fifo.size() > target_fill + 1 && fifo.size() > 1 && is_skp(fifo[0]) &&
            ((drops_this_set < 2 && is_skp(fifo[1])) || fifo.size() > target_fill + 8)) begin
          void'(fifo.pop_front());
          drops_this_set++;
          dropped_words++;
        end
        stay = is_skp(fifo[0]) && fifo.size() < target_fill && adds_this_set < 3;
        if (stay) begin
          v = fifo[0];
          adds_this_set++;
          added_words++;
        end else begin
          v = fifo.pop_front();
        end
        if (!is_skp(v)) begin
          drops_this_set = 0;
          adds_this_set = 0;
        end
        if (v.on[0] && classify(v.data[63:0]) == K_WMARK) marker_words++;
        if (corrupt_armed && v.on[corrupt_lane] &&
            classify(v.data[64*corrupt_lane +: 64]) == K_SKP_END) begin
          v.data[64*corrupt_lane +: 8] = 8'h00;
          corrupt_armed = 0;
          corrupted_sets++;
        end
        if (word_armed && v.on[word_lane]) begin
          bit all_data;
          all_data = 1;
          for (int l = 0; l < LANES; l++) begin
            if (v.on[l] && classify(v.data[64*l +: 64]) != K_DATA) all_data = 0;
          end
          if (all_data) begin
            v.data[64*word_lane +: 64] = SKP_WORD;
            word_armed = 0;
            corrupted_words++;
          end
        end
        if (swap_lanes != '0) begin
          bit swapped;
          swapped = 0;
          for (int l = 0; l < LANES; l++) begin
            if (v.on[l] && classify(v.data[64*l +: 64]) == K_EIEOS_1) swap_after_eieos = 1;
            if (swap_after_eieos && swap_lanes[l] && v.on[l] && classify(v.data[64*l +: 64]) == K_SKP_END) begin
              v.data[64*l +: 64] = SKP_WORD;
              swapped = 1;
            end
          end
          if (swapped) begin
            swap_lanes = '0;
            swapped_sets++;
          end
        end
      end

      // PER-LANE SKEW
      off_phase++;
      for (int l = 0; l < LANES; l++) begin
        logic [63:0] current;
        logic [63:0] older;
        int d;
        int b;
        for (int k = 9; k > 0; k--) begin
          history_word[l][k] = history_word[l][k-1];
          history_on[l][k] = history_on[l][k-1];
        end
        history_word[l][0] = v.data[64*l +: 64];
        history_on[l][0] = v.on[l];
        d = skew_words[l];
        b = skew_bytes[l];
        current = history_on[l][d] ? history_word[l][d] : '0;
        older = history_on[l][d+1] ? history_word[l][d+1] : '0;
        if (b == 0) begin
          data[64*l +: 64] = current;
          valid[l] = history_on[l][d];
        end else begin
          data[64*l +: 64] = (current << (8 * b)) | (older >> (64 - 8 * b));
          valid[l] = history_on[l][d] | history_on[l][d+1];
        end
        if (valid[l]) off_words_on[l] = 0;
        else if (off_mode != 0 && powered_down[l]) off_words_on[l] = 1;
        if (off_words_on[l]) begin
          data[64*l +: 64] = (off_mode == 2) ? off_word : (off_phase % 2 == 0) ? EIEOS_0_WORD : EIEOS_1_WORD;
          valid[l] = 1'b1;
        end
        if (muted[l]) begin
          data[64*l +: 64] = {$urandom, $urandom};
          valid[l] = 1'b0;
        end
      end
    endfunction

  endclass

endpackage
