// Transmit lane: scrambling, ordered-set words and precoding towards the PIPE port.
module lane_tx
  import lphy_pkg::*;
(
  input  logic        clk,                // lane clock, gated by lane_on
  input  logic        rst_n,
  input  logic [3:0]  lane,               // global lane number, static
  input  logic [2:0]  tx_type,
  input  logic [63:0] tx_word,
  input  logic        lane_on,
  input  logic        precode_en,
  output logic [63:0] pipe_tx_data,
  output logic        pipe_tx_elecidle,
  output logic [1:0]  pipe_tx_powerdown,
  output logic        idle                // lane off and its output settled
);

  // INPUT REGISTER
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  kind;                    // EIEOS_0 is all zeros and needs no select
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] word_q;
  logic        on_q;
  logic        precode_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind      <= 8'd1 << W_NONE;
      on_q      <= 1'b0;
      precode_q <= 1'b0;
    end else begin
      kind      <= 8'd1 << tx_type;
      on_q      <= lane_on;
      precode_q <= precode_en;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= tx_word;
  end

  // SCRAMBLER
  logic [22:0] scramble_state;
  logic [22:0] scramble_advanced;
  logic [63:0] key;
  logic        scrambled;

  scramble_map u_scramble (
    .state      (scramble_state),
    .next_state (scramble_advanced),
    .key        (key)
  );

  assign scrambled = kind[W_DATA] || kind[W_FILLER];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scramble_state <= SCRAMBLE_SEED ^ {19'd0, lane};
    end else if (scrambled) begin
      scramble_state <= scramble_advanced;
    end
  end

  // WORD GENERATION
  localparam logic [63:0] SKP_WORD  = {8{SKP_BYTE}};
  localparam logic [63:0] END_WORD  = {CODE_BYTE, 24'd0, {4{END_BYTE}}};
  localparam logic [63:0] MARK_WORD = {{2{WMARK_BYTE}}, 8'hFF, 8'h00, {4{WMARK_BYTE}}};

  logic [63:0] end_fields;
  logic [63:0] end_code;
  logic [63:0] mark_fields;
  logic [63:0] plain;
  logic        silent;

  assign end_code    = {5'd0, word_q[2:0], 56'd0};
  assign end_fields  = {9'd0, scramble_state, 32'd0} | end_code;
  assign mark_fields = {16'd0, 5'd0, word_q[2:0], 5'd0, word_q[2:0], 32'd0};
  assign silent      = !on_q || kind[W_NONE];

  assign plain = ({64{kind[W_DATA]}} & word_q)
               ^ ({64{scrambled}} & key)
               ^ ({64{kind[W_SKP]}} & SKP_WORD)
               ^ ({64{kind[W_SKP_END]}} & (END_WORD | end_fields))
               ^ ({64{kind[W_EIEOS_1]}} & 64'hFFFF_FFFF_FFFF_FFFF)
               ^ ({64{kind[W_WMARK]}} & (MARK_WORD ^ mark_fields));

  // PRECODING
  // The precoder is linear, so each part of the word is precoded on its own,
  // and the data word's prefix runs beside the keystream instead of after it.
  typedef logic [22:0] row_t;

  function automatic logic [63:0] prefix_xor(input logic [63:0] x);
    logic [63:0] p;
    p = x;
    for (int step = 1; step < 64; step = step * 2) begin
      p = p ^ (p << step);
    end
    return p;
  endfunction

  function automatic row_t [63:0] key_prefix_rows();
    row_t [63:0] rows;
    logic [63:0] column;
    for (int j = 0; j < 23; j++) begin
      column = prefix_xor(scramble_key(23'(1) << j));
      for (int i = 0; i < 64; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam row_t [63:0] KEY_PREFIX_ROWS = key_prefix_rows();
  localparam logic [63:0] SKP_PREFIX      = prefix_xor(SKP_WORD);
  localparam logic [63:0] END_PREFIX      = prefix_xor(END_WORD);
  localparam logic [63:0] ONES_PREFIX     = prefix_xor('1);
  localparam logic [63:0] MARK_PREFIX     = prefix_xor(MARK_WORD);

  logic [63:0] key_prefix;
  logic [63:0] word_prefix;
  logic [63:0] mark_prefix;
  logic [22:0] state_prefix;
  logic [63:0] end_prefix;
  logic [63:0] precoded;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      key_prefix[i] = ^(scramble_state & KEY_PREFIX_ROWS[i]);
    end
    for (int i = 0; i < 23; i++) begin
      state_prefix[i] = ^(scramble_state & 23'((24'd1 << (i + 1)) - 24'd1));
    end
  end

  assign word_prefix = prefix_xor(word_q);
  assign mark_prefix = prefix_xor(mark_fields);
  assign end_prefix  = {{9{state_prefix[22]}}, state_prefix, 32'd0} ^ prefix_xor(end_code);

  assign precoded = ({64{kind[W_DATA]}} & word_prefix)
                  ^ ({64{scrambled}} & key_prefix)
                  ^ ({64{kind[W_SKP]}} & SKP_PREFIX)
                  ^ ({64{kind[W_SKP_END]}} & (END_PREFIX ^ end_prefix))
                  ^ ({64{kind[W_EIEOS_1]}} & ONES_PREFIX)
                  ^ ({64{kind[W_WMARK]}} & (MARK_PREFIX ^ mark_prefix))
                  ^ {64{pipe_tx_data[63]}};

  // PIPE OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_tx_data      <= '0;
      pipe_tx_elecidle  <= 1'b1;
      pipe_tx_powerdown <= PD_P0;
    end else begin
      pipe_tx_data      <= silent ? '0 : precode_q ? precoded : plain;
      pipe_tx_elecidle  <= silent;
      pipe_tx_powerdown <= on_q ? PD_P0 : PD_P1;
    end
  end

  assign idle = !on_q && pipe_tx_powerdown == PD_P1;

endmodule
