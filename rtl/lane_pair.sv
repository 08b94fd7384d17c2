// Hardened partition serving lanes 2k and 2k+1.
module lane_pair
  import lphy_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_rx,
  input  logic         rst_core_n,
  input  logic         rst_rx_n,
  input  logic [2:0]   pair_id,
  input  logic [5:0]   tx_type,
  input  logic [127:0] tx_word,
  input  logic [1:0]   lane_on,
  input  logic [1:0]   precode_en,
  output logic [127:0] pipe_tx_data,
  output logic [1:0]   pipe_tx_elecidle,
  output logic [3:0]   pipe_tx_powerdown,
  input  logic [127:0] pipe_rx_data,
  input  logic [1:0]   pipe_rx_valid,
  output logic [5:0]   rx_type,
  output logic [127:0] rx_word,
  output logic [5:0]   rx_fill,
  output logic [1:0]   rx_reading,
  output logic [1:0]   rx_empty,
  input  logic         deskew_mode,
  input  logic         deskew_release,
  input  logic [2:0]   skp_adjust,
  input  logic [1:0]   deskew_fail,
  input  logic         count_clear,
  output logic [63:0]  lane_status,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]   scan_out
);

  // RESETS
  // Each side of the elastic buffers also takes the other domain's reset, so
  // both pointers restart together.
  logic core_rst_n;
  logic rx_rst_n;
  logic read_rst_n;
  logic write_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_rx_reset (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n),
    .test_mode  (test_mode),
    .rst_sync_n (rx_rst_n)
  );

  reset_sync u_read_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n && rx_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (read_rst_n)
  );

  reset_sync u_write_reset (
    .clk        (clk_rx),
    .rst_n      (rst_rx_n && core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (write_rst_n)
  );

  // ADD/DROP DECISION
  // The decision arrives from the middle of the top and used to reach the read
  // address in the same cycle, so it is registered on entry. Every partition
  // delays it alike, so the lanes stay in lockstep.
  logic [2:0] skp_adjust_q;

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      skp_adjust_q <= '0;
    end else begin
      skp_adjust_q <= skp_adjust;
    end
  end

  // Gate enables see the resets through a register, so the asynchronous
  // assertion never reaches a gate latch directly.
  logic core_in_reset;
  logic rx_in_reset;

  always_ff @(posedge clk_core) begin
    core_in_reset <= !core_rst_n || !read_rst_n;
  end

  always_ff @(posedge clk_rx) begin
    rx_in_reset <= !write_rst_n;
  end

  // LANES
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic                     core_clk;
    logic                     rx_clk;
    logic                     rx_on;
    logic                     tx_idle;
    logic                     rd_idle;
    logic                     rx_enabled;
    logic                     rx_aligned;
    logic                     rx_idle;
    logic [6:0]               wptr_gray;
    logic [EB_DEPTH-1:0][2:0] tags;
    logic                     ram_wen;
    logic [5:0]               ram_waddr;
    logic [63:0]              ram_wdata;
    logic                     ram_ren;
    logic [5:0]               ram_raddr;
    logic [63:0]              ram_rdata;
    logic                     eb_error;

    // Clock gates
    // The core-side gate stays open after lane_on falls until the transmit
    // output shows P1 and the buffer has drained, so a powered-up lane starts
    // from clean state.
    clock_gate u_core_gate (
      .clk       (clk_core),
      .enable    (lane_on[l] || !tx_idle || !rd_idle || core_in_reset),
      .test_mode (test_mode),
      .gated_clk (core_clk)
    );

    sync_bit u_lane_on_sync (
      .clk (clk_rx),
      .d   (lane_on[l]),
      .q   (rx_on)
    );

    clock_gate u_rx_gate (
      .clk       (clk_rx),
      .enable    (rx_on || rx_enabled || rx_in_reset),
      .test_mode (test_mode),
      .gated_clk (rx_clk)
    );

    // Transmit
    lane_tx u_tx (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .lane              ({pair_id, 1'(l)}),
      .tx_type           (tx_type[3*l +: 3]),
      .tx_word           (tx_word[64*l +: 64]),
      .lane_on           (lane_on[l]),
      .precode_en        (precode_en[l]),
      .pipe_tx_data      (pipe_tx_data[64*l +: 64]),
      .pipe_tx_elecidle  (pipe_tx_elecidle[l]),
      .pipe_tx_powerdown (pipe_tx_powerdown[2*l +: 2]),
      .idle              (tx_idle)
    );

    // Receive, write side
    lane_rx u_rx (
      .clk           (rx_clk),
      .rst_n         (write_rst_n),
      .lane_on       (rx_on),
      .pipe_rx_data  (pipe_rx_data[64*l +: 64]),
      .pipe_rx_valid (pipe_rx_valid[l]),
      .enabled       (rx_enabled),
      .aligned       (rx_aligned),
      .idle          (rx_idle),
      .wptr_gray     (wptr_gray),
      .ram_wen       (ram_wen),
      .ram_waddr     (ram_waddr),
      .ram_wdata     (ram_wdata),
      .tags          (tags)
    );

    eb_ram u_ram (
      .wclk  (rx_clk),
      .wen   (ram_wen),
      .waddr (ram_waddr),
      .wdata (ram_wdata),
      .rclk  (core_clk),
      .ren   (ram_ren),
      .raddr (ram_raddr),
      .rdata (ram_rdata)
    );

    // Receive, read side
    lane_rd u_rd (
      .clk            (core_clk),
      .rst_n          (read_rst_n),
      .lane_on        (lane_on[l]),
      .wptr_gray      (wptr_gray),
      .rx_enabled     (rx_enabled),
      .rx_idle        (rx_idle),
      .tags           (tags),
      .ram_ren        (ram_ren),
      .ram_raddr      (ram_raddr),
      .ram_rdata      (ram_rdata),
      .deskew_mode    (deskew_mode),
      .deskew_release (deskew_release),
      .skp_adjust     (skp_adjust_q),
      .rx_type        (rx_type[3*l +: 3]),
      .rx_word        (rx_word[64*l +: 64]),
      .rx_fill        (rx_fill[3*l +: 3]),
      .rx_reading     (rx_reading[l]),
      .rx_empty       (rx_empty[l]),
      .eb_error       (eb_error),
      .idle           (rd_idle)
    );

    // Status
    lane_status u_status (
      .clk         (clk_core),
      .rst_n       (core_rst_n),
      .count_clear (count_clear),
      .deskew_fail (deskew_fail[l]),
      .eb_error    (eb_error),
      .aligned     (rx_aligned),
      .reading     (rx_reading[l]),
      .precode_en  (precode_en[l]),
      .status      (lane_status[32*l +: 32])
    );
  end

  // SCAN
  // Chains are stitched after synthesis; scan_en and scan_in have no load until then.
  assign scan_out = '0;

endmodule
