`timescale 1ns/1ps

module rx_latency_tb;

  import lphy_ref::*;

  localparam int CYCLES      = 3000;
  localparam int LIMIT       = 6;
  localparam int MIN_BEATS   = 500;
  localparam real RX_PHASE   = 0.37;

  logic          clk_core   = 1'b0;
  logic          clk_rx     = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_rx_n   = 1'b0;
  logic          tx_beat_ready;
  logic [1023:0] tx_beat_data = '0;
  logic          rx_beat_valid;
  logic [1023:0] rx_beat_data;
  logic          rx_beat_status;
  logic [1023:0] pipe_tx_data;
  logic [15:0]   pipe_tx_elecidle;
  logic [31:0]   pipe_tx_powerdown;
  logic [1023:0] pipe_rx_data  = '0;
  logic [15:0]   pipe_rx_valid = '0;
  logic [33:0]   scan_out;

  lphy_top dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_rx            (clk_rx),
    .rst_rx_n          (rst_rx_n),
    .tx_beat_valid     (1'b1),
    .tx_beat_ready     (tx_beat_ready),
    .tx_beat_data      (tx_beat_data),
    .tx_beat_cfg       (1'b0),
    .rx_beat_valid     (rx_beat_valid),
    .rx_beat_data      (rx_beat_data),
    .rx_beat_status    (rx_beat_status),
    .pipe_tx_data      (pipe_tx_data),
    .pipe_tx_elecidle  (pipe_tx_elecidle),
    .pipe_tx_powerdown (pipe_tx_powerdown),
    .pipe_rx_data      (pipe_rx_data),
    .pipe_rx_valid     (pipe_rx_valid),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  // CLOCKS AND RESET
  always #0.5 clk_core = ~clk_core;

  initial begin
    #(RX_PHASE);
    forever #0.5 clk_rx = ~clk_rx;
  end

  initial begin
    repeat (20) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_rx_n   <= 1'b1;
  end

  // X16 TRAFFIC
  // Valid stays high, as the flit layer keeps it in L0, and each taken beat
  // is followed by a new random one.
  function automatic logic [1023:0] random_beat();
    logic [1023:0] beat;
    for (int i = 0; i < 32; i++) beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n && tx_beat_ready === 1'b1) tx_beat_data <= random_beat();
  end

  // LOOPBACK
  always @(posedge clk_rx) begin
    pipe_rx_data  <= pipe_tx_data;
    pipe_rx_valid <= ~pipe_tx_elecidle;
  end

  // SRAM READ TAPS
  logic        read_strobe [16];
  logic [63:0] read_data   [16];

`define RX_LATENCY_TAP(PAIR, LANE) \
  assign read_strobe[2 * PAIR + LANE] = dut.u_pair``PAIR.g_lane[LANE].u_ram.ren; \
  assign read_data[2 * PAIR + LANE]   = dut.u_pair``PAIR.g_lane[LANE].u_ram.rdata;

  `RX_LATENCY_TAP(0, 0) `RX_LATENCY_TAP(0, 1)
  `RX_LATENCY_TAP(1, 0) `RX_LATENCY_TAP(1, 1)
  `RX_LATENCY_TAP(2, 0) `RX_LATENCY_TAP(2, 1)
  `RX_LATENCY_TAP(3, 0) `RX_LATENCY_TAP(3, 1)
  `RX_LATENCY_TAP(4, 0) `RX_LATENCY_TAP(4, 1)
  `RX_LATENCY_TAP(5, 0) `RX_LATENCY_TAP(5, 1)
  `RX_LATENCY_TAP(6, 0) `RX_LATENCY_TAP(6, 1)
  `RX_LATENCY_TAP(7, 0) `RX_LATENCY_TAP(7, 1)

  // WORDS READ
  // Each word read is classified and descrambled here, as the interface
  // defines it, and kept with the edge of its read. The SRAM output is taken
  // one edge after the read that produced it.
  typedef struct {
    longint      edge_number;
    logic [63:0] word;
  } read_t;

  read_t       reads[16][$];
  logic [22:0] state[16];
  bit          pending[16];
  longint      pending_edge[16];
  longint      edge_number = 0;

  initial begin
    build_tables();
    for (int lane = 0; lane < 16; lane++) begin
      state[lane]   = seed_of(lane);
      pending[lane] = 1'b0;
    end
  end

  function automatic void take_word(int lane, longint read_edge, logic [63:0] raw);
    read_t item;
    case (classify(raw))
      K_DATA: begin
        item.edge_number = read_edge;
        item.word        = raw ^ scramble_key(state[lane]);
        reads[lane].push_back(item);
        state[lane] = scramble_next(state[lane]);
      end
      K_SKP_END: state[lane] = raw[54:32];
      default: ;
    endcase
  endfunction

  // BEATS OUT
  longint beats = 0;
  longint unmatched = 0;
  int     worst = -1;
  int     best = 1 << 30;

  function automatic void measure(logic [1023:0] beat, longint valid_edge);
    longint last_read = -1;
    for (int lane = 0; lane < 16; lane++) begin
      logic [63:0] word;
      bit          found = 1'b0;
      for (int j = 0; j < 8; j++) word[8*j +: 8] = beat[8*(16*j + lane) +: 8];
      while (reads[lane].size() > 0 && !found) begin
        read_t item = reads[lane].pop_front();
        if (item.word === word) begin
          found = 1'b1;
          if (item.edge_number > last_read) last_read = item.edge_number;
        end
      end
      if (!found) begin
        unmatched++;
        if (unmatched <= 5) $display("rx_latency: beat at edge %0d, lane %0d word was never read", valid_edge, lane);
        return;
      end
    end
    beats++;
    if (valid_edge - last_read > worst) worst = int'(valid_edge - last_read);
    if (valid_edge - last_read < best) best = int'(valid_edge - last_read);
  endfunction

  // Signals are read here before this edge's updates. A read strobe seen at
  // edge n is the one the SRAM takes at edge n, while rx_beat_valid seen
  // high at edge n was raised by edge n - 1.
  always @(posedge clk_core) begin
    edge_number++;
    for (int lane = 0; lane < 16; lane++) begin
      if (pending[lane]) take_word(lane, pending_edge[lane], read_data[lane]);
      pending[lane] = read_strobe[lane] === 1'b1;
      pending_edge[lane] = edge_number;
    end
    if (rx_beat_valid === 1'b1 && rx_beat_status === 1'b0) measure(rx_beat_data, edge_number - 1);
  end

  // VERDICT
  initial begin
    repeat (CYCLES) @(posedge clk_core);
    $display("rx_latency: %0d beats measured at x16, %0d not matched to a read", beats, unmatched);
    $display("rx_latency: latency %0d to %0d cycles from the SRAM read of the last word to rx_beat_valid",
             best, worst);
    $display("rx_latency_cycles %0d", worst);
    if (beats < MIN_BEATS || unmatched > 0 || worst < 0 || worst > LIMIT) begin
      if (beats < MIN_BEATS) $display("rx_latency: fewer than %0d beats came out", MIN_BEATS);
      if (worst > LIMIT) $display("rx_latency: %0d cycles is over the bound of %0d", worst, LIMIT);
      $display("rx_latency: FAIL");
      $fatal(1);
    end
    $display("rx_latency: PASS");
    $finish;
  end

endmodule
