`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 34;
`else
  localparam int CHAINS = 3;
`endif
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_OVERLAP = 64;   // compared bits behind a length match

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN IN SHIFT MODE
  // Both clocks run together and the resets stay released: in test mode they
  // come straight from the pins, so every flop shifts.
`ifdef SCAN_TOP
  lphy_top dut (
    .clk_core          (clk),
    .rst_core_n        (rst_n),
    .clk_rx            (clk),
    .rst_rx_n          (rst_n),
    .tx_beat_valid     (1'b0),
    .tx_beat_ready     (),
    .tx_beat_data      ('0),
    .tx_beat_cfg       (1'b0),
    .rx_beat_valid     (),
    .rx_beat_data      (),
    .rx_beat_status    (),
    .pipe_tx_data      (),
    .pipe_tx_elecidle  (),
    .pipe_tx_powerdown (),
    .pipe_rx_data      ('0),
    .pipe_rx_valid     ('0),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`else
  lane_pair dut (
    .clk_core          (clk),
    .clk_rx            (clk),
    .rst_core_n        (rst_n),
    .rst_rx_n          (rst_n),
    .pair_id           (3'd0),
    .tx_type           ('0),
    .tx_word           ('0),
    .lane_on           ('0),
    .precode_en        ('0),
    .pipe_tx_data      (),
    .pipe_tx_elecidle  (),
    .pipe_tx_powerdown (),
    .pipe_rx_data      ('0),
    .pipe_rx_valid     ('0),
    .rx_type           (),
    .rx_word           (),
    .rx_fill           (),
    .rx_reading        (),
    .rx_empty          (),
    .deskew_mode       (1'b0),
    .deskew_release    (1'b0),
    .skp_adjust        ('0),
    .deskew_fail       ('0),
    .count_clear       (1'b0),
    .lane_status       (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
`endif

  always #5 clk = ~clk;

  // EXPECTED LENGTHS
  int expected[CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("scan_shift: no length given for chain %0d", chain);
        $display("scan_shift: FAIL");
        $fatal(1);
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    cycles = 2 * longest + MIN_OVERLAP + 8;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: chains of %0d flops are too long for the bench", longest);
      $display("scan_shift: FAIL");
      $fatal(1);
    end
  end

  // SHIFT
  // Bits go in after the falling edge and the output is sampled just before
  // the next one, so a chain of N flops returns bit k at sample k + N.
  logic sent[CHAINS][MAX_CYCLES];
  logic seen[CHAINS][MAX_CYCLES];

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] <= sent[chain][cycle];
      end
    end
    judge();
  end

  // LENGTH AND POLARITY
  // The smallest delay at which every returned bit matches the sent one,
  // all inverted or none, is the chain's length.
  function automatic bit returns_pattern(int chain, int delay, output bit inverted);
    bit first = 1'b1;
    for (int cycle = 0; cycle + delay < cycles; cycle++) begin
      logic out = seen[chain][cycle + delay];
      if ($isunknown(out)) return 1'b0;
      if (first) begin
        inverted = out != sent[chain][cycle];
        first = 1'b0;
      end else if ((out != sent[chain][cycle]) != inverted) begin
        return 1'b0;
      end
    end
    return !first;
  endfunction

  task automatic judge();
    int misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  found = -1;
      bit  inverted;
      bit  expect_inverted = expected[chain] % 2 == 1;
      int  unknown = 0;
      for (int delay = 1; delay + MIN_OVERLAP <= cycles; delay++) begin
        if (returns_pattern(chain, delay, inverted)) begin
          found = delay;
          break;
        end
      end
      for (int cycle = cycles - MIN_OVERLAP; cycle < cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
      end

      // SDFH has only QN, so each flop inverts and a chain of odd length
      // returns the complement.
      if (found < 0) begin
        $display("chain %0d: broken, no delay returns the pattern (%0d of the last %0d bits unknown)",
                 chain, unknown, MIN_OVERLAP);
        misses++;
      end else if (found != expected[chain]) begin
        $display("chain %0d: length %0d, expected %0d", chain, found, expected[chain]);
        misses++;
      end else if (inverted != expect_inverted) begin
        $display("chain %0d: length %0d, returns %s, expected %s", chain, found,
                 inverted ? "inverted" : "true", expect_inverted ? "inverted" : "true");
        misses++;
      end else begin
        $display("chain %0d: length %0d, %s, ok", chain, found, inverted ? "inverted" : "true");
      end
    end
    $display("scan_shift: %0d chains, %0d shift cycles, %0d misses", CHAINS, cycles, misses);
    if (misses > 0) begin
      $display("scan_shift: FAIL");
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  endtask

endmodule
