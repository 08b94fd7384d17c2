module lphy_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lphy_ref::*;
  import link_model_pkg::*;

  // RUN SETTINGS
  string  test_name   = "workload";
  string  revision    = "A";
  int     seed        = 1;
  real    period_ns   = 1.0;
  real    rx_ppm      = 0.0;
  real    rx_phase_ns = 0.37;
  int     skew_words  = 4;
  longint cycle_limit = 20000;

  localparam string TEST_NAMES[10] = '{"workload", "cfg_gaps", "width", "skp_corrupt", "reset_rx_slow",
                                       "reset_marker", "reset_core", "reset_rx", "status_saturated", "precode"};

  // Three events ahead of an answer, each waiting up to one SKP interval at x16.
  localparam int ANSWER_LIMIT = 3 * 520 + 100;

  // CLOCKS AND RESETS
  logic clk_core   = 1'b0;
  logic clk_rx     = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n   = 1'b1;

  // FLIT INTERFACE
  logic          tx_beat_valid = 1'b0;
  logic          tx_beat_ready;
  logic [1023:0] tx_beat_data  = '0;
  logic          tx_beat_cfg   = 1'b0;
  logic          rx_beat_valid;
  logic [1023:0] rx_beat_data;
  logic          rx_beat_status;

  // PHY INTERFACE
  logic [1023:0] pipe_tx_data;
  logic [15:0]   pipe_tx_elecidle;
  logic [31:0]   pipe_tx_powerdown;
  logic [1023:0] pipe_rx_data  = '0;
  logic [15:0]   pipe_rx_valid = '0;

  // SCAN, HELD IN FUNCTIONAL MODE
  logic          scan_en   = 1'b0;
  logic          test_mode = 1'b0;
  logic [lphy_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [lphy_pkg::SCAN_CHAINS-1:0] scan_out;

  lphy_top dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_rx            (clk_rx),
    .rst_rx_n          (rst_rx_n),
    .tx_beat_valid     (tx_beat_valid),
    .tx_beat_ready     (tx_beat_ready),
    .tx_beat_data      (tx_beat_data),
    .tx_beat_cfg       (tx_beat_cfg),
    .rx_beat_valid     (rx_beat_valid),
    .rx_beat_data      (rx_beat_data),
    .rx_beat_status    (rx_beat_status),
    .pipe_tx_data      (pipe_tx_data),
    .pipe_tx_elecidle  (pipe_tx_elecidle),
    .pipe_tx_powerdown (pipe_tx_powerdown),
    .pipe_rx_data      (pipe_rx_data),
    .pipe_rx_valid     (pipe_rx_valid),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  lphy_model model;
  link_model link;

  // STIMULUS STATE
  typedef enum int {O_DATA, O_CFG, O_HOLE, O_GAP, O_CFG_MID, O_CFG_LATE} offer_t;

  typedef struct {
    offer_t        kind;
    logic [1023:0] data;
  } request_t;

  request_t requests[$];
  offer_t   offer         = O_DATA;
  longint   offers_done   = 0;
  longint   requests_made = 0;
  longint   cycle         = 0;
  bit       core_in_reset = 1'b1;
  int       reset_cycles  = 0;
  bit       finishing     = 1'b0;

  // BEATS
  function automatic logic [1023:0] random_beat();
    logic [1023:0] b;
    for (int i = 0; i < 32; i++) b[32*i +: 32] = $urandom;
    return b;
  endfunction

  // Bits outside the defined fields carry random filler, which the design must ignore.
  function automatic logic [1023:0] config_beat(logic [7:0] opcode, int code = 0,
                                                logic [7:0] address = 8'h00, logic [31:0] value = '0);
    logic [1023:0] b;
    b = random_beat();
    b[7:0] = opcode;
    case (opcode)
      OP_WIDTH, OP_POWER_UP: b[10:8] = 3'(code);
      OP_WRITE: begin
        b[23:16] = address;
        case (address)
          REG_PRECODE:        b[47:32] = value[15:0];
          REG_EIEOS_INTERVAL: b[37:32] = value[5:0];
          REG_POWERUP_TIME:   b[43:32] = value[11:0];
          default:            b[63:32] = value;
        endcase
      end
      default: ;
    endcase
    return b;
  endfunction

  // A late configuration beat takes the last flit slot before a scheduled SKP falls due,
  // or the slot that late_since names.
  localparam int LATE_SINCE = SKP_INTERVAL - 2 - (TX_LATENCY + 1);
  int late_since = LATE_SINCE;

  function automatic void next_offer();
    if (requests.size() > 0) begin
      bit mid_only;
      bit ready_now;
      mid_only = (requests[0].kind == O_GAP || requests[0].kind == O_CFG_MID);
      ready_now = (mid_only == model.port_mid_flit);
      if (requests[0].kind == O_CFG_LATE) ready_now = ready_now && model.since_skp == late_since;
      if (ready_now) begin
        request_t r;
        r = requests.pop_front();
        offer = r.kind;
        tx_beat_valid <= (r.kind == O_CFG || r.kind == O_CFG_MID || r.kind == O_CFG_LATE);
        tx_beat_cfg   <= (r.kind == O_CFG || r.kind == O_CFG_MID || r.kind == O_CFG_LATE);
        tx_beat_data  <= r.data;
        return;
      end
    end
    offer = O_DATA;
    tx_beat_valid <= 1'b1;
    tx_beat_cfg   <= 1'b0;
    tx_beat_data  <= random_beat();
  endfunction

  // CORE-CLOCK MONITOR AND DRIVER
  bit          reset_now = 1'b1;
  bit          consumed  = 1'b0;

  always @(posedge clk_core) begin
    cycle++;
    now = cycle;
    reset_now = (rst_core_n !== 1'b1);

    if (reset_now) begin
      reset_cycles++;
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        model.reset_core(cycle);
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      reset_cycles = 0;
      model.release_core(cycle);
    end

    if (cycle > 3) begin
      model.port_sample(cycle, reset_now, tx_beat_valid, tx_beat_ready, tx_beat_cfg, tx_beat_data);
      model.lane_sample(cycle, pipe_tx_data, pipe_tx_elecidle, pipe_tx_powerdown);

      // RECEIVE PORT
      if (rx_beat_valid === 1'b1) begin
        if (reset_now && reset_cycles > 3) begin
          fail("rx_beat_valid high while the core domain is in reset");
        end else if (rx_beat_status === 1'b1) begin
          model.rx_status(cycle, rx_beat_data);
        end else if (rx_beat_status === 1'b0) begin
          model.rx_beat(cycle, rx_beat_data);
        end else begin
          fail("rx_beat_status unknown with rx_beat_valid");
        end
      end else if (rx_beat_valid !== 1'b0) begin
        fail("rx_beat_valid unknown");
      end

      if (!finishing) model.check_delivery(cycle, 600);
      model.check_requests(cycle);
    end
    link.push_core(pipe_tx_data, pipe_tx_elecidle, pipe_tx_powerdown, model.precode_applied);
    if (link.far_on) model.far_end = 1;
    if (link.far_beat_new) model.far_beat(cycle, link.far_beat_data, link.far_beat_second);

    // NEXT OFFER
    consumed = !reset_now && tx_beat_ready === 1'b1 &&
               (tx_beat_valid || offer == O_HOLE || offer == O_GAP);
    if (consumed) begin
      if (offer != O_DATA) offers_done++;
      next_offer();
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  end

  // RECEIVE-CLOCK LINK
  logic [1023:0] link_data;
  logic [15:0]   link_valid;

  always @(posedge clk_rx) begin
    link.pop_rx(link_data, link_valid);
    pipe_rx_data  <= link_data;
    pipe_rx_valid <= link_valid;
    for (int l = 0; l < LANES; l++) begin
      if (link_valid[l] && count_bytes(link_data[64*l +: 64], 8'hFF) > 0 && !model.rx_words_seen) begin
        model.rx_words_seen = 1'b1;
        model.rx_words_cycle = cycle;
      end
    end
  end

  // Ready must fall with the reset pin, before any clock edge.
  always @(negedge rst_core_n) begin
    #(period_ns * 0.05);
    if (cycle > 3 && tx_beat_ready !== 1'b0) fail("tx_beat_ready still high after rst_core_n fell");
  end

  // TEST STEPS
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic send(offer_t kind, logic [1023:0] data = '0);
    request_t r;
    longint   target;
    r.kind = kind;
    r.data = data;
    requests.push_back(r);
    requests_made++;
    target = requests_made;
    while (offers_done < target) @(posedge clk_core);
  endtask

  task automatic send_pair(logic [1023:0] first, logic [1023:0] second);
    request_t r;
    longint   target;
    r.kind = O_CFG;
    r.data = first;
    requests.push_back(r);
    r.data = second;
    requests.push_back(r);
    requests_made += 2;
    target = requests_made;
    while (offers_done < target) @(posedge clk_core);
  endtask

  task automatic wait_packet(int event_code, longint seen, int limit, string what);
    int waited;
    waited = 0;
    while (model.packets[event_code] <= seen && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.packets[event_code] <= seen) fail($sformatf("no %s status packet within %0d cycles", what, limit));
  endtask

  task automatic status_check();
    longint seen;
    seen = model.packets[EV_STATUS_REPLY];
    send(O_CFG, config_beat(OP_STATUS));
    wait_packet(EV_STATUS_REPLY, seen, 2000, "STATUS_REPLY");
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    send(O_CFG, config_beat(OP_WRITE, 0, address, value));
  endtask

  // Configuration beats at narrow widths go early in the SKP interval, so that the slot
  // they take is never the one where a scheduled SKP falls due.
  task automatic wait_quiet_window();
    int waited;
    waited = 0;
    while (!(model.since_skp >= 16 && model.since_skp <= 200 && model.os_queue.size() == 0) && waited < 1200) begin
      @(posedge clk_core);
      waited++;
    end
    if (!(model.since_skp >= 16 && model.since_skp <= 200 && model.os_queue.size() == 0)) begin
      fail("no quiet window after a SKP ordered set within 1200 cycles");
    end
  endtask

  task automatic wait_lanes_off();
    int waited;
    bit leaving;
    waited = 0;
    while (model.lane_code != model.port_code && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.lane_code != model.port_code) fail("no width marker on the lanes after WIDTH");
    waited = 0;
    do begin
      leaving = 0;
      for (int l = 0; l < LANES; l++) if (model.role[l] == R_LEAVING) leaving = 1;
      if (leaving) @(posedge clk_core);
      waited++;
    end while (leaving && waited < POWER_OFF_LIMIT + 100);
    if (leaving) fail($sformatf("lanes still leaving %0d cycles after the width marker", POWER_OFF_LIMIT + 100));
  endtask

  task automatic bring_up();
    wait_cycles(8);
    #(period_ns * 0.3);
    rst_rx_n = 1'b1;
    wait_cycles(2);
    #(period_ns * 0.6);
    rst_core_n = 1'b1;

    // A second request lands while the lanes are aligned but not yet reading.
    while (!model.rx_words_seen && cycle < 200) @(posedge clk_core);
    if (!model.rx_words_seen) fail("no words on the receive lanes by cycle 200");
    wait_cycles(12);
    send(O_CFG, config_beat(OP_STATUS));
    while (model.received_beats == 0 && cycle < 4000) @(posedge clk_core);
    if (model.received_beats == 0) fail("the receive link never came up");
  endtask

  task automatic finish_run();
    int waited;
    waited = 0;
    while (model.pending_requests() > 0 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.pending_requests() > 0) begin
      fail($sformatf("%0d requests unanswered at the end of the run", model.pending_requests()));
    end
    finishing = 1'b1;
    wait_cycles(600);
    model.check_delivery(cycle, 500);
    model.check_requests(cycle + STATUS_TIMEOUT + READY_TIMEOUT);
    $display("retimer: %0d SKP words added, %0d dropped, largest fill %0d",
             link.added_words, link.dropped_words, link.max_fill);
    $display("beats: %0d taken, %0d on the lanes, %0d received, %0d lost in %0d gaps",
             model.taken_beats, model.lane_beats, model.received_beats, model.lost_beats, model.loss_gaps);
    $display("ordered sets: %0d scheduled SKP, %0d fill SKP, %0d EIEOS, %0d width markers",
             model.scheduled_count, model.fill_sets, model.eieos_sets, model.marker_sets);
    $display("flits: %0d checked, %0d misframed, %0d losses began inside a flit",
             model.flits_checked, model.misframed_flits, model.mid_flit_cuts);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endtask

  // Byte offsets step through all eight values across the lanes, and the starting
  // offset moves with the run, so every lane meets every offset over the runs.
  function automatic void random_skew(int max_words);
    int rotation;
    rotation = seed;
    foreach (TEST_NAMES[i]) if (TEST_NAMES[i] == test_name) rotation += i;
    for (int l = 0; l < LANES; l++) begin
      link.set_skew(l, $urandom_range(max_words, 0), (l + rotation) % 8);
    end
  endfunction

  // TESTS
  task automatic test_workload();
    longint tx_start;
    longint rx_start;
    longint tx_count;
    longint rx_count;
    int     window;
    window = 16512;
    bring_up();
    wait_cycles(300);
    tx_start = model.taken_beats;
    rx_start = model.received_beats;
    wait_cycles(window);
    tx_count = model.taken_beats - tx_start;
    rx_count = model.received_beats - rx_start;
    status_check();

    // A new EIEOS interval counts from the scheduled sets already sent.
    write_register(REG_EIEOS_INTERVAL, 32'd5);
    wait_cycles(3 * (SKP_INTERVAL + 4));
    $display("FIGURE tx_beats_per_kcycle %0d", tx_count * 1000 / window);
    $display("FIGURE rx_beats_per_kcycle %0d", rx_count * 1000 / window);
    $display("FIGURE tx_latency_cycles %0d", model.max_latency);
    finish_run();
  endtask

  // WIDTH SLOTS NEAR A SCHEDULED SKP
  // The slot of a WIDTH starts the given number of cycles after the end of the last
  // SKP ordered set. Revision B defers the marker there unless an EIEOS is due. The
  // offer is made one beat ahead of its slot, which is 16 / width cycles.
  task automatic width_at(int code, int timer, bit accepted, bit defer);
    longint seen;
    int     event_code;
    int     deferred;
    event_code = accepted ? EV_SWITCHED : EV_REFUSED;
    seen = model.packets[event_code];
    deferred = model.deferred_marks;
    late_since = timer - TX_LATENCY - (1 << model.lane_code);
    send(O_CFG_LATE, config_beat(OP_WIDTH, code));
    late_since = LATE_SINCE;
    wait_packet(event_code, seen, 1500, accepted ? "SWITCHED" : "REFUSED");
    if (accepted) wait_lanes_off();
    if (model.deferred_marks != deferred + int'(defer && revision == "B")) begin
      fail($sformatf("WIDTH x%0d at %0d cycles after a SKP: %0d markers deferred, expected %0d", LANES >> code,
                     timer, model.deferred_marks - deferred, defer && revision == "B"));
    end
  endtask

  task automatic power_up(int code, int powerup_time);
    write_register(REG_POWERUP_TIME, 32'(powerup_time));
    wait_quiet_window();
    send(O_CFG, config_beat(OP_POWER_UP, code));
  endtask

  task automatic switch_width(int code);
    longint seen;
    wait_quiet_window();
    seen = model.packets[EV_SWITCHED];
    send(O_CFG, config_beat(OP_WIDTH, code));
    wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");
    wait_lanes_off();
  endtask

  // The power-up's EIEOS is requested POWERUP_TIME + 3 cycles after the POWER_UP
  // slot, and its fill SKP restarts the schedule, so a WIDTH slot that starts d
  // cycles after that set is d + 4 cycles after the POWER_UP slot. A POWERUP_TIME
  // of d + 3 then raises the request two cycles after the WIDTH slot.
  task automatic width_slots_near_skp();
    longint seen;
    int     eieos;
    write_register(REG_EIEOS_INTERVAL, 32'd0);

    // LEAD OF FOUR WORDS AT X16 AND X8
    width_at(1, SKP_INTERVAL - 4, 1, 1);
    seen = model.packets[EV_LANES_READY];
    power_up(0, 40);
    wait_packet(EV_LANES_READY, seen, READY_TIMEOUT, "LANES_READY");
    width_at(0, SKP_INTERVAL - 8, 1, 0);

    // EIEOS DUE AT THE SLOT
    write_register(REG_EIEOS_INTERVAL, 32'd1);
    eieos = model.eieos_sets;
    width_at(1, SKP_INTERVAL - 4, 1, 0);
    if (model.eieos_sets == eieos) fail("no EIEOS behind the marker with one due at its slot");
    write_register(REG_EIEOS_INTERVAL, 32'd0);

    // EIEOS REQUESTED IN THE DEFERRED SET OF A REFUSED WIDTH
    // The request rises two cycles after the slot and must go out with the next
    // scheduled SKP ordered set.
    eieos = model.eieos_sets;
    seen = model.packets[EV_LANES_READY];
    power_up(0, 511);
    width_at(0, SKP_INTERVAL - 4, 0, 0);
    wait_packet(EV_LANES_READY, seen, READY_TIMEOUT, "LANES_READY");
    if (model.eieos_sets == eieos) fail("the power-up EIEOS requested in a deferred set never went out");
    switch_width(0);

    // ACCEPTED WIDTH WHERE THE POWER-UP EIEOS FALLS DUE
    // The request rises in the cycle after the slot and is withdrawn with the
    // power-up, so no EIEOS and no LANES_READY may follow.
    switch_width(1);
    eieos = model.eieos_sets;
    seen = model.packets[EV_LANES_READY];
    power_up(0, 510);
    width_at(2, SKP_INTERVAL - 4, 1, 1);

    // The same at x4 with the request up at the slot, so that no marker is deferred.
    power_up(0, 505);
    width_at(3, SKP_INTERVAL - 8, 1, 0);
    wait_cycles(SKP_INTERVAL + 100);
    if (model.eieos_sets != eieos) fail("an EIEOS went out for a power-up that a WIDTH had ended");
    if (model.packets[EV_LANES_READY] != seen) fail("LANES_READY for a power-up that a WIDTH had ended");

    seen = model.packets[EV_LANES_READY];
    power_up(0, 40);
    wait_packet(EV_LANES_READY, seen, READY_TIMEOUT, "LANES_READY");
    switch_width(0);
  endtask

  task automatic test_cfg_gaps();
    bring_up();
    wait_cycles(100);
    status_check();
    write_register(REG_POWERUP_TIME, 32'd100);
    write_register(REG_EIEOS_INTERVAL, 32'd3);

    // HOLES AND BACK-TO-BACK CONFIGURATION
    send(O_HOLE);
    wait_cycles(17);
    send(O_HOLE);
    send(O_HOLE);
    send_pair(config_beat(OP_STATUS), config_beat(OP_CLEAR));
    wait_cycles(100);

    // PROTOCOL ERRORS
    send(O_GAP);
    wait_cycles(9);
    send(O_CFG_MID, config_beat(OP_STATUS));
    wait_cycles(30);
    send(O_CFG, config_beat(8'h77));
    wait_cycles(60);
    send(O_CFG, config_beat(OP_WIDTH, 7));
    wait_cycles(60);
    send(O_CFG, config_beat(OP_POWER_UP, 5));
    wait_cycles(60);
    send(O_CFG, config_beat(OP_WRITE, 0, 8'h09, 32'h1234));
    wait_cycles(60);
    status_check();

    // RANDOM MIX
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(5, 0))
        0: send(O_HOLE);
        1: send(O_GAP);
        2: status_check();
        3: send_pair(config_beat(OP_WRITE, 0, REG_POWERUP_TIME, $urandom_range(400, 20)), config_beat(OP_STATUS));
        4: send(O_HOLE);
        default: send(O_CFG, config_beat(8'h00));
      endcase
      wait_cycles($urandom_range(40, 1));

      // The PHY holds pipe_rx_valid low for a few cycles on every lane, and no word is lost.
      if (i % 4 == 1) link.pause($urandom_range(4, 1));
    end
    status_check();

    // WIDTH SLOTS NEAR A SCHEDULED SKP
    width_slots_near_skp();
    write_register(REG_EIEOS_INTERVAL, 32'd3);
    status_check();

    // EIEOS EVERY THIRD SCHEDULED SKP, THEN NEVER
    wait_cycles(4 * (SKP_INTERVAL + 4));
    write_register(REG_EIEOS_INTERVAL, 32'd0);
    wait_cycles(2 * (SKP_INTERVAL + 4));
    finish_run();
  endtask

  task automatic test_width();
    longint seen;
    longint refused;
    bring_up();
    write_register(REG_POWERUP_TIME, 32'd40);

    // Markers are precoded on a random set of lanes that always holds lanes 4 and 11.
    write_register(REG_PRECODE, {16'h0, 16'($urandom) | 16'h0810});
    wait_cycles(200);

    // NARROWING
    // The first switch meets a scheduled SKP that falls due within its flit.
    for (int code = 1; code <= MAX_CODE; code++) begin
      if (code > 1) wait_quiet_window();
      seen = model.packets[EV_SWITCHED];
      send(code == 1 ? O_CFG_LATE : O_CFG, config_beat(OP_WIDTH, code));
      wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");
      wait_lanes_off();
      if (code == 1 && model.collisions == 0) fail("the first switch did not meet a due SKP");
      $display("cycle %0d: narrowed to x%0d", cycle, LANES >> code);
    end

    // A drained lane that powers down counts no buffer error.
    wait_quiet_window();
    status_check();

    // WIDENING
    // The first power-up outlasts a SKP interval, so its EIEOS waits for the second
    // scheduled SKP.
    write_register(REG_POWERUP_TIME, 32'd700);
    for (int code = MAX_CODE - 1; code >= 0; code--) begin
      if (code == MAX_CODE - 2) write_register(REG_POWERUP_TIME, 32'd40);
      wait_quiet_window();
      seen = model.packets[EV_LANES_READY];
      send(O_CFG, config_beat(OP_POWER_UP, code));
      if (code == MAX_CODE - 1) begin
        refused = model.packets[EV_REFUSED];
        send(O_CFG, config_beat(OP_WIDTH, code));
        wait_packet(EV_REFUSED, refused, 1500, "REFUSED");
      end
      if (code == 2) overflow_joining_lanes(16'h0003, 16'h000C, seen);
      wait_packet(EV_LANES_READY, seen, READY_TIMEOUT, "LANES_READY");
      if (code == 2) begin
        for (int l = 2; l < 4; l++) model.settle_counter(C_EB, l);
      end
      wait_quiet_window();
      seen = model.packets[EV_SWITCHED];
      send(O_CFG, config_beat(OP_WIDTH, code));
      wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");
      wait_lanes_off();
      $display("cycle %0d: widened to x%0d", cycle, LANES >> code);
    end
    wait_cycles(1300);
    status_check();
    finish_run();
  endtask

  // ELASTIC-BUFFER OVERFLOW OF JOINING LANES
  // The data lanes pass the SKP ordered set after the power-up EIEOS without a
  // stop, because their SKP_END arrives as a SKP word. The joining lanes stop
  // there and wait for the data lanes' next SKP_END, which their buffers cannot
  // hold. Each overflows once, counts an elastic-buffer error and starts again,
  // and the lanes are deskewed at the next SKP ordered set.
  task automatic overflow_joining_lanes(logic [15:0] data_lanes, logic [15:0] joining, longint ready_seen);
    longint swapped;
    int     waited;
    swapped = link.swapped_sets;
    link.swap_next_skp_end(data_lanes);
    for (int l = 0; l < LANES; l++) if (joining[l]) model.step_counter(C_EB, l);
    waited = 0;
    while (link.swapped_sets == swapped && waited < READY_TIMEOUT) begin
      @(posedge clk_core);
      waited++;
    end
    if (link.swapped_sets == swapped) fail("no SKP_END after the power-up EIEOS passed the link");
    if (model.packets[EV_LANES_READY] != ready_seen) fail("LANES_READY before the joining lanes could overflow");
  endtask

  task automatic corrupt_skp_end(int lane);
    longint done_sets;
    int     waited;
    $display("corrupting the SKP_END of lane %0d", lane);
    done_sets = link.corrupted_sets;
    link.corrupt_next_skp_end(lane);
    waited = 0;
    while (link.corrupted_sets == done_sets && waited < 1200) begin
      @(posedge clk_core);
      waited++;
    end
    if (link.corrupted_sets == done_sets) fail("no SKP_END passed the link to corrupt");
    model.allow_loss(cycle, 2 * SKP_INTERVAL + 600);
    model.step_counter(C_DESKEW, lane);
    wait_cycles(2 * SKP_INTERVAL + 1300);
  endtask

  // The lanes disagree on the class of one word while the link is up. The beat of
  // that cycle is lost, no deskew failure is counted, and LINK_UP comes back at
  // the next SKP ordered set.
  task automatic corrupt_data_word(int lane);
    longint done_words;
    longint ups;
    int     gaps;
    longint start;
    int     waited;
    $display("corrupting a DATA word of lane %0d", lane);
    wait_quiet_window();
    done_words = link.corrupted_words;
    ups = model.packets[EV_LINK_UP];
    gaps = model.loss_gaps;
    link.corrupt_next_data(lane);
    model.allow_loss(cycle, SKP_INTERVAL + 600);
    waited = 0;
    while (link.corrupted_words == done_words && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (link.corrupted_words == done_words) fail("no DATA word passed the link to corrupt");
    start = model.received_beats;
    waited = 0;
    while ((model.loss_gaps == gaps || model.received_beats < start + 8) && waited < SKP_INTERVAL + 600) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.loss_gaps == gaps) fail($sformatf("a corrupted DATA word on lane %0d lost no beat", lane));
    if (model.received_beats < start + 8) begin
      fail($sformatf("no beats received after a corrupted DATA word on lane %0d", lane));
    end
    if (model.packets[EV_LINK_UP] == ups) fail($sformatf("no LINK_UP after a corrupted DATA word on lane %0d", lane));
    wait_cycles(1300);
    status_check();
  endtask

  // Every lane gets one word in a few cycles until its buffer runs dry. That is one
  // elastic-buffer error per lane, and the lanes restart and deskew again.
  task automatic starve_lanes(int period);
    model.allow_loss(cycle, 3 * SKP_INTERVAL + 800);
    for (int l = 0; l < LANES; l++) begin
      model.deskew_expect[l] = -1;
      model.step_counter(C_EB, l);
    end
    link.starve(period, 80);
    wait_cycles(3 * SKP_INTERVAL + 1000);
  endtask

  task automatic test_skp_corrupt();
    int gaps;
    bring_up();
    wait_cycles(300);

    // LANE 0, THEN ANOTHER
    corrupt_skp_end(0);
    if (model.loss_gaps == 0) fail("no beats lost although the link went down");
    status_check();
    gaps = model.loss_gaps;
    corrupt_skp_end($urandom_range(LANES - 1, 1));
    if (model.loss_gaps == gaps) fail("no beats lost although the link went down");
    status_check();

    // DATA WORDS CORRUPTED INTO SKP WORDS
    corrupt_data_word(2);
    corrupt_data_word(0);
    corrupt_data_word($urandom_range(LANES - 1, 3));

    // UNDERFLOW
    starve_lanes(6);
    status_check();

    // DATA WORDS CORRUPTED AT EACH NARROWER WIDTH
    for (int code = 1; code <= MAX_CODE; code++) begin
      switch_width(code);
      corrupt_data_word($urandom_range((LANES >> code) - 1, 0));
    end
    finish_run();
  endtask

  task automatic test_reset_core();
    int hold;
    bring_up();
    write_register(REG_PRECODE, 32'h0000_A50F);
    write_register(REG_EIEOS_INTERVAL, 32'd1);
    send(O_CFG, config_beat(8'h66));
    wait_quiet_window();
    send(O_CFG, config_beat(OP_WIDTH, 2));
    wait_lanes_off();
    status_check();

    // CORE RESET, MID-FLIT
    while (!model.port_mid_flit) @(posedge clk_core);
    #(period_ns * 0.4);
    rst_core_n = 1'b0;
    model.allow_loss(cycle, 3000);
    model.expect_counters(-1, -1, -1);
    hold = $urandom_range(20, 6);
    wait_cycles(hold);
    #(period_ns * 0.7);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    model.must_receive_from = model.sent_seq;

    wait_cycles(2000);
    if (model.loss_gaps == 0 && model.received_beats == 0) fail("no beats received after the core reset");
    model.expect_counters(0, 0, 1);
    status_check();
    finish_run();
  endtask

  task automatic pulse_rx_reset();
    @(posedge clk_rx);
    #(period_ns * 0.45);
    rst_rx_n = 1'b0;
    model.allow_loss(cycle, 3 * SKP_INTERVAL + 800);
    model.rx_reset(cycle);
    repeat ($urandom_range(16, 4)) @(posedge clk_rx);
    #(period_ns * 0.3);
    rst_rx_n = 1'b1;
  endtask

  task automatic wait_link_up(string what);
    longint start;
    int     waited;
    wait_cycles(20);
    start = model.received_beats;
    waited = 0;
    while (model.received_beats < start + 8 && waited < 2500) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.received_beats < start + 8) fail($sformatf("the receive link stayed down after %s", what));
  endtask

  // Lanes in the mask show neither alignment nor reading, and counters as in an
  // earlier status packet.
  task automatic check_lanes_off(logic [1023:0] earlier, logic [15:0] lanes, string when);
    logic [1023:0] now_fields;
    now_fields = model.last_fields[EV_STATUS_REPLY];
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] old_status;
      logic [31:0] new_status;
      old_status = earlier[128 + 32*l +: 32];
      new_status = now_fields[128 + 32*l +: 32];
      if (lanes[l] && (new_status[25:24] !== 2'b00 || new_status[23:0] !== old_status[23:0])) begin
        fail($sformatf("lane %0d %s: aligned %b, reading %b, counts %0d/%0d/%0d, earlier %0d/%0d/%0d", l, when,
                       new_status[24], new_status[25], new_status[7:0], new_status[15:8], new_status[23:16],
                       old_status[7:0], old_status[15:8], old_status[23:16]));
      end
    end
  endtask

  task automatic test_reset_rx();
    longint seen;
    longint eieos_before;
    logic [1023:0] off_fields;

    // Lane 0 has the longest delay, so its buffer runs dry first while the others
    // still deliver words.
    link.set_skew(0, skew_words + 2, link.skew_bytes[0]);
    bring_up();
    write_register(REG_EIEOS_INTERVAL, 32'd1);
    send(O_CFG, config_beat(8'h42));
    wait_cycles(300);

    // RECEIVE RESET
    pulse_rx_reset();
    model.expect_counters(0, 0, -1);

    // A request in the first cycle after the reset ends.
    seen = model.packets[EV_STATUS_REPLY];
    send(O_CFG, config_beat(OP_STATUS));
    wait_packet(EV_STATUS_REPLY, seen, 2000, "STATUS_REPLY after the receive reset");
    wait_cycles(3 * SKP_INTERVAL + 1000);
    if (model.loss_gaps == 0) fail("the receive reset lost no beats");
    model.expect_counters(0, 0, 2);
    status_check();

    // REPEATED RECEIVE RESETS
    // Counters keep their values through a receive reset, and each realignment is
    // one more alignment gain on every lane.
    for (int i = 3; i <= 18; i++) begin
      pulse_rx_reset();
      wait_link_up("a receive reset");
    end
    wait_cycles(1300);
    model.expect_counters(0, 0, 18);
    status_check();

    // RECEIVE RESET AT X1
    // Lanes 1 to 15 are off while both sides of their buffers restart, and must come
    // back with clean buffers.
    wait_quiet_window();
    seen = model.packets[EV_SWITCHED];
    send(O_CFG, config_beat(OP_WIDTH, MAX_CODE));
    wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");
    wait_lanes_off();

    // VALID WORDS ON LANES IN P1
    // A lane in P1 takes no word, even one that the PHY marks valid. A stream of
    // EIEOS gains those lanes no alignment and counts nothing.
    status_check();
    off_fields = model.last_fields[EV_STATUS_REPLY];
    link.words_when_off(1);
    wait_cycles(300);
    status_check();
    check_lanes_off(off_fields, 16'hFFFE, "with an EIEOS stream in P1");

    // The receive reset leaves EIEOS_0 words on the lanes in P1, and EIEOS_1 words
    // follow until each lane's own words return after the power-up. A lane that
    // had kept a word from P1 would lock on that pair.
    link.words_when_off(2, EIEOS_0_WORD);
    pulse_rx_reset();
    model.gains_expect[0] = 19;
    wait_link_up("a receive reset at x1");
    link.words_when_off(2, EIEOS_1_WORD);

    // POWER-UP WITH A LATE LANE
    // Lane 8 misses the first EIEOS after the power-up, so LANES_READY must wait for
    // the next one.
    link.muted[8] = 1;
    eieos_before = model.eieos_sets;
    wait_quiet_window();
    seen = model.packets[EV_LANES_READY];
    send(O_CFG, config_beat(OP_POWER_UP, 0));

    // The returning lanes must still be unaligned ahead of their EIEOS.
    wait_cycles(40);
    status_check();
    if (model.eieos_sets != eieos_before) fail("the power-up EIEOS was sent before the returning lanes were checked");
    check_lanes_off(off_fields, 16'hFFFE, "after the power-up, ahead of the EIEOS");
    link.words_when_off(0);
    while (model.eieos_sets == eieos_before && model.packets[EV_LANES_READY] == seen) @(posedge clk_core);
    wait_cycles(80);
    link.muted[8] = 0;
    wait_packet(EV_LANES_READY, seen, READY_TIMEOUT, "LANES_READY");
    wait_quiet_window();
    seen = model.packets[EV_SWITCHED];
    send(O_CFG, config_beat(OP_WIDTH, 0));
    wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");
    wait_cycles(1300);
    model.expect_counters(-1, 0, -1);
    model.deskew_expect[0] = 0;
    model.gains_expect[0] = 19;
    status_check();
    underflow_phases();
    finish_run();
  endtask

  // UNDERFLOW AT EACH WRITE-POINTER PHASE
  // The PHY stops every lane until the lane with the longest delay runs dry.
  // Between two stops each lane takes a number of words that is 1 modulo 4, so
  // over four stops that lane's write pointer rests once on each value modulo 4.
  // A read side that takes the pointer as one word further at one of them reads
  // an unwritten word into a beat that the other lanes complete. The stops
  // outlast the idle detection, so no elastic-buffer error is counted.
  //
  // Every lane takes the longest delay in turn, for four stops each, and lane 0
  // has it again at the end. The delay moves at the end of a stop, while the
  // buffers are dry, and the link realigns on the new skew.
  //
  // The words of a stop are discarded from the retimer, one for each receive
  // cycle, because a backlog of four stops would take the retimer far longer to
  // work off through SKP drops than the run lasts.
  localparam int STOP_CYCLES     = 56;
  localparam int STOPS_PER_LANE  = 4;
  localparam int STOP_WATCHDOG   = 1500;      // cycles added to the watchdog for each stop

  longint rx_edges = 0;

  always @(posedge clk_rx) rx_edges++;

  task automatic underflow_phases();
    longint stop_edge;
    longint words;
    int     gaps;
    int     waited;
    int     late_lane;
    int     next_lane;
    stop_edge = 0;
    late_lane = 0;
    cycle_limit += STOPS_PER_LANE * LANES * STOP_WATCHDOG;

    // A lane can miss the first SKP ordered set after a stop, depending on the
    // clock offset, and count a deskew failure.
    for (int l = 0; l < LANES; l++) model.deskew_expect[l] = -1;
    for (int i = 0; i < STOPS_PER_LANE * LANES; i++) begin
      wait_quiet_window();
      while (model.since_skp < 120) @(posedge clk_core);

      // Stops are placed at falling edges, after every process of the rising edge.
      @(negedge clk_rx);
      if (i > 0) begin
        while ((rx_edges - stop_edge - STOP_CYCLES) % 4 != 1) @(negedge clk_rx);
        words = rx_edges - stop_edge - STOP_CYCLES;
        $display("cycle %0d: stop %0d, lane %0d last, %0d words on each lane since the last",
                 cycle, i, late_lane, words);
      end
      stop_edge = rx_edges;
      gaps = model.loss_gaps;
      model.allow_loss(cycle, 2 * SKP_INTERVAL + 600);
      link.pause(STOP_CYCLES);
      repeat (STOP_CYCLES) begin
        @(negedge clk_rx);
        if (link.fifo.size() > 0) void'(link.fifo.pop_front());
      end

      // NEXT LANE LAST
      if (i % STOPS_PER_LANE == STOPS_PER_LANE - 1) begin
        next_lane = (late_lane + 1) % LANES;
        link.set_skew(late_lane, skew_words, link.skew_bytes[late_lane]);
        link.set_skew(next_lane, skew_words + 2, link.skew_bytes[next_lane]);
        late_lane = next_lane;
      end

      waited = 0;
      while (model.loss_gaps == gaps && waited < 2 * SKP_INTERVAL + 600) begin
        @(posedge clk_core);
        waited++;
      end
      if (model.loss_gaps == gaps) fail($sformatf("stop %0d of the lanes lost no beats", i));
      wait_link_up($sformatf("stop %0d of the lanes", i));
    end
    wait_cycles(1300);
    status_check();
  endtask

  task automatic test_status_saturated();
    longint replies;
    longint refused;
    bring_up();
    wait_cycles(200);
    status_check();

    // ANSWERS WHILE THE RECEIVE LINK IS DOWN
    answers_link_down();

    // TWO REQUESTS OF ONE KIND
    replies = model.packets[EV_STATUS_REPLY];
    send_pair(config_beat(OP_STATUS), config_beat(OP_STATUS));
    wait_packet(EV_STATUS_REPLY, replies, 2000, "merged STATUS_REPLY");
    wait_cycles(200);

    // TWO KINDS, SENT IN CODE ORDER
    replies = model.packets[EV_STATUS_REPLY];
    refused = model.packets[EV_REFUSED];
    send_pair(config_beat(8'hA5), config_beat(OP_STATUS));
    wait_packet(EV_REFUSED, refused, 2000, "REFUSED");
    if (model.last_packet[EV_STATUS_REPLY] < 0 || model.last_packet[EV_STATUS_REPLY] > model.last_packet[EV_REFUSED]) begin
      fail("REFUSED was sent ahead of STATUS_REPLY");
    end
    wait_cycles(100);

    // CLEAR
    send_pair(config_beat(OP_CLEAR), config_beat(OP_STATUS));
    wait_cycles(600);
    for (int i = 0; i < 12; i++) begin
      case ($urandom_range(3, 0))
        0: send(O_CFG, config_beat(OP_STATUS));
        1: send(O_CFG, config_beat(OP_WRITE, 0, 8'h00, 32'h5));
        2: send_pair(config_beat(OP_STATUS), config_beat(OP_CLEAR));
        default: send(O_CFG, config_beat(8'hFF));
      endcase
      wait_cycles($urandom_range(300, 20));
    end
    status_check();

    // ANSWERS UNDER SATURATED TRAFFIC
    answers_saturated();

    // UNDERFLOW, FROM A CLEARED COUNT
    // Lane 0 has the longest delay, so its buffer runs dry first while the others
    // still deliver words.
    send(O_CFG, config_beat(OP_CLEAR));
    starve_lanes(6);
    starve_lanes(5);
    starve_lanes(4);
    status_check();

    // ANSWERS UNDER THE FAR END'S FULL-RATE FLITS
    answers_far_end();
    finish_run();
  endtask

  task automatic test_precode();
    logic [15:0] mask;
    bring_up();
    mask = 16'($urandom) | 16'h0101;
    mask[15] = 1'b0;
    $display("precoding lanes %h", mask);
    write_register(REG_PRECODE, {16'h0, mask});
    wait_cycles(1500);
    status_check();
    write_register(REG_PRECODE, {16'h0, ~mask});
    wait_cycles(1500);
    status_check();
    finish_run();
  endtask

  // Sends one configuration beat that expects an answer and waits for it.
  task automatic ask(int event_code, logic [1023:0] beat, int limit, string what, output int took);
    longint seen;
    longint start;
    seen = model.packets[event_code];
    send(O_CFG, beat);
    start = cycle;
    wait_packet(event_code, seen, limit, what);
    took = int'(cycle - start);
  endtask

  task automatic test_reset_rx_slow();
    longint ups;
    longint reset_at;
    int     eieos_before;
    int     gaps;
    longint start;
    int     limit;
    int     waited;
    bring_up();
    wait_cycles(200);

    // RECEIVE RESET AT THE DEFAULT EIEOS INTERVAL
    // Only an EIEOS realigns the lanes, and the next one is up to 32 scheduled SKP
    // ordered sets away.
    eieos_before = model.eieos_sets;
    gaps = model.loss_gaps;
    ups = model.packets[EV_LINK_UP];
    reset_at = cycle;
    pulse_rx_reset();
    limit = 33 * (SKP_INTERVAL + 4) + 600;
    model.allow_loss(cycle, longint'(limit) + 200);
    start = model.received_beats;
    waited = 0;
    while (model.received_beats < start + 8 && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.received_beats < start + 8) begin
      fail($sformatf("the receive link stayed down for %0d cycles after the receive reset", cycle - reset_at));
    end else begin
      $display("cycle %0d: receive link back %0d cycles after the receive reset", cycle, cycle - reset_at);
    end
    if (model.eieos_sets == eieos_before) fail("the receive link came back without an EIEOS");
    if (model.loss_gaps == gaps) fail("the receive reset lost no beats");
    if (model.packets[EV_LINK_UP] == ups) fail("no LINK_UP after the receive reset");

    wait_cycles(1300);
    model.expect_counters(0, 0, 2);
    status_check();

    // RECEIVE RESETS BETWEEN FLIT HALVES
    mid_flit_resets(2);
    finish_run();
  endtask

  // The receive link drops between the halves of a flit, and the flit layer must
  // pair the following beats as they were sent.
  task automatic mid_flit_resets(int gains);
    int     cuts;
    longint seen;
    int     attempt;
    int     waited;
    write_register(REG_EIEOS_INTERVAL, 32'd1);
    wait_cycles(300);

    // RECEIVE RESET BETWEEN THE HALVES OF A FLIT
    // The reset follows a first half on the receive port, one cycle later on each
    // attempt, until a loss begins inside a flit.
    cuts = model.mid_flit_cuts;
    attempt = 0;
    while (model.mid_flit_cuts == cuts && attempt < 8) begin
      seen = model.last_rx_seq;
      waited = 0;
      while ((model.last_rx_seq == seen || model.last_rx_second) && waited < 100) begin
        @(posedge clk_core);
        waited++;
      end
      if (model.last_rx_seq == seen || model.last_rx_second) begin
        fail("no first flit half on the receive port within 100 cycles");
      end
      if (attempt % 4 > 0) wait_cycles(attempt % 4);
      pulse_rx_reset();
      wait_link_up("a receive reset between flit halves");
      attempt++;
    end
    if (model.mid_flit_cuts == cuts) fail($sformatf("no loss began inside a flit in %0d receive resets", attempt));
    $display("cycle %0d: %0d receive resets, %0d losses began inside a flit", cycle, attempt,
             model.mid_flit_cuts - cuts);

    seen = model.flits_checked;
    wait_cycles(2000);
    if (model.flits_checked < seen + 500) fail("too few flits checked after the loss");
    model.expect_counters(0, 0, gains + attempt);
    status_check();
  endtask

  task automatic test_reset_marker();
    longint ups;
    int     eieos_before;
    longint seen;
    longint replies;
    longint words;
    int     waited;
    bring_up();
    write_register(REG_EIEOS_INTERVAL, 32'd2);
    wait_cycles(200);

    // NARROWING WITH THE MARKER LOST IN THE ELASTIC BUFFERS
    // The marker reaches the buffers at most about 13 cycles after it leaves the
    // retimer, and is read only once EB_MID words have piled up behind it, so a reset
    // 14 cycles after it left clears it unread.
    wait_quiet_window();
    words = link.marker_words;
    seen = model.packets[EV_SWITCHED];
    send(O_CFG, config_beat(OP_WIDTH, 1));
    waited = 0;
    while (link.marker_words < words + 4 && waited < 200) begin
      @(posedge clk_core);
      waited++;
    end
    if (link.marker_words < words + 4) fail("the width marker never passed the link");
    wait_cycles(14);
    if (model.last_rx_seq >= model.switch_seq) fail("a beat sent at x8 arrived before the receive reset");
    pulse_rx_reset();
    ups = model.packets[EV_LINK_UP];
    model.expect_counters(0, 0, -1);

    // The receive width stays x16 until something on the lanes changes it.
    replies = model.packets[EV_STATUS_REPLY];
    send(O_CFG, config_beat(OP_STATUS));
    wait_packet(EV_STATUS_REPLY, replies, 40, "STATUS_REPLY after the receive reset");
    if (model.last_fields[EV_STATUS_REPLY][13:11] !== 3'd0) fail("the receive side read the marker before the reset");
    wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");

    // RETURN AT X8
    wait_link_up("a receive reset with the width marker in the buffers");
    if (model.packets[EV_LINK_UP] == ups) fail("no LINK_UP after the receive reset");
    if (model.last_rx_code != 1) fail($sformatf("beats arrive at x%0d, not x8", LANES >> model.last_rx_code));
    for (int l = 0; l < LANES / 2; l++) model.gains_expect[l] = 2;
    wait_lanes_off();
    for (int l = LANES / 2; l < LANES; l++) begin
      if (model.role[l] != R_OFF) fail($sformatf("lane %0d not powered down after the switch to x8", l));
    end
    wait_cycles(1300);
    status_check();
    if (model.last_fields[EV_STATUS_REPLY][13:11] !== 3'd1) begin
      fail($sformatf("status receive width code %0d at x8", model.last_fields[EV_STATUS_REPLY][13:11]));
    end

    // WIDEN BACK TO X16
    write_register(REG_POWERUP_TIME, 32'd40);
    wait_quiet_window();
    seen = model.packets[EV_LANES_READY];
    send(O_CFG, config_beat(OP_POWER_UP, 0));
    wait_packet(EV_LANES_READY, seen, READY_TIMEOUT, "LANES_READY");
    wait_quiet_window();
    seen = model.packets[EV_SWITCHED];
    send(O_CFG, config_beat(OP_WIDTH, 0));
    wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");
    wait_lanes_off();
    wait_cycles(1300);
    status_check();
    if (model.last_fields[EV_STATUS_REPLY][13:11] !== 3'd0) begin
      fail($sformatf("status receive width code %0d after widening to x16", model.last_fields[EV_STATUS_REPLY][13:11]));
    end
    if (model.last_rx_code != 0) fail($sformatf("beats arrive at x%0d after widening", LANES >> model.last_rx_code));

    // POWER-UP ACROSS A RECEIVE RESET
    // The reset follows the power-up EIEOS, so the returning lanes deskew in the
    // round that brings the link up. LANES_READY and LINK_UP are then raised
    // together, and LINK_UP must go first.
    wait_quiet_window();
    seen = model.packets[EV_SWITCHED];
    send(O_CFG, config_beat(OP_WIDTH, 1));
    wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");
    wait_lanes_off();
    wait_quiet_window();
    eieos_before = model.eieos_sets;
    seen = model.packets[EV_LANES_READY];
    send(O_CFG, config_beat(OP_POWER_UP, 0));
    waited = 0;
    while (model.eieos_sets == eieos_before && waited < SKP_INTERVAL + 100) begin
      @(posedge clk_core);
      waited++;
    end
    if (model.eieos_sets == eieos_before) fail("no EIEOS after POWER_UP");
    pulse_rx_reset();
    ups = model.packets[EV_LINK_UP];
    wait_packet(EV_LANES_READY, seen, READY_TIMEOUT, "LANES_READY after a receive reset");
    if (model.packets[EV_LINK_UP] == ups) fail("no LINK_UP after the receive reset");
    $display("cycle %0d: LINK_UP at cycle %0d, LANES_READY at cycle %0d", cycle, model.last_packet[EV_LINK_UP],
             model.last_packet[EV_LANES_READY]);
    wait_quiet_window();
    seen = model.packets[EV_SWITCHED];
    send(O_CFG, config_beat(OP_WIDTH, 0));
    wait_packet(EV_SWITCHED, seen, 1500, "SWITCHED");
    wait_cycles(1300);
    status_check();
    finish_run();
  endtask

  // Configuration packets are answered while the receive link is held down.
  task automatic answers_link_down();
    int took;
    int longest;
    write_register(REG_EIEOS_INTERVAL, 32'd1);
    wait_cycles(300);
    @(posedge clk_rx);
    #(period_ns * 0.45);
    rst_rx_n = 1'b0;
    model.allow_loss(cycle, 4000 + 3 * SKP_INTERVAL + 800);
    model.rx_reset(cycle);
    wait_cycles(100);
    longest = 0;
    for (int i = 0; i < 6; i++) begin
      if (i % 2 == 0) begin
        ask(EV_STATUS_REPLY, config_beat(OP_STATUS), 40, "STATUS_REPLY with the receive link down", took);
        if (model.last_fields[EV_STATUS_REPLY][48:32] !== '0) begin
          fail($sformatf("STATUS_REPLY shows reading lanes %h and link %b in a receive reset",
                         model.last_fields[EV_STATUS_REPLY][47:32], model.last_fields[EV_STATUS_REPLY][48]));
        end
      end else begin
        ask(EV_REFUSED, config_beat(8'hC3), 40, "REFUSED with the receive link down", took);
        if (model.last_fields[EV_REFUSED][48] !== 1'b0) fail("REFUSED shows the link up in a receive reset");
      end
      if (took > longest) longest = took;
      wait_cycles($urandom_range(700, 300));
    end
    $display("cycle %0d: longest answer with the receive link down %0d cycles", cycle, longest);
    #(period_ns * 0.3);
    rst_rx_n = 1'b1;
    wait_link_up("a long receive reset");
    wait_cycles(1300);
    model.expect_counters(0, 0, 2);
    status_check();
  endtask

  // One answer is outstanding at a time, against saturated x16 traffic. WRITE and
  // CLEAR get no answer, so any status packet they raise fails as unrequested.
  task automatic answers_saturated();
    int took;
    int longest;
    longest = 0;
    for (int i = 0; i < 12; i++) begin
      case ($urandom_range(4, 0))
        0, 1: ask(EV_STATUS_REPLY, config_beat(OP_STATUS), ANSWER_LIMIT, "STATUS_REPLY", took);
        2: ask(EV_REFUSED, config_beat(8'h9E), ANSWER_LIMIT, "REFUSED for an unknown opcode", took);
        3: ask(EV_REFUSED, config_beat(OP_WIDTH, 6), ANSWER_LIMIT, "REFUSED for a bad width code", took);
        default: ask(EV_REFUSED, config_beat(OP_WRITE, 0, 8'h0B, 32'h1), ANSWER_LIMIT,
                     "REFUSED for a bad address", took);
      endcase
      if (took > longest) longest = took;
      case ($urandom_range(3, 0))
        0: send(O_CFG, config_beat(OP_WRITE, 0, REG_EIEOS_INTERVAL, 32'd1));
        1: send(O_CFG, config_beat(OP_CLEAR));
        default: ;
      endcase
      wait_cycles($urandom_range(600, 1));
    end
    $display("cycle %0d: longest answer under saturated traffic %0d cycles", cycle, longest);
    status_check();
  endtask

  // The far end sends full-rate x16 flits of its own, so only its SKP ordered sets
  // free a receive cycle. Every flit slot on our side carries a configuration
  // beat, with one answer outstanding at a time.
  bit filling = 1'b0;

  task automatic fill_config_slots();
    int n;
    n = 0;
    while (filling) begin
      if (requests.size() == 0) begin
        request_t r;
        r.kind = O_CFG;
        r.data = (n % 2 == 0) ? config_beat(OP_CLEAR) : config_beat(OP_WRITE, 0, REG_POWERUP_TIME, 32'd100);
        requests.push_back(r);
        n++;
        requests_made++;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic answers_far_end();
    int took;
    int longest;
    int waited;
    link.far_armed = 1;
    waited = 0;
    while (!model.far_end && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!model.far_end) fail("the far end never took over the receive lanes");
    wait_cycles(200);
    longest = 0;
    filling = 1'b1;
    fork
      fill_config_slots();
    join_none
    for (int i = 0; i < 10; i++) begin
      case (i % 3)
        0: ask(EV_STATUS_REPLY, config_beat(OP_STATUS), ANSWER_LIMIT, "STATUS_REPLY from the far end's traffic", took);
        1: ask(EV_REFUSED, config_beat(8'h9E), ANSWER_LIMIT, "REFUSED from the far end's traffic", took);
        default: ask(EV_REFUSED, config_beat(OP_WIDTH, 7), ANSWER_LIMIT, "REFUSED from the far end's traffic", took);
      endcase
      if (took > longest) longest = took;
    end
    filling = 1'b0;
    $display("cycle %0d: longest answer against the far end's flits %0d cycles", cycle, longest);
    if (longest < SKP_INTERVAL / 2) fail($sformatf("answers took at most %0d cycles, so the receive side was not saturated", longest));
  endtask

  // MAIN
  initial begin
    string text;
    build_tables();
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    if ($value$plusargs("revision=%s", text)) revision = text;
    if ($value$plusargs("ppm=%s", text)) rx_ppm = text.atoreal();
    if ($value$plusargs("skew=%d", skew_words)) ;
    void'($urandom(seed));
    model = new();
    model.revision_b = (revision == "B");
    link = new();
    random_skew(skew_words);

    // The first slot after the core reset asks for status.
    requests.push_back('{O_CFG, config_beat(OP_STATUS)});
    requests_made++;
    next_offer();

    case (test_name)
      "workload":  cycle_limit = 24000;
      "width":     cycle_limit = 16000;
      "reset_rx", "reset_rx_slow": cycle_limit = 40000;
      "skp_corrupt": begin
        cycle_limit = 40000;
        link.set_skew(0, skew_words + 2, link.skew_bytes[0]);
      end
      "status_saturated": begin
        cycle_limit = 40000;
        link.set_skew(0, skew_words + 2, link.skew_bytes[0]);
      end
      "precode": begin
        random_skew(7);
        link.set_skew($urandom_range(7, 0), 0, 0);
        link.set_skew($urandom_range(15, 8), 7, 5);
      end
      default: ;
    endcase
    $display("test %s, revision %s, seed %0d, clk_core %0.3f ns, clk_rx offset %0.0f ppm, skew span %0d words",
             test_name, revision, seed, period_ns, rx_ppm, link.skew_span());

    // Both resets fall before the first clock edge, so the reset synchronizers
    // clear asynchronously whatever state the simulation starts from.
    #(period_ns / 8.0);
    rst_core_n = 1'b0;
    rst_rx_n   = 1'b0;

    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      begin
        real    half;
        realtime start;
        longint edges;
        half = period_ns / (1.0 + rx_ppm * 1.0e-6) / 2.0;
        edges = 0;
        #(rx_phase_ns);
        start = $realtime;
        forever begin
          edges++;
          #(start + edges * half - $realtime);
          clk_rx = ~clk_rx;
        end
      end
    join_none

    case (test_name)
      "workload":         test_workload();
      "cfg_gaps":         test_cfg_gaps();
      "width":            test_width();
      "skp_corrupt":      test_skp_corrupt();
      "reset_core":       test_reset_core();
      "reset_rx":         test_reset_rx();
      "status_saturated": test_status_saturated();
      "precode":          test_precode();
      "reset_rx_slow":    test_reset_rx_slow();
      "reset_marker":     test_reset_marker();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $fatal(1, "bench failed");
      end
    endcase
  end

endmodule
