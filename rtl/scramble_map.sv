// Scrambler advance and keystream as flat XOR maps of the lane state.
module scramble_map
  import lphy_pkg::*;
(
  input  logic [22:0] state,
  output logic [22:0] next_state,
  output logic [63:0] key
);

  // Unrolled step by step, the package functions synthesize into XOR chains
  // about twenty gates deep. Their matrices are built at elaboration instead,
  // so each bit is one balanced tree.
  typedef logic [22:0] row_t;

  function automatic row_t [22:0] next_rows();
    row_t [22:0] rows;
    logic [22:0] column;
    for (int j = 0; j < 23; j++) begin
      column = scramble_next(23'(1) << j);
      for (int i = 0; i < 23; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic row_t [63:0] key_rows();
    row_t [63:0] rows;
    logic [63:0] column;
    for (int j = 0; j < 23; j++) begin
      column = scramble_key(23'(1) << j);
      for (int i = 0; i < 64; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam row_t [22:0] NEXT_ROWS = next_rows();
  localparam row_t [63:0] KEY_ROWS  = key_rows();

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      next_state[i] = ^(state & NEXT_ROWS[i]);
    end
    for (int i = 0; i < 64; i++) begin
      key[i] = ^(state & KEY_ROWS[i]);
    end
  end

endmodule
