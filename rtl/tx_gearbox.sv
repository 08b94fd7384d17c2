// Transmit gearbox: beat acceptance, ordered-set schedule and stripe fold onto the lanes.
module tx_gearbox
  import lphy_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,           // synchronized core reset
  input  logic                     test_mode,

  // FLIT LAYER
  input  logic                     tx_beat_valid,
  output logic                     tx_beat_ready,
  input  logic [BEAT_BITS-1:0]     tx_beat_data,
  input  logic                     tx_beat_cfg,

  // L0P CONTROL
  output logic                     cfg_valid,       // configuration beat taken at a flit boundary
  output logic [7:0]               cfg_opcode,
  output logic [2:0]               cfg_code,
  output logic [7:0]               cfg_address,
  output logic [15:0]              cfg_value,       // bits 15:0 of the value field
  input  logic                     marker,          // the last configuration beat is an accepted WIDTH
  input  logic [2:0]               marker_width,
  input  logic                     powerup,
  input  logic [NUM_LANES-1:0]     powerup_lanes,
  input  logic                     eieos_request,
  output logic                     eieos_sent,
  input  logic [5:0]               eieos_interval,
  input  logic [NUM_LANES-1:0]     precode,
  input  logic                     refused_error,
  input  logic                     count_clear,
  output logic [2:0]               tx_width,
  output logic [NUM_LANES-1:0]     tx_lanes,
  output logic [15:0]              protocol_errors,

  // PARTITIONS
  output logic [3*NUM_LANES-1:0]   lane_type,
  output logic [BEAT_BITS-1:0]     lane_word,
  output logic [NUM_LANES-1:0]     lane_precode
);

  localparam int MAX_CODE    = WIDTH_CODES - 1;
  localparam int GROUPS      = NUM_PAIRS;
  localparam int GROUP_LANES = NUM_LANES / GROUPS;
  localparam int LANE_BYTES  = WORD_BITS / 8;
  localparam int INDEX_BITS  = MAX_CODE;                    // data word index within a beat
  localparam int TIMER_BITS  = $clog2(SKP_INTERVAL + 1);
  localparam int COUNT_BITS  = 16;                          // scheduled SKP ordered sets since reset

  typedef enum logic [1:0] {
    OS_EIEOS  = 2'd0,
    OS_SKP    = 2'd1,
    OS_CONFIG = 2'd2                                        // SKP, or a width marker if L0p accepts the beat
  } os_kind_t;

  // Beats are held lane-major: byte j of lane l is beat byte l + 16j.
  logic [WORD_BITS-1:0] port_lane [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_port
    for (genvar j = 0; j < LANE_BYTES; j++) begin : g_byte
      assign port_lane[lane][8*j +: 8] = tx_beat_data[8*(lane + NUM_LANES*j) +: 8];
    end
  end

  // PLANNER STATE
  // These registers describe the slot of the next cycle. A slot is either the
  // start of a beat (ready high), a further data word of a narrow beat, or a
  // word of an ordered set.
  logic                  ready_q;
  logic                  second_q;           // the beat is the second half of its flit
  logic                  continue_q;
  logic [INDEX_BITS-1:0] word_q;
  logic                  os_q;
  os_kind_t              os_kind_q;
  logic [1:0]            os_word_q;
  logic [TIMER_BITS-1:0] skp_timer;          // cycles since the last SKP_END, saturating
  logic [2:0]            width_q;
  logic [NUM_LANES-1:0]  lanes_q;            // lanes that send
  logic [COUNT_BITS-1:0] scheduled_count_q;
  logic [5:0]            eieos_phase_q;      // scheduled count modulo the EIEOS interval

  (* keep *) logic [GROUPS-1:0] ready_copy_q;
  (* keep *) logic [GROUPS-1:0] taken_copy_q;

  // Slot timing
  // The kept nets are where a metal-only change of the planner connects, so
  // synthesis must leave each of them as one net.
  logic [INDEX_BITS-1:0] word_last;
  logic                  single_word;
  logic                  last_word;
  (* keep *) logic       os_last;
  (* keep *) logic       skp_end;
  logic                  marker_end;
  logic                  due;
  (* keep *) logic       eieos_due;
  os_kind_t              scheduled_kind;

  always_comb begin
    word_last = '0;
    for (int code = 0; code <= MAX_CODE; code++) begin
      if (width_q == 3'(code)) begin
        word_last = INDEX_BITS'((1 << code) - 1);
      end
    end
  end

  assign single_word    = width_q == 3'd0;
  assign last_word      = continue_q && word_q == word_last;
  assign os_last        = os_q && os_word_q == 2'd3;
  assign skp_end        = os_last && (os_kind_q == OS_SKP || (os_kind_q == OS_CONFIG && !marker));
  assign marker_end     = os_last && os_kind_q == OS_CONFIG && marker;
  assign due            = !skp_end && skp_timer >= TIMER_BITS'(SKP_INTERVAL - 1);
  assign eieos_due      = eieos_request || (eieos_interval != 6'd0 && eieos_phase_q + 6'd1 == eieos_interval);
  assign scheduled_kind = eieos_due ? OS_EIEOS : OS_SKP;

  // Next slot without a beat start
  logic idle_second;
  logic idle_boundary;
  logic idle_eieos_end;
  logic idle_os_step;

  assign idle_second    = continue_q && last_word && !second_q;
  assign idle_boundary  = (continue_q && last_word && second_q) || (os_last && os_kind_q != OS_EIEOS);
  assign idle_eieos_end = os_last && os_kind_q == OS_EIEOS;
  assign idle_os_step   = os_q && !os_last;

  // BEAT-ACCEPT LOOP
  // The port's valid and cfg only pick one of three prepared next states, so
  // the path from the pins to the ready register stays two gates deep.
  logic                  take;
  (* keep *) logic       ready_next;
  logic                  second_next;
  logic                  continue_next;
  logic [INDEX_BITS-1:0] word_next;
  (* keep *) logic       os_next;
  (* keep *) os_kind_t   os_kind_next;
  logic [1:0]            os_word_next;
  (* keep *) logic       scheduled_next;
  (* keep *) logic       config_slot;

  assign config_slot = ready_q && !second_q && tx_beat_valid && tx_beat_cfg;

  assign take = ready_q && tx_beat_valid && !tx_beat_cfg;

  always_comb begin
    if (!ready_q) begin
      ready_next     = idle_second || (idle_boundary && !due);
      second_next    = idle_second || (continue_q && !last_word && second_q);
      continue_next  = continue_q && !last_word;
      word_next      = word_q + INDEX_BITS'(1);
      os_next        = idle_os_step || idle_eieos_end || (idle_boundary && due);
      os_kind_next   = idle_os_step ? os_kind_q : (idle_eieos_end ? OS_SKP : scheduled_kind);
      os_word_next   = idle_os_step ? os_word_q + 2'd1 : 2'd0;
      scheduled_next = idle_boundary && due;
    end else if (tx_beat_valid && !tx_beat_cfg) begin
      ready_next     = single_word && (!second_q || !due);
      second_next    = single_word ? !second_q : second_q;
      continue_next  = !single_word;
      word_next      = INDEX_BITS'(1);
      os_next        = single_word && second_q && due;
      os_kind_next   = scheduled_kind;
      os_word_next   = 2'd0;
      scheduled_next = single_word && second_q && due;
    end else begin
      ready_next     = 1'b0;
      second_next    = 1'b0;
      continue_next  = 1'b0;
      word_next      = '0;
      os_next        = 1'b1;
      os_kind_next   = (!second_q && tx_beat_valid) ? OS_CONFIG : OS_SKP;
      os_word_next   = 2'd1;
      scheduled_next = 1'b0;
    end
  end

  // After reset every lane sends an EIEOS and a SKP ordered set before data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      second_q     <= 1'b0;
      continue_q   <= 1'b0;
      word_q       <= '0;
      os_q         <= 1'b1;
      os_kind_q    <= OS_EIEOS;
      os_word_q    <= 2'd0;
      ready_copy_q <= '0;
      taken_copy_q <= '0;
    end else begin
      ready_q      <= ready_next;
      second_q     <= second_next;
      continue_q   <= continue_next;
      word_q       <= word_next;
      os_q         <= os_next;
      os_kind_q    <= os_kind_next;
      os_word_q    <= os_word_next;
      ready_copy_q <= {GROUPS{ready_next}};
      taken_copy_q <= {GROUPS{take}};
    end
  end

  assign tx_beat_ready = ready_q && rst_n;

  // SKP TIMER
  // Width markers do not restart it. The revision-B ECO compares it against
  // the flit length, so it stays a plain counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skp_timer <= '0;
    end else if (skp_end) begin
      skp_timer <= '0;
    end else if (skp_timer != TIMER_BITS'(SKP_INTERVAL)) begin
      skp_timer <= skp_timer + TIMER_BITS'(1);
    end
  end

  // EIEOS SCHEDULE
  // Every EIEOS_INTERVAL-th scheduled SKP ordered set since reset gets an EIEOS.
  // A new interval recomputes the count modulo the interval bit by bit, which
  // ends long before the next scheduled SKP ordered set can start.
  localparam int STEP_BITS  = $clog2(COUNT_BITS + 1);
  localparam int COUNT_SLOT = $clog2(COUNT_BITS);

  logic [5:0]           interval_seen_q;
  logic [STEP_BITS-1:0] divide_step_q;
  logic [5:0]           divide_rest_q;
  logic [6:0]           divide_shifted;
  logic [5:0]           divide_reduced;

  assign divide_shifted = {divide_rest_q, scheduled_count_q[COUNT_SLOT'(divide_step_q - 1'b1)]};
  assign divide_reduced = 6'(divide_shifted >= {1'b0, eieos_interval} ? divide_shifted - {1'b0, eieos_interval} : divide_shifted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduled_count_q <= '0;
      eieos_phase_q     <= '0;
      interval_seen_q   <= 6'd32;
      divide_step_q     <= '0;
      divide_rest_q     <= '0;
      eieos_sent        <= 1'b0;
    end else begin
      eieos_sent <= scheduled_next && eieos_due;

      if (scheduled_next) begin
        scheduled_count_q <= scheduled_count_q + COUNT_BITS'(1);
      end

      if (eieos_interval != interval_seen_q) begin
        interval_seen_q <= eieos_interval;
        divide_step_q   <= STEP_BITS'(COUNT_BITS);
        divide_rest_q   <= '0;
      end else if (divide_step_q != '0) begin
        divide_step_q <= divide_step_q - 1'b1;
        divide_rest_q <= divide_reduced;
      end

      if (divide_step_q == STEP_BITS'(1)) begin
        eieos_phase_q <= divide_reduced;
      end else if (scheduled_next) begin
        eieos_phase_q <= eieos_phase_q + 6'd1 == eieos_interval ? 6'd0 : eieos_phase_q + 6'd1;
      end
    end
  end

  // WIDTH AND LANES IN EFFECT
  logic [NUM_LANES-1:0] marker_lanes;

  always_comb begin
    marker_lanes = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      marker_lanes[lane] = lane < (NUM_LANES >> marker_width);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_q <= 3'd0;
      lanes_q <= '1;
    end else begin
      if (marker_end) begin
        width_q <= marker_width;
      end
      lanes_q <= (marker_end ? marker_lanes : lanes_q) | (powerup ? powerup_lanes : '0);
    end
  end

  assign tx_width = width_q;
  assign tx_lanes = lanes_q;

  // PROTOCOL ERRORS
  logic half_missing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_missing_q <= 1'b0;
    end else begin
      half_missing_q <= ready_q && second_q && !take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      protocol_errors <= '0;
    end else if ((half_missing_q || refused_error) && protocol_errors != 16'hFFFF) begin
      protocol_errors <= protocol_errors + 16'd1;
    end
  end

  // SLOT RECORD, PORT EDGE
  // Width, lanes and precoding are taken only where a beat or an ordered set
  // starts, so a change never lands inside one.
  logic                  slot_start_q;
  logic                  slot_taken_q;
  logic                  slot_config_q;
  logic                  slot_continue_q;
  logic [INDEX_BITS-1:0] slot_word_q;
  logic                  slot_os_q;
  os_kind_t              slot_os_kind_q;
  logic [1:0]            slot_os_word_q;
  logic [2:0]            slot_width_q;
  logic [NUM_LANES-1:0]  slot_lanes_q;
  logic [NUM_LANES-1:0]  slot_precode_q;
  logic                  unit_start;

  assign unit_start = ready_q || (os_q && os_word_q == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_start_q    <= 1'b0;
      slot_taken_q    <= 1'b0;
      slot_config_q   <= 1'b0;
      slot_continue_q <= 1'b0;
      slot_word_q     <= '0;
      slot_os_q       <= 1'b0;
      slot_os_kind_q  <= OS_SKP;
      slot_os_word_q  <= 2'd0;
      slot_width_q    <= 3'd0;
      slot_lanes_q    <= '1;
      slot_precode_q  <= '0;
    end else begin
      slot_start_q    <= ready_q;
      slot_taken_q    <= take;
      slot_config_q   <= config_slot;
      slot_continue_q <= continue_q;
      slot_word_q     <= word_q;
      slot_os_q       <= os_q;
      slot_os_kind_q  <= os_kind_q;
      slot_os_word_q  <= os_word_q;
      if (unit_start) begin
        slot_width_q   <= width_q;
        slot_lanes_q   <= lanes_q;
        slot_precode_q <= precode;
      end
    end
  end

  // SLOT RECORD, SKID EDGE
  logic                  data_1_q;
  logic [INDEX_BITS-1:0] word_1_q;
  logic                  os_1_q;
  os_kind_t              os_kind_1_q;
  logic [1:0]            os_word_1_q;
  logic [2:0]            width_1_q;
  logic [NUM_LANES-1:0]  lanes_1_q;
  logic [NUM_LANES-1:0]  precode_1_q;

  (* keep *) logic [GROUPS-1:0] beat_load_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_1_q    <= 1'b0;
      word_1_q    <= '0;
      os_1_q      <= 1'b0;
      os_kind_1_q <= OS_SKP;
      os_word_1_q <= 2'd0;
      width_1_q   <= 3'd0;
      lanes_1_q   <= '1;
      precode_1_q <= '0;
      beat_load_q <= '0;
    end else begin
      data_1_q    <= slot_start_q ? slot_taken_q : slot_continue_q;
      word_1_q    <= slot_start_q ? '0 : slot_word_q;
      os_1_q      <= slot_start_q ? !slot_taken_q : slot_os_q;
      os_kind_1_q <= slot_start_q ? (slot_config_q ? OS_CONFIG : OS_SKP) : slot_os_kind_q;
      os_word_1_q <= slot_start_q ? 2'd0 : slot_os_word_q;
      width_1_q   <= slot_width_q;
      lanes_1_q   <= slot_lanes_q;
      precode_1_q <= slot_precode_q;
      beat_load_q <= {GROUPS{slot_taken_q}};
    end
  end

  assign cfg_valid = slot_config_q;

  // SLOT RECORD, BEAT EDGE
  // Fold selects (one-hot) and the word class are registered once per lane
  // group, so that each copy drives only its own group's mux legs.
  logic [MAX_CODE:1]    fold_phase;
  word_t                os_type;
  logic [NUM_LANES-1:0] active_1;

  always_comb begin
    fold_phase = '0;
    for (int level = 1; level <= MAX_CODE; level++) begin
      for (int code = level; code <= MAX_CODE; code++) begin
        if (width_1_q == 3'(code)) begin
          fold_phase[level] = word_1_q[code - level];
        end
      end
    end
  end

  always_comb begin
    case (os_kind_1_q)
      OS_EIEOS: os_type = os_word_1_q[0] ? W_EIEOS_1 : W_EIEOS_0;
      OS_CONFIG: os_type = marker ? W_WMARK : (os_word_1_q == 2'd3 ? W_SKP_END : W_SKP);
      default: os_type = os_word_1_q == 2'd3 ? W_SKP_END : W_SKP;
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      active_1[lane] = lane < (NUM_LANES >> width_1_q);
    end
  end

  (* keep *) logic [GROUPS-1:0] data_2_q;
  (* keep *) word_t             os_type_2_q [GROUPS];
  logic [NUM_LANES-1:0]         active_2_q;
  logic [NUM_LANES-1:0]         lanes_2_q;
  logic [NUM_LANES-1:0]         word_load_2_q;
  logic                         code_2_q;           // a width marker or a SKP_END, which carry a width code
  logic [2:0]                   code_value_2_q;
  logic                         code_word_1;
  logic [NUM_LANES-1:0]         precode_2_q;

  assign code_word_1 = os_1_q && (os_type == W_WMARK || os_type == W_SKP_END);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_2_q         <= '0;
      active_2_q       <= '0;
      lanes_2_q        <= '0;
      word_load_2_q    <= '0;
      code_2_q         <= 1'b0;
      code_value_2_q   <= 3'd0;
      precode_2_q      <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        os_type_2_q[group] <= W_NONE;
      end
    end else begin
      data_2_q         <= {GROUPS{data_1_q}};
      active_2_q       <= active_1 & lanes_1_q;
      lanes_2_q        <= lanes_1_q;
      word_load_2_q    <= ({NUM_LANES{data_1_q}} & active_1 & lanes_1_q) | ({NUM_LANES{code_word_1}} & lanes_1_q);
      code_2_q         <= code_word_1;
      code_value_2_q   <= os_type == W_WMARK ? marker_width : width_1_q;
      precode_2_q      <= precode_1_q;
      for (int group = 0; group < GROUPS; group++) begin
        os_type_2_q[group] <= os_1_q ? os_type : W_NONE;
      end
    end
  end

  // PORT INPUT, SKID AND BEAT REGISTERS
  logic [WORD_BITS-1:0] input_lane [NUM_LANES];
  logic [WORD_BITS-1:0] beat_lane  [NUM_LANES];

  for (genvar group = 0; group < GROUPS; group++) begin : g_beat
    logic input_clock;
    logic skid_clock;
    logic beat_clock;

    clock_gate u_input_gate (
      .clk       (clk),
      .enable    (ready_copy_q[group]),
      .test_mode (test_mode),
      .gated_clk (input_clock)
    );

    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (taken_copy_q[group]),
      .test_mode (test_mode),
      .gated_clk (skid_clock)
    );

    clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (beat_load_q[group]),
      .test_mode (test_mode),
      .gated_clk (beat_clock)
    );

    for (genvar member = 0; member < GROUP_LANES; member++) begin : g_lane
      localparam int LANE = GROUP_LANES * group + member;

      logic [WORD_BITS-1:0] input_q;
      logic [WORD_BITS-1:0] skid_q;
      logic [WORD_BITS-1:0] beat_q;

      always_ff @(posedge input_clock) begin
        input_q <= port_lane[LANE];
      end

      always_ff @(posedge skid_clock) begin
        skid_q <= input_q;
      end

      always_ff @(posedge beat_clock) begin
        beat_q <= skid_q;
      end

      assign input_lane[LANE] = input_q;
      assign beat_lane[LANE]  = beat_q;
    end
  end

  // Configuration fields sit in beat bytes 0 to 5, which are byte 0 of lanes 0 to 5.
  assign cfg_opcode  = input_lane[0][7:0];
  assign cfg_code    = input_lane[1][2:0];
  assign cfg_address = input_lane[2][7:0];
  assign cfg_value   = {input_lane[5][7:0], input_lane[4][7:0]};

  // STRIPE FOLD
  // Level k folds x(16 >> (k-1)) into x(16 >> k): lane l takes four bytes of
  // itself and four of lane l + (16 >> k), byte-interleaved, and the phase
  // bit picks which half of each. Selects are registered with the beat edge.
  for (genvar level = 0; level <= MAX_CODE; level++) begin : g_fold
    logic [WORD_BITS-1:0] out [NUM_LANES];

    if (level == 0) begin : g_beat_in
      for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
        assign out[lane] = beat_lane[lane];
      end
    end else begin : g_level
      localparam int HALF   = NUM_LANES >> level;
      localparam int COPIES = (HALF + GROUP_LANES - 1) / GROUP_LANES;

      (* keep *) logic [2:0] select_q [COPIES];      // one-hot: high half, low half, pass

      always_ff @(posedge clk) begin
        for (int copy = 0; copy < COPIES; copy++) begin
          if (!rst_n || !data_1_q || width_1_q < 3'(level)) begin
            select_q[copy] <= 3'b001;
          end else begin
            select_q[copy] <= fold_phase[level] ? 3'b100 : 3'b010;
          end
        end
      end

      for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
        if (lane < HALF) begin : g_folded
          logic pass;
          logic low;
          logic high;

          assign pass = select_q[lane / GROUP_LANES][0];
          assign low  = select_q[lane / GROUP_LANES][1];
          assign high = select_q[lane / GROUP_LANES][2];

          for (genvar i = 0; i < LANE_BYTES / 2; i++) begin : g_byte
            assign out[lane][16*i +: 8] = ({8{pass}} & g_fold[level-1].out[lane][16*i +: 8])
                                        | ({8{low}}  & g_fold[level-1].out[lane][8*i +: 8])
                                        | ({8{high}} & g_fold[level-1].out[lane][32 + 8*i +: 8]);
            assign out[lane][16*i + 8 +: 8] = ({8{pass}} & g_fold[level-1].out[lane][16*i + 8 +: 8])
                                            | ({8{low}}  & g_fold[level-1].out[lane + HALF][8*i +: 8])
                                            | ({8{high}} & g_fold[level-1].out[lane + HALF][32 + 8*i +: 8]);
          end
        end else begin : g_kept
          assign out[lane] = g_fold[level-1].out[lane];
        end
      end
    end
  end

  // LANE REGISTERS
  // Powered lanes outside the width send FILLER in data cycles and the same
  // ordered sets as the active lanes. Lanes that do not send get NONE.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;

    logic                 word_clock;
    word_t                type_next;
    word_t                type_q;
    logic [WORD_BITS-1:0] data_q;

    always_comb begin
      if (!lanes_2_q[lane]) begin
        type_next = W_NONE;
      end else if (data_2_q[GROUP]) begin
        type_next = active_2_q[lane] ? W_DATA : W_FILLER;
      end else begin
        type_next = os_type_2_q[GROUP];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        type_q <= W_NONE;
      end else begin
        type_q <= type_next;
      end
    end

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_load_2_q[lane]),
      .test_mode (test_mode),
      .gated_clk (word_clock)
    );

    // A width marker carries the new width code in bits 2:0, and a SKP_END
    // the width in force at its ordered set.
    always_ff @(posedge word_clock) begin
      data_q[WORD_BITS-1:3] <= g_fold[MAX_CODE].out[lane][WORD_BITS-1:3];
      data_q[2:0]           <= code_2_q ? code_value_2_q : g_fold[MAX_CODE].out[lane][2:0];
    end

    assign lane_type[3*lane +: 3]                 = type_q;
    assign lane_word[WORD_BITS*lane +: WORD_BITS] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_precode <= '0;
    end else begin
      lane_precode <= precode_2_q;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(ready_q) + 32'(continue_q) + 32'(os_q) == 1)
        else $error("planner slot is not exactly one of beat start, data word and ordered set");
      assert (!beat_load_q[0] || (data_1_q && word_1_q == '0))
        else $error("beat register loads while its slot is not the first word of a beat");
    end
  end

endmodule
