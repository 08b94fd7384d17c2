package lphy_ref;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int LANES        = 16;
  localparam int MAX_CODE     = 4;      // x1
  localparam int SKP_INTERVAL = 512;
  localparam int TX_LATENCY   = 5;      // sampling edge to the PIPE output register, at x16
  localparam int MERGE_WINDOW = 8;      // a status request this recent may share a packet
  localparam int FIELD_WINDOW = 48;     // status fields may lag a change by this many cycles
  localparam int STATUS_TIMEOUT  = 1600;
  localparam int READY_TIMEOUT   = 2600;
  localparam int POWER_ON_SLACK  = 64;
  localparam int IDLE_SLACK      = 2;
  localparam int POWER_OFF_LIMIT = 1500;
  localparam int EIEOS_SLACK     = 24;
  localparam int MAX_PENDING     = 6;
  localparam int ERROR_LIMIT     = 8;
  localparam int DROP_SLACK      = 8;      // beats and packets from before a drop of the link arrive this late
  localparam int RESET_EFFECT    = 3;      // edges a core reset may take to reach the ports

  // WORD CLASSES
  typedef enum int {
    K_NONE, K_DATA, K_SKP, K_SKP_END, K_EIEOS_0, K_EIEOS_1, K_WMARK
  } kind_t;

  // SLOT ITEMS
  typedef enum int {
    I_IDLE,    // ready low, nothing taken
    I_DATA,    // a data beat
    I_FILL,    // a slot without data, sent as a SKP ordered set
    I_MARK     // an accepted WIDTH, sent as a width marker
  } item_t;

  // LANE POWER ROLES
  typedef enum int {
    R_ACTIVE, R_RETURNING, R_LEAVING, R_OFF
  } role_t;

  // CONFIGURATION CODES
  localparam logic [7:0] OP_WIDTH    = 8'h01;
  localparam logic [7:0] OP_POWER_UP = 8'h02;
  localparam logic [7:0] OP_WRITE    = 8'h03;
  localparam logic [7:0] OP_STATUS   = 8'h04;
  localparam logic [7:0] OP_CLEAR    = 8'h05;

  localparam logic [7:0] REG_PRECODE        = 8'h01;
  localparam logic [7:0] REG_EIEOS_INTERVAL = 8'h02;
  localparam logic [7:0] REG_POWERUP_TIME   = 8'h03;

  localparam int EV_STATUS_REPLY = 1;
  localparam int EV_LANES_READY  = 2;
  localparam int EV_SWITCHED     = 3;
  localparam int EV_REFUSED      = 4;
  localparam int EV_LINK_UP      = 5;

  // LANE COUNTERS
  localparam int C_DESKEW = 0;
  localparam int C_EB     = 1;
  localparam int C_GAINS  = 2;

  localparam logic [1:0] PD_P0 = 2'd0;
  localparam logic [1:0] PD_P1 = 2'd2;

  // ORDERED-SET WORDS
  localparam logic [63:0] SKP_WORD     = {8{8'hAA}};
  localparam logic [63:0] EIEOS_0_WORD = {8{8'h00}};
  localparam logic [63:0] EIEOS_1_WORD = {8{8'hFF}};

  typedef struct {
    longint        cycle;
    item_t         item;
    bit            second_half;
    logic [1023:0] data;
    bit            write_valid;    // register write carried by a FILL
    logic [7:0]    write_addr;
    logic [31:0]   write_value;
    bit            power_up;       // POWER_UP carried by a FILL
    int            code;           // marker or power-up width code
  } record_t;

  typedef struct {
    longint        seq;
    longint        cycle;          // lane cycle of the last word
    logic [1023:0] data;
    bit            second_half;
    int            code;           // transmit width code on the lanes
  } beat_t;

  typedef struct {
    longint cycle;
    longint value;
  } sample_t;

  // ERROR REPORTING
  int     errors = 0;
  longint now = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", now, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endfunction

  // SCRAMBLER
  // The LFSR is linear, so a state's keystream and 64-step successor are the XOR of
  // the contributions of its three bytes, which are tabulated once.
  logic [63:0] key_table  [3][256];
  logic [22:0] next_table [3][256];

  function automatic void scramble_step64(input logic [22:0] start, output logic [63:0] key,
                                          output logic [22:0] next);
    logic [22:0] s;
    s = start;
    for (int i = 0; i < 64; i++) begin
      key[i] = s[22];
      s = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]};
    end
    next = s;
  endfunction

  function automatic void build_tables();
    logic [22:0] s;
    logic [63:0] key;
    logic [22:0] next;
    for (int part = 0; part < 3; part++) begin
      for (int v = 0; v < 256; v++) begin
        s = 23'(v) << (8 * part);
        scramble_step64(s, key, next);
        key_table[part][v]  = key;
        next_table[part][v] = next;
      end
    end
  endfunction

  function automatic logic [63:0] scramble_key(logic [22:0] s);
    return key_table[0][s[7:0]] ^ key_table[1][s[15:8]] ^ key_table[2][{1'b0, s[22:16]}];
  endfunction

  function automatic logic [22:0] scramble_next(logic [22:0] s);
    return next_table[0][s[7:0]] ^ next_table[1][s[15:8]] ^ next_table[2][{1'b0, s[22:16]}];
  endfunction

  function automatic logic [22:0] seed_of(int lane);
    return 23'h0F0F0F ^ 23'(lane);
  endfunction

  // WORD FORMATS
  function automatic logic [63:0] skp_end_word(logic [22:0] s, int code);
    return {8'hE0 + 8'(code), 1'b0, s[22:16], s[15:8], s[7:0], 32'hE1E1E1E1};
  endfunction

  function automatic logic [63:0] wmark_word(int code);
    logic [7:0] c;
    c = 8'(code);
    return {8'h2D, 8'h2D, ~c, c, 32'h2D2D2D2D};
  endfunction

  function automatic int count_bytes(logic [63:0] word, logic [7:0] value);
    int n;
    n = 0;
    for (int k = 0; k < 8; k++) begin
      if (word[8*k +: 8] === value) n++;
    end
    return n;
  endfunction

  function automatic kind_t classify(logic [63:0] word);
    if (word === SKP_WORD) return K_SKP;
    if (word === EIEOS_0_WORD) return K_EIEOS_0;
    if (word === EIEOS_1_WORD) return K_EIEOS_1;
    if (word[31:0] === 32'hE1E1E1E1 && word[55] === 1'b0 && word[63:56] >= 8'hE0 && word[63:56] <= 8'hE0 + 8'(MAX_CODE))
      return K_SKP_END;
    if (word[31:0] === 32'h2D2D2D2D && word[63:48] === 16'h2D2D && word[47:40] === ~word[39:32])
      return K_WMARK;
    return K_DATA;
  endfunction

  function automatic logic [63:0] undo_precode(logic [63:0] raw, logic previous_bit);
    return raw ^ {raw[62:0], previous_bit};
  endfunction

  // Beat byte b travels on lane b mod W as byte (b div W) mod 8 of word (b div W) div 8.
  function automatic logic [63:0] stripe_word(logic [1023:0] beat, int code, int lane, int index);
    int width;
    logic [63:0] word;
    width = LANES >> code;
    for (int k = 0; k < 8; k++) begin
      word[8*k +: 8] = beat[8 * (lane + width * (8 * index + k)) +: 8];
    end
    return word;
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      K_DATA:    return "DATA";
      K_SKP:     return "SKP";
      K_SKP_END: return "SKP_END";
      K_EIEOS_0: return "EIEOS_0";
      K_EIEOS_1: return "EIEOS_1";
      K_WMARK:   return "WMARK";
      default:   return "NONE";
    endcase
  endfunction

  // FIELD HISTORY
  // A status packet samples its fields when it is sent, a few cycles after the model
  // changes them, so every value held within the last FIELD_WINDOW cycles is accepted.
  class field_history;
    sample_t samples[$];

    function void set(longint cycle, longint value);
      sample_t s;
      if (samples.size() > 0 && samples[$].value == value) return;
      s.cycle = cycle;
      s.value = value;
      samples.push_back(s);
      while (samples.size() > 1 && samples[1].cycle < cycle - 4 * FIELD_WINDOW) begin
        void'(samples.pop_front());
      end
    endfunction

    function bit holds(longint cycle, longint value, int window);
      for (int i = samples.size() - 1; i >= 0; i--) begin
        if (samples[i].value == value) return 1;
        if (samples[i].cycle <= cycle - window) return 0;
      end
      return 0;
    endfunction

    function longint latest();
      return samples.size() > 0 ? samples[$].value : 0;
    endfunction
  endclass

  // THE MODEL
  class lphy_model;

    // PORT SIDE
    record_t     records[$];
    bit          port_mid_flit;
    int          port_code;               // transmit width decided at the port
    int          ready_code;              // widest width whose lanes are ready
    int          powerup_target;
    longint      protocol_errors;
    logic [7:0]  last_refused;
    longint      taken_beats;
    bit          in_core_reset;
    longint      released_at;
    longint      last_ready;
    int          last_ready_gap;          // cycles the last slot item holds the lanes
    longint      last_switch;

    // LANE SIDE
    bit          lane_started;
    kind_t       os_queue[$];
    int          mark_code;
    int          lane_code;
    int          since_skp;
    int          scheduled_count;
    int          beat_left;
    int          beat_word;
    logic [1023:0] beat;
    longint      beat_taken;
    bit          beat_second;
    bit          flit_mid;
    role_t       role[LANES];
    longint      role_deadline[LANES];
    logic [22:0] scrambler[LANES];
    bit          scrambler_known[LANES];
    logic        previous_bit[LANES];
    logic [63:0] previous_raw[LANES];
    logic [15:0] precode;
    logic [15:0] precode_next;
    logic [15:0] precode_applied;         // mask used for the last lane sample
    longint      precode_choice_at;
    bit          precode_pending;
    int          eieos_interval;
    int          powerup_time;
    bit          powerup_eieos_wait;
    longint      powerup_eieos_due;
    longint      lane_beats;
    int          max_latency;
    int          lane_delay;              // port sample to the lane sample that shows the word
    bit          revision_b;              // a switch yields to a SKP due within its flit
    bit          far_end;                 // the receive lanes carry the far end's flits, not ours
    int          collisions;              // switches that met a due SKP
    int          deferred_marks;          // revision B markers sent behind a SKP ordered set
    int          eieos_sets;
    int          fill_sets;
    int          marker_sets;
    kind_t       last_kind;

    // RECEIVE SIDE
    beat_t       expected[$];
    longint      sent_seq;
    bit          loss_allowed;
    longint      must_receive_from;       // beats from this one on may not be lost
    longint      loss_until;
    longint      lost_beats;
    int          loss_gaps;
    longint      received_beats;
    longint      last_rx_beat;
    longint      last_disturbance;
    longint      beats_since_disturbance;
    longint      switch_seq;              // first beat sent after the last width marker
    longint      last_rx_seq;
    bit          last_rx_second;
    int          last_rx_code;
    int          mid_flit_cuts;           // losses that began between the halves of a flit

    // FLIT FRAMING
    // The checker pairs received beats as the flit layer does. A lone first half
    // is replaced by the next first half only where the transmit side sent it lone.
    bit          lone_half[longint];
    bit          held_valid;
    longint      held_seq;
    bit          held_second;
    bit          framing_lost;
    longint      flits_checked;
    longint      misframed_flits;

    // LINK_UP
    // A LINK_UP is owed from a known drop of the link until it arrives. Every beat
    // after a loss, and the first after the core reset, needs exactly one ahead of it.
    bit          link_owed;
    longint      link_drop_at;
    int          link_ups_since_beat;
    bit          first_beat_due;
    int          early_event;             // a packet that showed the link up ahead of LINK_UP
    longint      early_cycle;

    // LINK_UP AND FRAMING STATE FROM BEFORE THE LAST CORE RESET
    longint      core_reset_at;
    bit          kept_first_beat_due;
    int          kept_link_ups;
    bit          kept_held_valid;
    longint      kept_held_seq;
    bit          kept_held_second;

    // RECEIVE WIDTH
    // A status packet between two beats of one width, with nothing lost, must show
    // that width. The check waits for the beat after the packet.
    bit          width_check;
    longint      width_check_cycle;
    int          width_check_code;
    int          width_check_value;

    // STATUS
    longint      requests[5][$];
    bit          optional[5][$];
    longint      packets[6];
    longint      last_packet[6];
    logic [1023:0] last_fields[6];
    field_history history_errors;
    field_history history_refused;
    field_history history_tx_code;
    field_history history_powered;
    bit          rx_words_seen;           // an EIEOS_1 byte has reached the receive lanes
    longint      rx_words_cycle;          // the core cycle in which it did
    int          deskew_expect[LANES];    // -1 where not predicted
    int          eb_expect[LANES];
    int          gains_expect[LANES];
    bit          step_pending[3][LANES];  // one count due before the next LINK_UP
    int          step_base[3][LANES];

    function new();
      history_errors  = new();
      history_refused = new();
      history_tx_code = new();
      history_powered = new();
      for (int k = 0; k < 6; k++) begin
        packets[k] = 0;
        last_packet[k] = -1;
        last_fields[k] = '0;
      end
      expected.delete();
      sent_seq = 0;
      switch_seq = 0;
      last_rx_seq = -1;
      last_rx_second = 0;
      last_rx_code = 0;
      mid_flit_cuts = 0;
      held_valid = 0;
      held_seq = -1;
      held_second = 0;
      framing_lost = 0;
      flits_checked = 0;
      misframed_flits = 0;
      link_owed = 1;
      link_drop_at = 0;
      link_ups_since_beat = 0;
      first_beat_due = 1;
      early_event = 0;
      early_cycle = -1;
      width_check = 0;
      must_receive_from = 64'h7FFF_FFFF_FFFF_FFFF;
      received_beats = 0;
      last_rx_beat = -1;
      lost_beats = 0;
      loss_gaps = 0;
      max_latency = 0;
      lane_beats = 0;
      taken_beats = 0;
      released_at = 0;
      lane_delay = TX_LATENCY + 1;
      revision_b = 0;
      far_end = 0;
      collisions = 0;
      deferred_marks = 0;
      eieos_sets = 0;
      fill_sets = 0;
      marker_sets = 0;
      last_kind = K_NONE;
      rx_words_seen = 0;
      for (int l = 0; l < LANES; l++) begin
        previous_bit[l] = 1'b0;
        previous_raw[l] = '0;
        deskew_expect[l] = 0;
        eb_expect[l] = 0;
        gains_expect[l] = 1;
        for (int c = 0; c < 3; c++) step_pending[c][l] = 0;
      end
      reset_core(0);
      allow_loss(0, 4 * SKP_INTERVAL);
    endfunction

    // RESETS
    function void reset_core(longint cycle);
      records.delete();
      port_mid_flit   = 0;
      port_code       = 0;
      ready_code      = 0;
      powerup_target  = 0;
      protocol_errors = 0;
      last_refused    = 8'h00;
      in_core_reset   = 1;
      last_ready      = cycle;
      last_ready_gap  = 0;
      last_switch     = cycle;
      lane_started    = 0;
      os_queue.delete();
      lane_code       = 0;
      since_skp       = 0;
      scheduled_count = 0;
      beat_left       = 0;
      beat_word       = 0;
      flit_mid        = 0;
      precode         = '0;
      precode_next    = '0;
      precode_pending = 0;
      eieos_interval  = 32;
      powerup_time    = 256;
      powerup_eieos_wait = 0;
      for (int l = 0; l < LANES; l++) begin
        role[l] = R_ACTIVE;
        scrambler[l] = seed_of(l);
        scrambler_known[l] = 1;
      end
      for (int k = 0; k < 5; k++) begin
        requests[k].delete();
        optional[k].delete();
      end
      history_errors.set(cycle, 0);
      history_refused.set(cycle, 0);
      history_tx_code.set(cycle, 0);
      last_disturbance = cycle;
      beats_since_disturbance = 0;

      // Kept for a beat that reaches the port ahead of the reset
      core_reset_at       = cycle;
      kept_first_beat_due = first_beat_due;
      kept_link_ups       = link_ups_since_beat;
      kept_held_valid     = held_valid;
      kept_held_seq       = held_seq;
      kept_held_second    = held_second;

      // The flit layer restarts with the core.
      held_valid = 0;
      link_dropped(cycle);
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < 3; c++) step_pending[c][l] = 0;
      end
      link_ups_since_beat = 0;
      first_beat_due = 1;
    endfunction

    // Every lane with a known count gains one alignment before LINK_UP.
    function void rx_reset(longint cycle);
      link_dropped(cycle);
      for (int l = 0; l < LANES; l++) step_counter(C_GAINS, l);
    endfunction

    function void link_dropped(longint cycle);
      link_owed = 1;
      link_drop_at = cycle;
      early_event = 0;
      early_cycle = -1;
      width_check = 0;
    endfunction

    function void release_core(longint cycle);
      in_core_reset = 0;
      released_at = cycle;
    endfunction

    // Loss is allowed once, as one gap, until the deadline.
    function bit loss_window(longint cycle);
      return loss_allowed && cycle <= loss_until;
    endfunction

    function void allow_loss(longint cycle, longint span);
      loss_allowed = 1;
      loss_until = cycle + span;
      last_disturbance = cycle;
      beats_since_disturbance = 0;
    endfunction

    function int expected_count(int counter, int lane);
      case (counter)
        C_DESKEW: return deskew_expect[lane];
        C_EB:     return eb_expect[lane];
        default:  return gains_expect[lane];
      endcase
    endfunction

    function void set_expected(int counter, int lane, int value);
      case (counter)
        C_DESKEW: deskew_expect[lane] = value;
        C_EB:     eb_expect[lane] = value;
        default:  gains_expect[lane] = value;
      endcase
    endfunction

    function string counter_name(int counter);
      case (counter)
        C_DESKEW: return "deskew failures";
        C_EB:     return "elastic-buffer errors";
        default:  return "alignment gains";
      endcase
    endfunction

    // A count that lands while the link is down, before the next LINK_UP. Status
    // packets may show the old or the new count until LINK_UP, and the new one from
    // then on. A second step before that leaves the count open.
    function void step_counter(int counter, int lane);
      if (step_pending[counter][lane] || expected_count(counter, lane) < 0) begin
        step_pending[counter][lane] = 0;
        set_expected(counter, lane, -1);
      end else begin
        step_pending[counter][lane] = 1;
        step_base[counter][lane] = expected_count(counter, lane);
      end
    endfunction

    // A pending count that lands while the link stays up is made once the bench
    // knows that its cause is over.
    function void settle_counter(int counter, int lane);
      if (step_pending[counter][lane]) set_expected(counter, lane, step_base[counter][lane] + 1);
      step_pending[counter][lane] = 0;
    endfunction

    function void expect_counters(int deskew, int eb, int gains);
      for (int l = 0; l < LANES; l++) begin
        deskew_expect[l] = deskew;
        eb_expect[l] = eb;
        gains_expect[l] = gains;
      end
    endfunction

    // STATUS REQUESTS
    function void request(int event_code, longint cycle);
      requests[event_code].push_back(cycle);
      optional[event_code].push_back(0);
    endfunction

    function void refuse(logic [7:0] opcode, longint cycle);
      last_refused = opcode;
      history_refused.set(cycle, opcode);
      request(EV_REFUSED, cycle);
    endfunction

    function void count_error(longint cycle);
      if (protocol_errors < 65535) protocol_errors++;
      history_errors.set(cycle, protocol_errors);
    endfunction

    // CONFIGURATION AT THE PORT
    function void decode_config(ref record_t r, input logic [1023:0] data, input longint cycle);
      logic [7:0] opcode;
      int code;
      opcode = data[7:0];
      code = int'(data[10:8]);
      r.item = I_FILL;
      case (opcode)
        OP_WIDTH: begin
          if (code > MAX_CODE) begin
            refuse(opcode, cycle);
            count_error(cycle);
          end else if (code == port_code) begin
            fail($sformatf("bench issued a WIDTH for the current width code %0d", code));
          end else if (code > port_code || ready_code <= code) begin
            r.item = I_MARK;
            r.code = code;
            port_code = code;
            ready_code = code;

            // An accepted WIDTH ends a power-up in progress. A LANES_READY that was
            // raised before it may still arrive.
            powerup_target = code;
            for (int i = 0; i < optional[EV_LANES_READY].size(); i++) optional[EV_LANES_READY][i] = 1;
            history_tx_code.set(cycle, code);
            request(EV_SWITCHED, cycle);
          end else begin
            refuse(opcode, cycle);
          end
        end
        OP_POWER_UP: begin
          if (code > MAX_CODE) begin
            refuse(opcode, cycle);
            count_error(cycle);
          end else if (code >= port_code) begin
            fail($sformatf("bench issued a POWER_UP that widens nothing (code %0d)", code));
          end else begin
            r.power_up = 1;
            r.code = code;
            powerup_target = code;
            request(EV_LANES_READY, cycle);
          end
        end
        OP_WRITE: begin
          if (data[23:16] inside {REG_PRECODE, REG_EIEOS_INTERVAL, REG_POWERUP_TIME}) begin
            r.write_valid = 1;
            r.write_addr = data[23:16];
            r.write_value = data[63:32];
          end else begin
            refuse(opcode, cycle);
          end
        end
        OP_STATUS: begin
          request(EV_STATUS_REPLY, cycle);
        end
        OP_CLEAR: begin
          protocol_errors = 0;
          history_errors.set(cycle, 0);
          for (int l = 0; l < LANES; l++) begin
            deskew_expect[l] = 0;
            eb_expect[l] = 0;
            gains_expect[l] = (role[l] == R_ACTIVE) ? 0 : -1;
            for (int c = 0; c < 3; c++) begin
              if (step_pending[c][l]) set_expected(c, l, -1);
              step_pending[c][l] = 0;
            end
          end
        end
        default: begin
          refuse(opcode, cycle);
          count_error(cycle);
        end
      endcase
    endfunction

    // One sample of the transmit beat port, taken at a rising edge of clk_core.
    function void port_sample(longint cycle, bit reset_active, logic valid, logic ready,
                              logic cfg, logic [1023:0] data);
      record_t r;
      if ($isunknown(ready)) begin
        fail("tx_beat_ready is unknown");
        return;
      end
      if (reset_active) begin
        if (ready) fail("tx_beat_ready high while rst_core_n is low");
        return;
      end
      r.cycle = cycle;
      r.item = I_IDLE;
      r.second_half = 0;
      r.data = data;
      r.write_valid = 0;
      r.write_addr = 0;
      r.write_value = 0;
      r.power_up = 0;
      r.code = 0;
      if (ready) begin
        if (valid && !cfg) begin
          r.item = I_DATA;
          r.second_half = port_mid_flit;
          port_mid_flit = !port_mid_flit;
          taken_beats++;
        end else if (valid && cfg) begin
          if (port_mid_flit) begin
            count_error(cycle);
            r.item = I_FILL;
                end else begin
            decode_config(r, data, cycle);
          end
          port_mid_flit = 0;
        end else begin
          if (port_mid_flit) count_error(cycle);
          r.item = I_FILL;
          port_mid_flit = 0;
        end
      end
      records.push_back(r);

      // At width W a beat holds the lanes for 16 / W cycles and an ordered set for 4, and
      // ready is not high again before they are sent.
      if (ready) begin
        if (lane_code == port_code && lane_code != 0 && cycle - last_switch > 64 &&
            cycle - last_ready < last_ready_gap) begin
          fail($sformatf("tx_beat_ready high again %0d cycles after a slot of %0d cycles at x%0d",
                         cycle - last_ready, last_ready_gap, LANES >> lane_code));
        end
        last_ready = cycle;
        last_ready_gap = (r.item == I_DATA) ? (1 << lane_code) : 4;
      end
      if (lane_code != 0) begin
        int waiting;
        waiting = 0;
        foreach (records[i]) if (records[i].item != I_IDLE) waiting++;
        if (waiting > MAX_PENDING) fail($sformatf("%0d taken beats wait for the lanes", waiting));
      end
    endfunction

    // Expected word of one lane, unchecked while its scrambler state is unknown.
    function void expected_word(int lane, kind_t kind, output logic [63:0] word, output bit check);
      check = 1;
      case (kind)
        K_SKP:     word = SKP_WORD;
        K_EIEOS_0: word = EIEOS_0_WORD;
        K_EIEOS_1: word = EIEOS_1_WORD;
        K_WMARK:   word = wmark_word(mark_code);
        K_SKP_END: begin
          word = skp_end_word(scrambler[lane], lane_code);
          check = scrambler_known[lane];
        end
        K_DATA: begin
          if (lane < (LANES >> lane_code) && role[lane] == R_ACTIVE) begin
            word = stripe_word(beat, lane_code, lane, beat_word) ^ scramble_key(scrambler[lane]);
          end else begin
            word = scramble_key(scrambler[lane]);
          end
          check = scrambler_known[lane];
        end
        default: begin
          word = '0;
          check = 0;
        end
      endcase
    endfunction

    function void start_os(bit eieos, bit scheduled);
      if (!scheduled) fill_sets++;
      if (eieos) begin
        eieos_sets++;
        os_queue.push_back(K_EIEOS_0);
        os_queue.push_back(K_EIEOS_1);
        os_queue.push_back(K_EIEOS_0);
        os_queue.push_back(K_EIEOS_1);
      end
      os_queue.push_back(K_SKP);
      os_queue.push_back(K_SKP);
      os_queue.push_back(K_SKP);
      os_queue.push_back(K_SKP_END);
      if (scheduled) scheduled_count++;
      flit_mid = 0;
    endfunction

    function void apply_write(record_t r);
      case (r.write_addr)
        REG_PRECODE: begin
          precode_next = r.write_value[15:0];
          precode_pending = (precode_next != precode);
          precode_choice_at = now;
        end
        REG_EIEOS_INTERVAL: eieos_interval = int'(r.write_value[5:0]);
        REG_POWERUP_TIME:   powerup_time = int'(r.write_value[11:0]);
        default: ;
      endcase
    endfunction

    function void start_powerup(record_t r, longint cycle);
      int from;
      int to;
      from = LANES >> lane_code;
      to = LANES >> r.code;
      for (int l = from; l < to; l++) begin
        if (role[l] != R_OFF) begin
          fail($sformatf("lane %0d is not powered down when POWER_UP arrives", l));
        end
        role[l] = R_RETURNING;
        role_deadline[l] = cycle + POWER_ON_SLACK;
        scrambler_known[l] = 0;
        gains_expect[l] = -1;
        deskew_expect[l] = -1;
      end
      powerup_eieos_wait = 1;
      powerup_eieos_due = cycle + powerup_time;
    endfunction

    function void finish_marker(longint cycle);
      int width;
      width = LANES >> mark_code;
      for (int l = 0; l < LANES; l++) begin
        if (l < width) begin
          if (role[l] == R_RETURNING) begin
            if (!scrambler_known[l]) fail($sformatf("lane %0d joins before a SKP_END gave its scrambler", l));
            role[l] = R_ACTIVE;
          end else if (role[l] != R_ACTIVE) begin
            fail($sformatf("lane %0d joins the width without a POWER_UP", l));
          end
        end else if (role[l] == R_ACTIVE || role[l] == R_RETURNING) begin
          role[l] = R_LEAVING;
          role_deadline[l] = cycle + IDLE_SLACK;
          scrambler_known[l] = 0;
          gains_expect[l] = -1;
          deskew_expect[l] = -1;
        end
      end
      lane_code = mark_code;
      last_switch = cycle;
      switch_seq = sent_seq;
      history_tx_code.set(cycle, lane_code);
      last_disturbance = cycle;
      beats_since_disturbance = 0;
    endfunction

    // Whether an EIEOS is due at the next scheduled SKP ordered set. Near the power-up
    // deadline either answer is taken, and the lanes decide it.
    function void eieos_window(longint cycle, output bit must, output bit may);
      must = (eieos_interval != 0) && ((scheduled_count + 1) % eieos_interval == 0);
      may = must;
      if (powerup_eieos_wait) begin
        if (cycle >= powerup_eieos_due + EIEOS_SLACK) must = 1;
        if (cycle >= powerup_eieos_due - EIEOS_SLACK) may = 1;
      end
    endfunction

    function kind_t lane_zero_kind(logic [1023:0] raw);
      return classify(precode[0] ? undo_precode(raw[63:0], previous_bit[0]) : raw[63:0]);
    endfunction

    function bit scheduled_eieos(longint cycle, logic [1023:0] raw);
      bit must;
      bit may;
      eieos_window(cycle, must, may);
      if (!must && may) must = (lane_zero_kind(raw) == K_EIEOS_0);
      if (must) powerup_eieos_wait = 0;
      return must;
    endfunction

    // Takes the next slot item, or returns 0 when there is none.
    function bit next_item(longint cycle, bit exact, output record_t r);
      if (exact) begin
        while (records.size() > 0 && records[0].cycle < cycle - lane_delay) begin
          record_t old;
          old = records.pop_front();
          if (old.item != I_IDLE) fail($sformatf("item taken at cycle %0d never reached the lanes", old.cycle));
        end
        if (records.size() == 0 || records[0].cycle != cycle - lane_delay) begin
          fail("no port sample for this lane cycle");
          return 0;
        end
        r = records.pop_front();
        return 1;
      end
      while (records.size() > 0 && records[0].item == I_IDLE) void'(records.pop_front());
      if (records.size() == 0) return 0;
      r = records.pop_front();
      return 1;
    endfunction

    function void push_beat(longint cycle);
      beat_t b;
      if (far_end) return;
      b.seq = sent_seq++;
      b.cycle = cycle;
      b.data = beat;
      b.second_half = beat_second;
      b.code = lane_code;
      expected.push_back(b);
      lane_beats++;
    endfunction

    // A beat that the far end put on the receive lanes.
    function void far_beat(longint cycle, logic [1023:0] data, bit second_half);
      beat_t b;
      b.seq = sent_seq++;
      b.cycle = cycle;
      b.data = data;
      b.second_half = second_half;
      b.code = 0;
      expected.push_back(b);
    endfunction

    // One sample of the PIPE transmit lanes.
    function void lane_sample(longint cycle, logic [1023:0] raw, logic [15:0] idle,
                              logic [31:0] powerdown);
      kind_t       kind;
      record_t     r;
      bit          exact;
      bit          have_record;
      logic [63:0] word;
      logic [63:0] plain;
      logic [63:0] want;
      bit          check;
      bit          due;
      logic [15:0] on_mask;

      now = cycle;
      precode_applied = '0;
      for (int l = 0; l < LANES; l++) on_mask[l] = (powerdown[2*l +: 2] === PD_P0);
      history_powered.set(cycle, on_mask);

      if (in_core_reset) begin
        for (int l = 0; l < LANES; l++) begin
          previous_bit[l] = raw[64*l + 63];
          previous_raw[l] = raw[64*l +: 64];
        end
        return;
      end

      // STARTUP
      if (!lane_started) begin
        bit start;
        start = 1;
        for (int l = 0; l < LANES; l++) begin
          if (raw[64*l +: 64] !== EIEOS_1_WORD || previous_raw[l] !== EIEOS_0_WORD ||
              idle[l] !== 1'b0 || powerdown[2*l +: 2] !== PD_P0) start = 0;
        end
        for (int l = 0; l < LANES; l++) begin
          previous_bit[l] = raw[64*l + 63];
          previous_raw[l] = raw[64*l +: 64];
        end
        if (!start) begin
          if (cycle > released_at + 40) fail("no start-up EIEOS on the lanes after the core reset");
          while (records.size() > 0 && records[0].cycle <= cycle - lane_delay) begin
            r = records.pop_front();
            if (r.item != I_IDLE) fail("tx_beat_ready high before the start-up ordered sets");
          end
          return;
        end
        lane_started = 1;
        while (records.size() > 0 && records[0].cycle <= cycle - lane_delay) begin
          r = records.pop_front();
          if (r.item != I_IDLE) fail("tx_beat_ready high before the start-up ordered sets");
        end
        os_queue.delete();
        os_queue.push_back(K_EIEOS_0);
        os_queue.push_back(K_EIEOS_1);
        os_queue.push_back(K_SKP);
        os_queue.push_back(K_SKP);
        os_queue.push_back(K_SKP);
        os_queue.push_back(K_SKP_END);
        since_skp = 0;
        return;
      end

      // CHOOSE THE WORD OF THIS CYCLE
      exact = (lane_code == 0);
      have_record = 0;
      if (exact) begin
        have_record = next_item(cycle, 1, r);
      end
      due = !flit_mid && beat_left == 0 && os_queue.size() == 0 && since_skp >= SKP_INTERVAL;

      if (os_queue.size() > 0) begin
        kind = os_queue.pop_front();
        if (have_record && r.item != I_IDLE) fail("tx_beat_ready high for a cycle taken by an ordered set");
      end else if (beat_left > 0) begin
        kind = K_DATA;
      end else if (due) begin
        if (last_kind == K_WMARK) collisions++;
        start_os(scheduled_eieos(cycle, raw), 1);
        kind = os_queue.pop_front();
        if (have_record && r.item != I_IDLE) fail("tx_beat_ready high where a scheduled SKP is due");
      end else begin
        bit got;
        got = exact ? have_record : next_item(cycle, 0, r);
        if (!got || r.item == I_IDLE) begin
          fail(exact ? "tx_beat_ready low at a free lane slot" : "lanes need a beat but none was taken");
          kind = K_NONE;
        end else begin
          case (r.item)
            I_DATA: begin
              if (r.second_half != flit_mid) fail("flit halves out of step between port and lanes");
              beat = r.data;
              beat_taken = r.cycle;
              beat_second = r.second_half;
              beat_left = 1 << lane_code;
              beat_word = 0;
              flit_mid = !flit_mid;
              kind = K_DATA;
              if (int'(cycle - r.cycle - 1) > max_latency) max_latency = int'(cycle - r.cycle - 1);
            end
            I_MARK: begin
              if (flit_mid) lone_half[sent_seq - 1] = 1;
              mark_code = r.code;
              // Revision B looks ahead over the longer of the next flit and the
              // marker's four words. With an EIEOS due the marker goes first, as in
              // revision A, and the EIEOS and SKP follow it.
              if (revision_b && since_skp + ((2 << lane_code) > 4 ? (2 << lane_code) : 4) >= SKP_INTERVAL) begin
                bit must;
                bit may;
                eieos_window(cycle, must, may);
                if (!must && (!may || lane_zero_kind(raw) == K_SKP)) begin
                  start_os(0, 1);
                  collisions++;
                  deferred_marks++;
                end
              end
              powerup_eieos_wait = 0;
              for (int k = 0; k < 4; k++) os_queue.push_back(K_WMARK);
              marker_sets++;
              flit_mid = 0;
              kind = os_queue.pop_front();

              // Returning lanes above the new width leave with the marker, and may
              // reach P1 before their marker words are out.
              for (int l = LANES >> mark_code; l < LANES; l++) begin
                if (role[l] == R_RETURNING) begin
                  role[l] = R_LEAVING;
                  role_deadline[l] = cycle + os_queue.size() + 1 + IDLE_SLACK;
                  scrambler_known[l] = 0;
                  gains_expect[l] = -1;
                  deskew_expect[l] = -1;
                end
              end
            end
            default: begin
              if (flit_mid) lone_half[sent_seq - 1] = 1;
              if (r.write_valid) apply_write(r);
              if (r.power_up) start_powerup(r, cycle);
              start_os(0, 0);
              kind = os_queue.pop_front();
            end
          endcase
        end
      end

      // PRECODING
      // A PRECODE write may apply from its own slot or from the boundary after it. The
      // first word of the slot shows which, and the link model is given the choice.
      if (precode_pending) begin
        if (cycle == precode_choice_at) begin
          bit fits;
          fits = 1;
          for (int l = 0; l < LANES; l++) begin
            if (precode_next[l] != precode[l] && role[l] == R_ACTIVE) begin
              plain = precode_next[l] ? undo_precode(raw[64*l +: 64], previous_bit[l]) : raw[64*l +: 64];
              if (plain !== SKP_WORD) fits = 0;
            end
          end
          if (fits) begin
            precode = precode_next;
            precode_pending = 0;
          end
        end else if (cycle >= precode_choice_at + 4) begin
          precode = precode_next;
          precode_pending = 0;
        end
      end
      precode_applied = precode;

      // LANE CHECKS
      for (int l = 0; l < LANES; l++) begin
        logic [1:0] pd;
        word = raw[64*l +: 64];
        pd = powerdown[2*l +: 2];
        plain = precode[l] ? undo_precode(word, previous_bit[l]) : word;
        if (pd !== PD_P0 && pd !== PD_P1) fail($sformatf("lane %0d powerdown code %0d", l, pd));
        if (pd === PD_P1 && (idle[l] !== 1'b1 || word !== '0)) begin
          fail($sformatf("lane %0d in P1 without electrical idle and zero data", l));
        end
        case (role[l])
          R_ACTIVE: begin
            if (pd !== PD_P0 || idle[l] !== 1'b0) begin
              fail($sformatf("active lane %0d is not on (idle %b, powerdown %0d)", l, idle[l], pd));
            end else if (kind != K_NONE) begin
              expected_word(l, kind, want, check);
              if (check && plain !== want) begin
                if (kind == K_DATA) begin
                  fail($sformatf("lane %0d DATA word %h, expected %h (beat taken at cycle %0d)", l, plain, want,
                                 beat_taken));
                end else begin
                  fail($sformatf("lane %0d %s word %h, expected %h", l, kind_name(kind), plain, want));
                end
              end
            end
          end
          R_RETURNING: begin
            if (pd === PD_P0 && idle[l] === 1'b0) begin
              if (kind == K_SKP_END && !scrambler_known[l]) begin
                if (classify(plain) != K_SKP_END) begin
                  fail($sformatf("returning lane %0d sends %h in a SKP_END cycle", l, plain));
                end else if (plain[63:56] !== 8'hE0 + 8'(lane_code)) begin
                  fail($sformatf("returning lane %0d SKP_END width code %h, active lanes send %h", l, plain[63:56],
                                 8'hE0 + 8'(lane_code)));
                end else begin
                  scrambler[l] = {plain[54:48], plain[47:40], plain[39:32]};
                  scrambler_known[l] = 1;
                end
              end else if (kind != K_NONE) begin
                expected_word(l, kind, want, check);
                if (check && plain !== want) begin
                  fail($sformatf("returning lane %0d %s word %h, expected %h", l, kind_name(kind), plain, want));
                end else if (!check && kind != K_DATA && kind != K_SKP_END && classify(plain) != kind) begin
                  fail($sformatf("returning lane %0d sends %h in a %s cycle", l, plain, kind_name(kind)));
                end
              end
            end else if (cycle > role_deadline[l]) begin
              fail($sformatf("lane %0d is not on %0d cycles after POWER_UP", l, POWER_ON_SLACK));
            end
          end
          R_LEAVING: begin
            if (pd === PD_P1) begin
              role[l] = R_OFF;
            end else if (cycle > role_deadline[l] && idle[l] !== 1'b1) begin
              fail($sformatf("lane %0d is not in electrical idle after the width marker", l));
            end else if (cycle > role_deadline[l] + POWER_OFF_LIMIT) begin
              fail($sformatf("lane %0d is not in P1 %0d cycles after the width marker", l, POWER_OFF_LIMIT));
            end
          end
          R_OFF: begin
            if (pd !== PD_P1) fail($sformatf("lane %0d left P1 without a POWER_UP", l));
          end
        endcase
      end

      // ADVANCE
      if (kind == K_DATA) begin
        for (int l = 0; l < LANES; l++) begin
          if (role[l] == R_ACTIVE || (role[l] == R_RETURNING && scrambler_known[l])) begin
            scrambler[l] = scramble_next(scrambler[l]);
          end
        end
        beat_word++;
        beat_left--;
        if (beat_left == 0) push_beat(cycle);
      end
      if (kind == K_WMARK && os_queue.size() == 0) finish_marker(cycle);
      if (kind == K_SKP_END) since_skp = 0;
      else since_skp++;
      last_kind = kind;
      for (int l = 0; l < LANES; l++) begin
        previous_bit[l] = raw[64*l + 63];
        previous_raw[l] = raw[64*l +: 64];
      end
    endfunction

    // RECEIVE DATA
    function void swap_kept_state();
      bit     due;
      int     ups;
      bit     valid;
      longint seq;
      bit     second;
      due    = first_beat_due;
      ups    = link_ups_since_beat;
      valid  = held_valid;
      seq    = held_seq;
      second = held_second;
      first_beat_due      = kept_first_beat_due;
      link_ups_since_beat = kept_link_ups;
      held_valid          = kept_held_valid;
      held_seq            = kept_held_seq;
      held_second         = kept_held_second;
      kept_first_beat_due = due;
      kept_link_ups       = ups;
      kept_held_valid     = valid;
      kept_held_seq       = seq;
      kept_held_second    = second;
    endfunction

    // A beat in the first RESET_EFFECT edges from the one at which the monitor
    // first sees rst_core_n low can still come from the link as it was, so it
    // must follow the beats before it as usual. The state after the reset is
    // left as the reset made it.
    function void rx_beat(longint cycle, logic [1023:0] data);
      bit ahead_of_reset;
      ahead_of_reset = cycle - core_reset_at < RESET_EFFECT;
      if (ahead_of_reset) swap_kept_state();
      judge_beat(cycle, data);
      if (ahead_of_reset) swap_kept_state();
    endfunction

    function void judge_beat(longint cycle, logic [1023:0] data);
      int    index;
      beat_t received;
      now = cycle;
      index = -1;
      for (int i = 0; i < expected.size(); i++) begin
        if (expected[i].data === data) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail("received beat matches no beat sent on the lanes");
        return;
      end
      if (index > 0) begin
        if (!loss_window(cycle)) begin
          fail($sformatf("%0d beats lost before beat %0d", index, expected[index].seq));
        end else if (expected[index - 1].seq >= must_receive_from) begin
          fail($sformatf("beat %0d, sent after the disturbance ended, was lost", expected[index - 1].seq));
        end
        loss_allowed = 0;
        loss_gaps++;
        lost_beats += index;
        if (last_rx_seq >= 0 && !last_rx_second && !lone_half.exists(last_rx_seq) &&
            expected[0].seq == last_rx_seq + 1) begin
          mid_flit_cuts++;
        end
      end
      received = expected[index];
      for (int i = 0; i <= index; i++) void'(expected.pop_front());

      // LINK_UP AHEAD OF THE BEAT
      if (index > 0 || first_beat_due) begin
        if (link_ups_since_beat == 0) begin
          fail($sformatf("beat %0d arrived after the receive link came back, with no LINK_UP ahead of it", received.seq));
        end else if (link_ups_since_beat > 1) begin
          fail($sformatf("%0d LINK_UP packets for one return of the receive link", link_ups_since_beat));
        end
        if (received.second_half) fail($sformatf("beat %0d, the first after LINK_UP, is a second half", received.seq));
      end else if (link_ups_since_beat > 0) begin
        fail($sformatf("LINK_UP ahead of beat %0d, although the receive link lost no beat", received.seq));
      end
      link_ups_since_beat = 0;
      first_beat_due = 0;

      // Beats already on their way to the port when the link fell still arrive.
      if (cycle > link_drop_at + DROP_SLACK) link_owed = 0;

      // RECEIVE WIDTH IN THE LAST STATUS PACKET
      if (width_check && index == 0 && received.code == width_check_code && cycle - width_check_cycle <= 16 &&
          width_check_value != width_check_code) begin
        fail($sformatf("status at cycle %0d shows receive width code %0d between beats sent at code %0d",
                       width_check_cycle, width_check_value, width_check_code));
      end
      width_check = 0;

      frame_beat(received);
      if (last_rx_seq >= 0 && lone_half.exists(last_rx_seq)) lone_half.delete(last_rx_seq);
      last_rx_seq = received.seq;
      last_rx_second = received.second_half;
      last_rx_code = received.code;
      received_beats++;
      beats_since_disturbance++;
      last_rx_beat = cycle;
    endfunction

    // One received beat through the flit layer's pairing. The first bad flit after
    // a good one is reported, and the rest of a misframed run is only counted.
    function void frame_beat(beat_t b);
      bit good;
      if (!held_valid) begin
        held_valid = 1;
        held_seq = b.seq;
        held_second = b.second_half;
        return;
      end
      if (!held_second && !b.second_half && lone_half.exists(held_seq)) begin
        held_seq = b.seq;
        return;
      end
      good = !held_second && b.second_half && b.seq == held_seq + 1;
      flits_checked++;
      if (good) begin
        framing_lost = 0;
      end else begin
        misframed_flits++;
        if (!framing_lost) begin
          fail($sformatf("flit framing: beats %0d (%s half) and %0d (%s half) taken as one flit",
                         held_seq, held_second ? "second" : "first", b.seq, b.second_half ? "second" : "first"));
        end
        framing_lost = 1;
      end
      held_valid = 0;
    endfunction

    // Beats that were sent long enough ago must have arrived.
    function void check_delivery(longint cycle, int margin);
      if (expected.size() > 0 && expected[0].cycle < cycle - margin) begin
        if (!loss_window(cycle)) begin
          fail($sformatf("beat %0d sent at cycle %0d never received", expected[0].seq, expected[0].cycle));
          expected.delete();
        end
      end
    endfunction

    // STATUS PACKETS
    function bit rx_settled(longint cycle);
      return cycle - last_disturbance > 1200 && beats_since_disturbance > 64 &&
             last_rx_beat >= 0 && cycle - last_rx_beat < 40 && !loss_window(cycle);
    endfunction

    function void rx_status(longint cycle, logic [1023:0] p);
      int event_code;
      int width;
      bit settled;
      now = cycle;
      event_code = int'(p[7:0]);
      if (event_code < 1 || event_code > 5) begin
        fail($sformatf("status packet with event %h", p[7:0]));
        return;
      end
      packets[event_code]++;
      last_packet[event_code] = cycle;
      last_fields[event_code] = p;
      show_status(cycle, p);

      // LINK_UP
      // A packet sent in the cycle the link came up may show it up and still go
      // ahead of LINK_UP, which is raised from that cycle on. Any other packet that
      // shows the link up while a LINK_UP is owed has overtaken it. LANES_READY needs
      // the link up to be raised, so it never goes first.
      if (p[48] !== 1'b1) begin
        if (!link_owed) link_dropped(cycle - DROP_SLACK);
      end else if (event_code == EV_LANES_READY && link_owed && cycle > link_drop_at + DROP_SLACK) begin
        fail("LANES_READY sent ahead of LINK_UP");
      end else if (event_code != EV_LINK_UP && link_owed && cycle > link_drop_at + DROP_SLACK && early_cycle < 0) begin
        early_event = event_code;
        early_cycle = cycle;
      end
      if (event_code == EV_LINK_UP) begin
        if (p[48] !== 1'b1) fail("LINK_UP shows the receive link down");
        if (early_cycle >= 0 && cycle - early_cycle > 1) begin
          fail($sformatf("status event %0d showed the link up %0d cycles ahead of LINK_UP", early_event,
                         cycle - early_cycle));
        end
        link_ups_since_beat++;
        link_owed = 0;
        for (int l = 0; l < LANES; l++) begin
          for (int c = 0; c < 3; c++) begin
            if (step_pending[c][l]) set_expected(c, l, step_base[c][l] + 1);
            step_pending[c][l] = 0;
          end
        end
        early_event = 0;
        early_cycle = -1;
        held_valid = 0;
      end else if (early_cycle >= 0 && cycle - early_cycle > 1) begin
        fail($sformatf("status event %0d showed the link up ahead of LINK_UP", early_event));
        early_cycle = -1;
      end

      // RECEIVE WIDTH
      width_check = !loss_window(cycle) && last_rx_beat >= 0 && cycle - last_rx_beat <= 16 && !link_owed;
      width_check_cycle = cycle;
      width_check_code = last_rx_code;
      width_check_value = int'(p[13:11]);

      // EVENT BOOKKEEPING
      // LINK_UP is raised by the receive side and has no request.
      if (event_code != EV_LINK_UP) begin
        if (requests[event_code].size() == 0) begin
          fail($sformatf("status event %0d with no request", event_code));
        end else begin
          while (requests[event_code].size() > 0 &&
                 (requests[event_code][0] <= cycle - MERGE_WINDOW || optional[event_code][0])) begin
            void'(requests[event_code].pop_front());
            void'(optional[event_code].pop_front());
          end
          for (int i = 0; i < optional[event_code].size(); i++) optional[event_code][i] = 1;
        end
        for (int k = 1; k < event_code; k++) begin
          if (k != EV_LANES_READY && requests[k].size() > 0 && !optional[k][0] && requests[k][0] < cycle - 40) begin
            fail($sformatf("status event %0d sent while event %0d waits", event_code, k));
          end
        end
      end
      // Every lane of the target width is up when LANES_READY leaves.
      if (event_code == EV_LANES_READY) begin
        ready_code = powerup_target;
        for (int l = 0; l < (LANES >> powerup_target); l++) begin
          if (p[32 + l] !== 1'b1) fail($sformatf("LANES_READY with lane %0d not aligned and reading", l));
        end
        if (p[48] !== 1'b1) fail("LANES_READY with the receive link down");
      end

      // FIELDS
      settled = rx_settled(cycle);
      width = LANES >> lane_code;
      if (!history_tx_code.holds(cycle, longint'(p[10:8]), FIELD_WINDOW)) begin
        fail($sformatf("status transmit width code %0d", p[10:8]));
      end
      if (settled && p[13:11] !== 3'(lane_code)) fail($sformatf("status receive width code %0d", p[13:11]));
      if (p[15:14] !== 2'b00 || p[63:49] !== '0 || p[127:88] !== '0 || p[1023:640] !== '0) begin
        fail("status reserved bits are not zero");
      end
      if (!history_powered.holds(cycle, longint'(p[31:16]), 8)) begin
        fail($sformatf("status lanes powered %h, PIPE shows %h", p[31:16], history_powered.latest()));
      end
      if (settled) begin
        for (int l = 0; l < width; l++) begin
          if (p[32 + l] !== 1'b1) fail($sformatf("status shows lane %0d not aligned and reading", l));
        end
        if (p[48] !== 1'b1) fail("status shows the receive link down while beats arrive");
      end
      if (p[48] === 1'b1) begin
        for (int l = 0; l < (LANES >> p[13:11]); l++) begin
          if (p[32 + l] !== 1'b1) fail($sformatf("status shows the link up with lane %0d not reading", l));
        end
      end

      // Before the first EIEOS has reached the receive lanes no lane can be aligned.
      if (!rx_words_seen) begin
        if (p[48:32] !== '0) fail("status shows receive lanes up before any EIEOS arrived");
        for (int l = 0; l < LANES; l++) begin
          if (p[128 + 32*l + 16 +: 10] !== '0) fail($sformatf("lane %0d aligned before any EIEOS arrived", l));
        end
      end
      if (!history_errors.holds(cycle, longint'(p[79:64]), 16)) begin
        fail($sformatf("status protocol errors %0d, expected %0d", p[79:64], protocol_errors));
      end
      if (!history_refused.holds(cycle, longint'(p[87:80]), 16)) begin
        fail($sformatf("status last refused opcode %h, expected %h", p[87:80], last_refused));
      end
      for (int l = 0; l < LANES; l++) begin
        logic [31:0] s;
        s = p[128 + 32*l +: 32];
        for (int c = 0; c < 3; c++) begin
          int count;
          count = int'(s[8*c +: 8]);
          if (step_pending[c][l]) begin
            if (count != step_base[c][l] && count != step_base[c][l] + 1) begin
              fail($sformatf("lane %0d %s %0d, expected %0d or %0d", l, counter_name(c), count, step_base[c][l],
                             step_base[c][l] + 1));
            end
          end else if (c == C_GAINS) begin
            // The first gain takes the aligner, the synchronizer and the counter to
            // show, and the specification fixes no latency for it, so for 64 cycles
            // after the first EIEOS a lower count is accepted.
            if (rx_words_seen && gains_expect[l] >= 0 &&
                (cycle < rx_words_cycle + 64 ? count > gains_expect[l] : count != gains_expect[l])) begin
              fail($sformatf("lane %0d alignment gains %0d, expected %0d", l, count, gains_expect[l]));
            end
          end else if (expected_count(c, l) >= 0 && count != expected_count(c, l)) begin
            fail($sformatf("lane %0d %s %0d, expected %0d", l, counter_name(c), count, expected_count(c, l)));
          end
        end
        if (settled && l < width && s[25:24] !== 2'b11) begin
          fail($sformatf("lane %0d status shows aligned %b reading %b", l, s[24], s[25]));
        end
        if (p[32 + l] !== (s[24] & s[25])) fail($sformatf("lane %0d summary bit disagrees with its status", l));
        if (s[26] !== precode[l]) fail($sformatf("lane %0d status precoding %b", l, s[26]));
        if (s[31:27] !== '0) fail($sformatf("lane %0d status reserved bits %h", l, s[31:27]));
      end
    endfunction

    function void show_status(longint cycle, logic [1023:0] p);
      string counts;
      counts = "";
      for (int l = 0; l < LANES; l++) begin
        logic [31:0] s;
        s = p[128 + 32*l +: 32];
        if (s[23:0] != 24'h010000) counts = {counts, $sformatf(" lane%0d=%0d/%0d/%0d", l, s[7:0], s[15:8], s[23:16])};
      end
      $display("cycle %0d: status event %0d, tx x%0d, rx x%0d, powered %h, reading %h, link %b, errors %0d, refused %h%s",
               cycle, p[7:0], LANES >> p[10:8], LANES >> p[13:11], p[31:16], p[47:32], p[48], p[79:64], p[87:80],
               counts);
    endfunction

    // Requests older than their limit must have been answered.
    function void check_requests(longint cycle);
      for (int k = 1; k < 5; k++) begin
        int limit;
        limit = (k == EV_LANES_READY) ? READY_TIMEOUT : STATUS_TIMEOUT;
        if (requests[k].size() > 0 && !optional[k][0] && requests[k][0] < cycle - limit) begin
          fail($sformatf("status event %0d requested at cycle %0d never sent", k, requests[k][0]));
          void'(requests[k].pop_front());
          void'(optional[k].pop_front());
        end
      end
    endfunction

    function int pending_requests();
      int n;
      n = 0;
      for (int k = 0; k < 5; k++) begin
        for (int i = 0; i < optional[k].size(); i++) if (!optional[k][i]) n++;
      end
      return n;
    endfunction

  endclass

endpackage
