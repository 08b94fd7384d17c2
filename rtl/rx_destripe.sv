// Receive destripe: lane registers, the unfold into the receive beat register and status merging.
module rx_destripe
  import lphy_pkg::*;
#(
  parameter int STATUS_BITS = 128 + 32 * NUM_LANES
) (
  input  logic                     clk,
  input  logic                     rst_n,            // synchronized core reset
  input  logic                     test_mode,

  // PARTITIONS
  input  logic [3*NUM_LANES-1:0]   rx_type,
  input  logic [BEAT_BITS-1:0]     rx_word,

  // CONTROL
  input  logic                     link_up,
  output logic [2:0]               rx_width,
  input  logic                     status_pending,
  output logic                     status_send,
  input  logic [STATUS_BITS-1:0]   status_packet,

  // FLIT LAYER
  output logic                     rx_beat_valid,
  output logic [BEAT_BITS-1:0]     rx_beat_data,
  output logic                     rx_beat_status
);

  localparam int MAX_CODE    = WIDTH_CODES - 1;
  localparam int GROUPS      = NUM_PAIRS;
  localparam int GROUP_LANES = NUM_LANES / GROUPS;
  localparam int LANE_BYTES  = WORD_BITS / 8;
  localparam int LANE_BITS   = $clog2(NUM_LANES);
  localparam int INDEX_BITS  = MAX_CODE;
  localparam int SOURCES     = MAX_CODE + 2;         // status packet and one per width code

  // Byte j of receive beat lane l is beat byte l + 16j. At width code w it
  // arrives in data word beat_word() of lane l mod (16 >> w), as byte
  // lane_byte() of that word.
  function automatic int beat_word(input int lane, input int j, input int code);
    return ((lane >> (LANE_BITS - code)) + (j << code)) >> 3;
  endfunction

  function automatic int lane_byte(input int lane, input int j, input int code);
    return ((lane >> (LANE_BITS - code)) + (j << code)) & 7;
  endfunction

  // WORD CLASSES
  word_t                class_of [NUM_LANES];
  logic [NUM_LANES-1:0] is_data;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_class
    assign class_of[lane] = word_t'(rx_type[3*lane +: 3]);
    assign is_data[lane]  = class_of[lane] == W_DATA;
  end

  // BEAT ASSEMBLY
  // A data cycle has DATA on every lane of the receive width while the link is
  // up. Anything else ends a partial beat, so the next data word starts one.
  logic [2:0]            width_q;
  logic [NUM_LANES-1:0]  width_lanes_q;
  logic [INDEX_BITS-1:0] word_q;
  logic [INDEX_BITS-1:0] word_last;
  logic                  data_cycle;
  logic                  complete;
  logic                  marker_read;
  logic [2:0]            marker_code;
  logic                  end_read;
  logic [2:0]            end_code;
  logic                  code_read;
  logic [2:0]            code_value;

  always_comb begin
    word_last = '0;
    for (int code = 0; code <= MAX_CODE; code++) begin
      if (width_q == 3'(code)) begin
        word_last = INDEX_BITS'((1 << code) - 1);
      end
    end
  end

  assign data_cycle  = link_up && (width_lanes_q & ~is_data) == '0;
  assign complete    = data_cycle && word_q == word_last;
  assign status_send = status_pending && !data_cycle;

  // The width code is byte 4 of lane 0's marker word and the low bits of byte
  // 7 of its SKP_END. Taking it from every SKP_END restores the sender's width
  // after a receive reset, even where the marker itself was lost.
  assign marker_code = rx_word[34:32];
  assign marker_read = class_of[0] == W_WMARK && marker_code <= 3'(MAX_CODE);
  assign end_code    = rx_word[58:56];
  assign end_read    = class_of[0] == W_SKP_END;
  assign code_read   = marker_read || end_read;
  assign code_value  = marker_read ? marker_code : end_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_q       <= 3'd0;
      width_lanes_q <= '1;
      word_q        <= '0;
    end else begin
      if (code_read) begin
        width_q <= code_value;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          width_lanes_q[lane] <= lane < (NUM_LANES >> code_value);
        end
      end
      if (data_cycle && !complete) begin
        word_q <= word_q + INDEX_BITS'(1);
      end else begin
        word_q <= '0;
      end
    end
  end

  assign rx_width = width_q;

  // UNFOLD SELECTS
  // Byte write enables and the source one-hot are registered per lane group in
  // the same edge as the lane registers. Both lanes of a group share them.
  (* keep *) logic [LANE_BYTES-1:0] write_q  [GROUPS];
  (* keep *) logic [SOURCES-1:0]    source_q [GROUPS];
  logic                             valid_next_q;
  logic                             status_next_q;

  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    logic [LANE_BYTES-1:0] write_next;
    logic [SOURCES-1:0]    source_next;

    always_comb begin
      source_next    = '0;
      source_next[0] = status_send;
      for (int code = 0; code <= MAX_CODE; code++) begin
        source_next[code + 1] = !status_send && width_q == 3'(code);
      end
    end

    always_comb begin
      for (int j = 0; j < LANE_BYTES; j++) begin
        write_next[j] = status_send;
        for (int code = 0; code <= MAX_CODE; code++) begin
          if (data_cycle && width_q == 3'(code) && word_q == INDEX_BITS'(beat_word(GROUP_LANES * group, j, code))) begin
            write_next[j] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q[group]  <= '0;
        source_q[group] <= '0;
      end else begin
        write_q[group]  <= write_next;
        source_q[group] <= source_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_next_q  <= 1'b0;
      status_next_q <= 1'b0;
    end else begin
      valid_next_q  <= complete || status_send;
      status_next_q <= status_send;
    end
  end

  // RECEIVE LANE REGISTERS
  logic [WORD_BITS-1:0] lane_q [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic lane_clock;

    clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (is_data[lane] && width_lanes_q[lane]),
      .test_mode (test_mode),
      .gated_clk (lane_clock)
    );

    logic [WORD_BITS-1:0] data_q;

    always_ff @(posedge lane_clock) begin
      data_q <= rx_word[WORD_BITS*lane +: WORD_BITS];
    end

    assign lane_q[lane] = data_q;
  end

  // RECEIVE BEAT REGISTER

  for (genvar group = 0; group < GROUPS; group++) begin : g_beat
    for (genvar j = 0; j < LANE_BYTES; j++) begin : g_byte
      logic byte_clock;

      clock_gate u_byte_gate (
        .clk       (clk),
        .enable    (write_q[group][j]),
        .test_mode (test_mode),
        .gated_clk (byte_clock)
      );

      for (genvar member = 0; member < GROUP_LANES; member++) begin : g_lane
        localparam int LANE = GROUP_LANES * group + member;
        localparam int BYTE = LANE + NUM_LANES * j;

        logic [7:0] status_byte;
        logic [7:0] data_byte;
        logic [7:0] beat_q;

        if (BYTE < STATUS_BITS / 8) begin : g_status
          assign status_byte = status_packet[8*BYTE +: 8];
        end else begin : g_zero
          assign status_byte = 8'd0;
        end

        always_comb begin
          data_byte = {8{source_q[group][0]}} & status_byte;
          for (int code = 0; code <= MAX_CODE; code++) begin
            data_byte = data_byte | ({8{source_q[group][code + 1]}}
                                     & lane_q[LANE % (NUM_LANES >> code)][8*lane_byte(LANE, j, code) +: 8]);
          end
        end

        always_ff @(posedge byte_clock) begin
          beat_q <= data_byte;
        end

        assign rx_beat_data[8*BYTE +: 8] = beat_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_beat_valid  <= 1'b0;
      rx_beat_status <= 1'b0;
    end else begin
      rx_beat_valid  <= valid_next_q;
      rx_beat_status <= status_next_q;
    end
  end

endmodule
