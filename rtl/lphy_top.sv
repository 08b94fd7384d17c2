// Douala-LPHY top: transmit gearbox, receive destripe, deskew and L0p control around eight lane pairs.
module lphy_top
  import lphy_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       clk_rx,
  input  logic                       rst_rx_n,

  // FLIT TRANSMIT
  input  logic                       tx_beat_valid,
  output logic                       tx_beat_ready,
  input  logic [BEAT_BITS-1:0]       tx_beat_data,
  input  logic                       tx_beat_cfg,

  // FLIT RECEIVE
  output logic                       rx_beat_valid,
  output logic [BEAT_BITS-1:0]       rx_beat_data,
  output logic                       rx_beat_status,

  // PHY
  output logic [NUM_LANES*WORD_BITS-1:0] pipe_tx_data,
  output logic [NUM_LANES-1:0]       pipe_tx_elecidle,
  output logic [2*NUM_LANES-1:0]     pipe_tx_powerdown,
  input  logic [NUM_LANES*WORD_BITS-1:0] pipe_rx_data,
  input  logic [NUM_LANES-1:0]       pipe_rx_valid,

  // TEST
  input  logic                       scan_en,
  input  logic                       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]     scan_in,       // chains 24 to 33 have no load before scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  localparam int STATUS_BITS = 128 + 32 * NUM_LANES;

  // RESET
  // The top's own flops take the synchronized reset synchronously. Only
  // tx_beat_ready sees its asynchronous assertion.
  logic rst_n;

  reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_n)
  );

  // TRANSMIT
  logic                      cfg_valid;
  logic [7:0]                cfg_opcode;
  logic [2:0]                cfg_code;
  logic [7:0]                cfg_address;
  logic [15:0]               cfg_value;
  logic                      marker;
  logic [2:0]                marker_width;
  logic                      powerup;
  logic [NUM_LANES-1:0]      powerup_lanes;
  logic                      eieos_request;
  logic                      eieos_sent;
  logic [5:0]                eieos_interval;
  logic [NUM_LANES-1:0]      precode;
  logic                      refused_error;
  logic                      count_clear;
  logic [2:0]                tx_width;
  logic [NUM_LANES-1:0]      tx_lanes;
  logic [15:0]               protocol_errors;
  logic [3*NUM_LANES-1:0]    lane_type;
  logic [BEAT_BITS-1:0]      lane_word;
  logic [NUM_LANES-1:0]      lane_precode;

  tx_gearbox u_tx_gearbox (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .tx_beat_valid   (tx_beat_valid),
    .tx_beat_ready   (tx_beat_ready),
    .tx_beat_data    (tx_beat_data),
    .tx_beat_cfg     (tx_beat_cfg),
    .cfg_valid       (cfg_valid),
    .cfg_opcode      (cfg_opcode),
    .cfg_code        (cfg_code),
    .cfg_address     (cfg_address),
    .cfg_value       (cfg_value),
    .marker          (marker),
    .marker_width    (marker_width),
    .powerup         (powerup),
    .powerup_lanes   (powerup_lanes),
    .eieos_request   (eieos_request),
    .eieos_sent      (eieos_sent),
    .eieos_interval  (eieos_interval),
    .precode         (precode),
    .refused_error   (refused_error),
    .count_clear     (count_clear),
    .tx_width        (tx_width),
    .tx_lanes        (tx_lanes),
    .protocol_errors (protocol_errors),
    .lane_type       (lane_type),
    .lane_word       (lane_word),
    .lane_precode    (lane_precode)
  );

  // RECEIVE
  logic [3*NUM_LANES-1:0]    rx_type;
  logic [BEAT_BITS-1:0]      rx_word;
  logic [3*NUM_LANES-1:0]    rx_fill;
  logic [NUM_LANES-1:0]      rx_reading;
  logic [NUM_LANES-1:0]      rx_empty;
  logic [32*NUM_LANES-1:0]   lane_status;
  logic [NUM_LANES-1:0]      lane_aligned;
  logic [NUM_LANES-1:0]      lane_deskewed;
  logic [NUM_LANES-1:0]      rx_lanes;
  logic [2:0]                rx_width;
  logic                      link_up;
  logic                      deskew_mode;
  logic                      deskew_release;
  logic [2:0]                skp_adjust;
  logic [NUM_LANES-1:0]      deskew_fail;
  logic                      status_pending;
  logic                      status_send;
  logic [STATUS_BITS-1:0]    status_packet;
  logic [NUM_LANES-1:0]      lane_on;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_aligned
    assign lane_aligned[lane] = lane_status[32*lane + 24];
  end

  rx_destripe #(
    .STATUS_BITS (STATUS_BITS)
  ) u_rx_destripe (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .rx_type        (rx_type),
    .rx_word        (rx_word),
    .link_up        (link_up),
    .rx_width       (rx_width),
    .status_pending (status_pending),
    .status_send    (status_send),
    .status_packet  (status_packet),
    .rx_beat_valid  (rx_beat_valid),
    .rx_beat_data   (rx_beat_data),
    .rx_beat_status (rx_beat_status)
  );

  deskew_ctrl u_deskew_ctrl (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .rx_type        (rx_type),
    .rx_reading     (rx_reading),
    .rx_fill        (rx_fill),
    .lane_aligned   (lane_aligned),
    .deskew_mode    (deskew_mode),
    .deskew_release (deskew_release),
    .skp_adjust     (skp_adjust),
    .deskew_fail    (deskew_fail),
    .rx_lanes       (rx_lanes),
    .tx_lanes       (tx_lanes),
    .rx_width       (rx_width),
    .link_up        (link_up),
    .lane_deskewed  (lane_deskewed)
  );

  // L0P CONTROL
  l0p_ctrl #(
    .STATUS_BITS (STATUS_BITS)
  ) u_l0p_ctrl (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_opcode      (cfg_opcode),
    .cfg_code        (cfg_code),
    .cfg_address     (cfg_address),
    .cfg_value       (cfg_value),
    .marker          (marker),
    .marker_width    (marker_width),
    .powerup         (powerup),
    .powerup_lanes   (powerup_lanes),
    .eieos_request   (eieos_request),
    .eieos_sent      (eieos_sent),
    .eieos_interval  (eieos_interval),
    .precode         (precode),
    .refused_error   (refused_error),
    .count_clear     (count_clear),
    .tx_width        (tx_width),
    .tx_lanes        (tx_lanes),
    .protocol_errors (protocol_errors),
    .rx_width        (rx_width),
    .rx_empty        (rx_empty),
    .lane_deskewed   (lane_deskewed),
    .link_up         (link_up),
    .lane_status     (lane_status),
    .rx_lanes        (rx_lanes),
    .lane_on         (lane_on),
    .status_pending  (status_pending),
    .status_send     (status_send),
    .status_packet   (status_packet)
  );

  // PIPE RECEIVE CAPTURE
  // The PIPE receive words are registered at the south edge on the top's own
  // clk_rx flops, which the tree balances with the partitions' registers. The
  // port budget then counts from the same arrival at this level and in flat
  // timing.
  logic [NUM_LANES*WORD_BITS-1:0] rx_data_q;
  logic [NUM_LANES-1:0]           rx_valid_q;

  always_ff @(posedge clk_rx) begin
    rx_data_q  <= pipe_rx_data;
    rx_valid_q <= pipe_rx_valid;
  end

  // LANE PAIRS
  // Partition k serves lanes 2k and 2k+1 and scan chains 3k to 3k+2.

  lane_pair u_pair0 (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .pair_id           (3'd0),
    .tx_type           (lane_type[0 +: 6]),
    .tx_word           (lane_word[0 +: 128]),
    .lane_on           (lane_on[0 +: 2]),
    .precode_en        (lane_precode[0 +: 2]),
    .pipe_tx_data      (pipe_tx_data[0 +: 128]),
    .pipe_tx_elecidle  (pipe_tx_elecidle[0 +: 2]),
    .pipe_tx_powerdown (pipe_tx_powerdown[0 +: 4]),
    .pipe_rx_data      (rx_data_q[0 +: 128]),
    .pipe_rx_valid     (rx_valid_q[0 +: 2]),
    .rx_type           (rx_type[0 +: 6]),
    .rx_word           (rx_word[0 +: 128]),
    .rx_fill           (rx_fill[0 +: 6]),
    .rx_reading        (rx_reading[0 +: 2]),
    .rx_empty          (rx_empty[0 +: 2]),
    .deskew_mode       (deskew_mode),
    .deskew_release    (deskew_release),
    .skp_adjust        (skp_adjust),
    .deskew_fail       (deskew_fail[0 +: 2]),
    .count_clear       (count_clear),
    .lane_status       (lane_status[0 +: 64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0 +: 3]),
    .scan_out          (scan_out[0 +: 3])
  );

  lane_pair u_pair1 (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .pair_id           (3'd1),
    .tx_type           (lane_type[6 +: 6]),
    .tx_word           (lane_word[128 +: 128]),
    .lane_on           (lane_on[2 +: 2]),
    .precode_en        (lane_precode[2 +: 2]),
    .pipe_tx_data      (pipe_tx_data[128 +: 128]),
    .pipe_tx_elecidle  (pipe_tx_elecidle[2 +: 2]),
    .pipe_tx_powerdown (pipe_tx_powerdown[4 +: 4]),
    .pipe_rx_data      (rx_data_q[128 +: 128]),
    .pipe_rx_valid     (rx_valid_q[2 +: 2]),
    .rx_type           (rx_type[6 +: 6]),
    .rx_word           (rx_word[128 +: 128]),
    .rx_fill           (rx_fill[6 +: 6]),
    .rx_reading        (rx_reading[2 +: 2]),
    .rx_empty          (rx_empty[2 +: 2]),
    .deskew_mode       (deskew_mode),
    .deskew_release    (deskew_release),
    .skp_adjust        (skp_adjust),
    .deskew_fail       (deskew_fail[2 +: 2]),
    .count_clear       (count_clear),
    .lane_status       (lane_status[64 +: 64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3 +: 3]),
    .scan_out          (scan_out[3 +: 3])
  );

  lane_pair u_pair2 (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .pair_id           (3'd2),
    .tx_type           (lane_type[12 +: 6]),
    .tx_word           (lane_word[256 +: 128]),
    .lane_on           (lane_on[4 +: 2]),
    .precode_en        (lane_precode[4 +: 2]),
    .pipe_tx_data      (pipe_tx_data[256 +: 128]),
    .pipe_tx_elecidle  (pipe_tx_elecidle[4 +: 2]),
    .pipe_tx_powerdown (pipe_tx_powerdown[8 +: 4]),
    .pipe_rx_data      (rx_data_q[256 +: 128]),
    .pipe_rx_valid     (rx_valid_q[4 +: 2]),
    .rx_type           (rx_type[12 +: 6]),
    .rx_word           (rx_word[256 +: 128]),
    .rx_fill           (rx_fill[12 +: 6]),
    .rx_reading        (rx_reading[4 +: 2]),
    .rx_empty          (rx_empty[4 +: 2]),
    .deskew_mode       (deskew_mode),
    .deskew_release    (deskew_release),
    .skp_adjust        (skp_adjust),
    .deskew_fail       (deskew_fail[4 +: 2]),
    .count_clear       (count_clear),
    .lane_status       (lane_status[128 +: 64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[6 +: 3]),
    .scan_out          (scan_out[6 +: 3])
  );

  lane_pair u_pair3 (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .pair_id           (3'd3),
    .tx_type           (lane_type[18 +: 6]),
    .tx_word           (lane_word[384 +: 128]),
    .lane_on           (lane_on[6 +: 2]),
    .precode_en        (lane_precode[6 +: 2]),
    .pipe_tx_data      (pipe_tx_data[384 +: 128]),
    .pipe_tx_elecidle  (pipe_tx_elecidle[6 +: 2]),
    .pipe_tx_powerdown (pipe_tx_powerdown[12 +: 4]),
    .pipe_rx_data      (rx_data_q[384 +: 128]),
    .pipe_rx_valid     (rx_valid_q[6 +: 2]),
    .rx_type           (rx_type[18 +: 6]),
    .rx_word           (rx_word[384 +: 128]),
    .rx_fill           (rx_fill[18 +: 6]),
    .rx_reading        (rx_reading[6 +: 2]),
    .rx_empty          (rx_empty[6 +: 2]),
    .deskew_mode       (deskew_mode),
    .deskew_release    (deskew_release),
    .skp_adjust        (skp_adjust),
    .deskew_fail       (deskew_fail[6 +: 2]),
    .count_clear       (count_clear),
    .lane_status       (lane_status[192 +: 64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9 +: 3]),
    .scan_out          (scan_out[9 +: 3])
  );

  lane_pair u_pair4 (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .pair_id           (3'd4),
    .tx_type           (lane_type[24 +: 6]),
    .tx_word           (lane_word[512 +: 128]),
    .lane_on           (lane_on[8 +: 2]),
    .precode_en        (lane_precode[8 +: 2]),
    .pipe_tx_data      (pipe_tx_data[512 +: 128]),
    .pipe_tx_elecidle  (pipe_tx_elecidle[8 +: 2]),
    .pipe_tx_powerdown (pipe_tx_powerdown[16 +: 4]),
    .pipe_rx_data      (rx_data_q[512 +: 128]),
    .pipe_rx_valid     (rx_valid_q[8 +: 2]),
    .rx_type           (rx_type[24 +: 6]),
    .rx_word           (rx_word[512 +: 128]),
    .rx_fill           (rx_fill[24 +: 6]),
    .rx_reading        (rx_reading[8 +: 2]),
    .rx_empty          (rx_empty[8 +: 2]),
    .deskew_mode       (deskew_mode),
    .deskew_release    (deskew_release),
    .skp_adjust        (skp_adjust),
    .deskew_fail       (deskew_fail[8 +: 2]),
    .count_clear       (count_clear),
    .lane_status       (lane_status[256 +: 64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[12 +: 3]),
    .scan_out          (scan_out[12 +: 3])
  );

  lane_pair u_pair5 (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .pair_id           (3'd5),
    .tx_type           (lane_type[30 +: 6]),
    .tx_word           (lane_word[640 +: 128]),
    .lane_on           (lane_on[10 +: 2]),
    .precode_en        (lane_precode[10 +: 2]),
    .pipe_tx_data      (pipe_tx_data[640 +: 128]),
    .pipe_tx_elecidle  (pipe_tx_elecidle[10 +: 2]),
    .pipe_tx_powerdown (pipe_tx_powerdown[20 +: 4]),
    .pipe_rx_data      (rx_data_q[640 +: 128]),
    .pipe_rx_valid     (rx_valid_q[10 +: 2]),
    .rx_type           (rx_type[30 +: 6]),
    .rx_word           (rx_word[640 +: 128]),
    .rx_fill           (rx_fill[30 +: 6]),
    .rx_reading        (rx_reading[10 +: 2]),
    .rx_empty          (rx_empty[10 +: 2]),
    .deskew_mode       (deskew_mode),
    .deskew_release    (deskew_release),
    .skp_adjust        (skp_adjust),
    .deskew_fail       (deskew_fail[10 +: 2]),
    .count_clear       (count_clear),
    .lane_status       (lane_status[320 +: 64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15 +: 3]),
    .scan_out          (scan_out[15 +: 3])
  );

  lane_pair u_pair6 (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .pair_id           (3'd6),
    .tx_type           (lane_type[36 +: 6]),
    .tx_word           (lane_word[768 +: 128]),
    .lane_on           (lane_on[12 +: 2]),
    .precode_en        (lane_precode[12 +: 2]),
    .pipe_tx_data      (pipe_tx_data[768 +: 128]),
    .pipe_tx_elecidle  (pipe_tx_elecidle[12 +: 2]),
    .pipe_tx_powerdown (pipe_tx_powerdown[24 +: 4]),
    .pipe_rx_data      (rx_data_q[768 +: 128]),
    .pipe_rx_valid     (rx_valid_q[12 +: 2]),
    .rx_type           (rx_type[36 +: 6]),
    .rx_word           (rx_word[768 +: 128]),
    .rx_fill           (rx_fill[36 +: 6]),
    .rx_reading        (rx_reading[12 +: 2]),
    .rx_empty          (rx_empty[12 +: 2]),
    .deskew_mode       (deskew_mode),
    .deskew_release    (deskew_release),
    .skp_adjust        (skp_adjust),
    .deskew_fail       (deskew_fail[12 +: 2]),
    .count_clear       (count_clear),
    .lane_status       (lane_status[384 +: 64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[18 +: 3]),
    .scan_out          (scan_out[18 +: 3])
  );

  lane_pair u_pair7 (
    .clk_core          (clk_core),
    .clk_rx            (clk_rx),
    .rst_core_n        (rst_core_n),
    .rst_rx_n          (rst_rx_n),
    .pair_id           (3'd7),
    .tx_type           (lane_type[42 +: 6]),
    .tx_word           (lane_word[896 +: 128]),
    .lane_on           (lane_on[14 +: 2]),
    .precode_en        (lane_precode[14 +: 2]),
    .pipe_tx_data      (pipe_tx_data[896 +: 128]),
    .pipe_tx_elecidle  (pipe_tx_elecidle[14 +: 2]),
    .pipe_tx_powerdown (pipe_tx_powerdown[28 +: 4]),
    .pipe_rx_data      (rx_data_q[896 +: 128]),
    .pipe_rx_valid     (rx_valid_q[14 +: 2]),
    .rx_type           (rx_type[42 +: 6]),
    .rx_word           (rx_word[896 +: 128]),
    .rx_fill           (rx_fill[42 +: 6]),
    .rx_reading        (rx_reading[14 +: 2]),
    .rx_empty          (rx_empty[14 +: 2]),
    .deskew_mode       (deskew_mode),
    .deskew_release    (deskew_release),
    .skp_adjust        (skp_adjust),
    .deskew_fail       (deskew_fail[14 +: 2]),
    .count_clear       (count_clear),
    .lane_status       (lane_status[448 +: 64]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[21 +: 3]),
    .scan_out          (scan_out[21 +: 3])
  );

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:NUM_PAIRS*PAIR_CHAINS] = '0;

endmodule
