`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 12;
  localparam int SETTLE       = 4;     // a reset takes effect within 3 edges
  localparam int RUN_CYCLES   = 400;

  logic          clk_core   = 1'b0;
  logic          clk_rx     = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_rx_n   = 1'b0;
  logic          tx_beat_ready;
  logic          rx_beat_valid;
  logic [1023:0] rx_beat_data;
  logic          rx_beat_status;
  logic [1023:0] pipe_tx_data;
  logic [15:0]   pipe_tx_elecidle;
  logic [31:0]   pipe_tx_powerdown;
  logic [33:0]   scan_out;

  // Every input is known from the start and every register is left unknown.
  lphy_top dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_rx            (clk_rx),
    .rst_rx_n          (rst_rx_n),
    .tx_beat_valid     (1'b1),
    .tx_beat_ready     (tx_beat_ready),
    .tx_beat_data      ('0),
    .tx_beat_cfg       (1'b0),
    .rx_beat_valid     (rx_beat_valid),
    .rx_beat_data      (rx_beat_data),
    .rx_beat_status    (rx_beat_status),
    .pipe_tx_data      (pipe_tx_data),
    .pipe_tx_elecidle  (pipe_tx_elecidle),
    .pipe_tx_powerdown (pipe_tx_powerdown),
    .pipe_rx_data      ('0),
    .pipe_rx_valid     ('0),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.37;
    forever #0.5 clk_rx = ~clk_rx;
  end

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 5;
  string  names[OUTPUTS] = '{"tx_beat_ready", "rx_beat_valid", "rx_beat_status", "pipe_tx_elecidle",
                             "pipe_tx_powerdown"};
  int     unknown_edges[OUTPUTS];
  int     first_unknown[OUTPUTS];
  int     checked = 0;

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(tx_beat_ready);
      1: return $isunknown(rx_beat_valid);
      2: return $isunknown(rx_beat_status);
      3: return $isunknown(pipe_tx_elecidle);
      default: return $isunknown(pipe_tx_powerdown);
    endcase
  endfunction

  // RESET AND RUN
  // Outputs are checked at each falling edge from SETTLE edges into the reset
  // until the end of the run.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_edges[index] = 0;
      first_unknown[index] = -1;
    end
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle == RESET_CYCLES) begin
        rst_core_n = 1'b1;
        rst_rx_n   = 1'b1;
      end
      if (cycle >= SETTLE) begin
        checked++;
        for (int index = 0; index < OUTPUTS; index++) begin
          if (unknown(index)) begin
            unknown_edges[index]++;
            if (first_unknown[index] < 0) first_unknown[index] = cycle;
          end
        end
      end
    end
    judge();
  end

  task automatic judge();
    int misses = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_edges[index] > 0) begin
        $display("xprop: %s unknown in %0d of %0d cycles, first in cycle %0d (reset ends in cycle %0d)",
                 names[index], unknown_edges[index], checked, first_unknown[index], RESET_CYCLES);
        misses++;
      end else begin
        $display("xprop: %s known in all %0d cycles", names[index], checked);
      end
    end
    $display("xprop: %0d of %0d control outputs unknown after reset", misses, OUTPUTS);
    if (misses > 0) begin
      $display("xprop: FAIL");
      $fatal(1);
    end
    $display("xprop: PASS");
    $finish;
  endtask

endmodule
