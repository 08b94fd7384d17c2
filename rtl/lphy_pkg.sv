// Shared sizes, word classes and packet codes of Douala-LPHY.
package lphy_pkg;

  // SIZES
  localparam int NUM_LANES    = 16;
  localparam int NUM_PAIRS    = 8;
  localparam int MIN_WIDTH    = 1;
  localparam int WIDTH_CODES  = $clog2(NUM_LANES / MIN_WIDTH) + 1;  // x16 down to MIN_WIDTH
  localparam int BEAT_BITS    = 1024;
  localparam int WORD_BITS    = 64;
  localparam int SKP_INTERVAL = 512;
  localparam int EB_DEPTH     = 64;
  localparam int EB_MID       = 32;
  localparam int EB_BAND      = 1;
  localparam int MAX_SKEW     = 8;
  localparam int PAIR_CHAINS  = 3;
  localparam int TOP_CHAINS   = 8;                 // clk_core
  localparam int RX_CHAINS    = 2;                 // the top's clk_rx flops
  localparam int SCAN_CHAINS  = NUM_PAIRS * PAIR_CHAINS + TOP_CHAINS + RX_CHAINS;

  // WORD CLASSES
  typedef enum logic [2:0] {
    W_NONE    = 3'd0,
    W_DATA    = 3'd1,
    W_FILLER  = 3'd2,
    W_SKP     = 3'd3,
    W_SKP_END = 3'd4,
    W_EIEOS_0 = 3'd5,
    W_EIEOS_1 = 3'd6,
    W_WMARK   = 3'd7
  } word_t;

  // ORDERED-SET BYTES
  localparam logic [7:0] SKP_BYTE   = 8'hAA;
  localparam logic [7:0] END_BYTE   = 8'hE1;
  localparam logic [7:0] CODE_BYTE  = 8'hE0;            // SKP_END byte 7, plus the transmit width code
  localparam logic [7:0] WMARK_BYTE = 8'h2D;

  // SCRAMBLER
  localparam logic [22:0] SCRAMBLE_SEED = 23'h0F0F0F;

  // CONFIGURATION OPCODES
  localparam logic [7:0] OP_WIDTH    = 8'h01;
  localparam logic [7:0] OP_POWER_UP = 8'h02;
  localparam logic [7:0] OP_WRITE    = 8'h03;
  localparam logic [7:0] OP_STATUS   = 8'h04;
  localparam logic [7:0] OP_CLEAR    = 8'h05;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_PRECODE        = 8'h01;
  localparam logic [7:0] REG_EIEOS_INTERVAL = 8'h02;
  localparam logic [7:0] REG_POWERUP_TIME   = 8'h03;

  // STATUS EVENTS
  localparam logic [7:0] EV_STATUS_REPLY = 8'h01;
  localparam logic [7:0] EV_LANES_READY  = 8'h02;
  localparam logic [7:0] EV_SWITCHED     = 8'h03;
  localparam logic [7:0] EV_REFUSED      = 8'h04;
  localparam logic [7:0] EV_LINK_UP      = 8'h05;

  // PIPE POWER STATES
  localparam logic [1:0] PD_P0 = 2'd0;
  localparam logic [1:0] PD_P1 = 2'd2;

  // One 64-step advance of a lane scrambler; the keystream is the bits shifted out.
  function automatic logic [22:0] scramble_next(input logic [22:0] state);
    logic [22:0] s;
    s = state;
    for (int i = 0; i < WORD_BITS; i++) begin
      s = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]};
    end
    return s;
  endfunction

  function automatic logic [WORD_BITS-1:0] scramble_key(input logic [22:0] state);
    logic [22:0] s;
    logic [WORD_BITS-1:0] key;
    s = state;
    for (int i = 0; i < WORD_BITS; i++) begin
      key[i] = s[22];
      s = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]};
    end
    return key;
  endfunction

endpackage
