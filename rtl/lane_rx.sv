// Receive lane: block alignment, word classification and the elastic buffer's write side.
module lane_rx
  import lphy_pkg::*;
(
  input  logic                       clk,            // clk_rx, gated by the lane's power
  input  logic                       rst_n,          // write-side reset
  input  logic                       lane_on,        // synchronized to clk_rx
  input  logic [63:0]                pipe_rx_data,
  input  logic                       pipe_rx_valid,
  output logic                       enabled,        // lane_on seen; returned to the read side
  output logic                       aligned,
  output logic                       idle,           // no valid word for several cycles
  output logic [6:0]                 wptr_gray,
  output logic                       ram_wen,
  output logic [5:0]                 ram_waddr,
  output logic [63:0]                ram_wdata,
  output logic [EB_DEPTH-1:0][2:0]   tags
);

  // INPUT REGISTER
  logic [63:0] in_data;
  logic        in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      enabled  <= 1'b0;
    end else begin
      in_valid <= pipe_rx_valid && lane_on;
      enabled  <= lane_on;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pipe_rx_data;
  end

  // IDLE DETECTION
  logic [2:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      idle        <= 1'b0;
    end else begin
      if (in_valid) begin
        quiet_count <= '0;
      end else if (quiet_count != 3'd7) begin
        quiet_count <= quiet_count + 3'd1;
      end
      idle <= quiet_count == 3'd7;
    end
  end

  // WORD HISTORY
  logic [63:0] history1;
  logic [63:0] history2;
  logic [1:0]  primed;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      history1 <= in_data;
      history2 <= history1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_on) begin
      primed <= '0;
    end else if (in_valid && primed != 2'd3) begin
      primed <= primed + 2'd1;
    end
  end

  // EIEOS SEARCH
  // Bytes 0 to 7 are the oldest word. An EIEOS_0 at byte o followed by an
  // EIEOS_1 at byte o + 8 fixes the block offset o.
  logic [191:0] window;
  logic [23:0]  zero_byte;
  logic [23:0]  ones_byte;
  logic [7:0]   match;
  logic         found;
  logic [2:0]   found_offset;

  assign window = {in_data, history1, history2};

  always_comb begin
    for (int b = 0; b < 24; b++) begin
      zero_byte[b] = window[8*b +: 8] == 8'h00;
      ones_byte[b] = window[8*b +: 8] == 8'hFF;
    end
    for (int o = 0; o < 8; o++) begin
      match[o] = &zero_byte[o +: 8] && &ones_byte[o + 8 +: 8];
    end
  end

  always_comb begin
    found_offset = '0;
    for (int o = 7; o >= 0; o--) begin
      if (match[o]) begin
        found_offset = 3'(o);
      end
    end
  end

  assign found = in_valid && primed[1] && |match;

  // BLOCK LOCK
  logic [2:0] offset;

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_on) begin
      aligned <= 1'b0;
      offset  <= '0;
    end else if (found) begin
      aligned <= 1'b1;
      offset  <= found_offset;
    end
  end

  // BYTE REALIGNMENT
  logic [127:0] pair;
  logic [63:0]  word_q;
  logic         word_valid;

  assign pair = {history1, history2};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      word_q <= pair[8*offset +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid && aligned && lane_on;
    end
  end

  // CLASSIFICATION
  word_t      word_class;
  logic [7:0] skp_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] end_byte;                 // bytes 4 to 7 carry the scrambler state and width code
  logic [7:0] mark_byte;                // bytes 4 and 5 carry the width code
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      skp_byte[b]  = word_q[8*b +: 8] == SKP_BYTE;
      end_byte[b]  = word_q[8*b +: 8] == END_BYTE;
      mark_byte[b] = word_q[8*b +: 8] == WMARK_BYTE;
    end

    if (&skp_byte) begin
      word_class = W_SKP;
    end else if (&end_byte[3:0] && word_q[63:59] == CODE_BYTE[7:3] && word_q[58:56] <= 3'(WIDTH_CODES - 1) && !word_q[55]) begin
      word_class = W_SKP_END;
    end else if (word_q == '0) begin
      word_class = W_EIEOS_0;
    end else if (word_q == '1) begin
      word_class = W_EIEOS_1;
    end else if (&{mark_byte[7:6], mark_byte[3:0]} && word_q[47:40] == ~word_q[39:32]) begin
      word_class = W_WMARK;
    end else begin
      word_class = W_DATA;
    end
  end

  // BUFFER WRITE
  // The SRAM and the tags take the word at the same edge, and the pointer that
  // publishes it moves at that edge too.
  logic [6:0] wptr;
  logic [6:0] wptr_next;

  assign wptr_next = wptr + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wptr      <= '0;
      wptr_gray <= '0;
    end else if (word_valid) begin
      wptr      <= wptr_next;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      tags[wptr[5:0]] <= word_class;
    end
  end

  assign ram_wen   = word_valid;
  assign ram_waddr = wptr[5:0];
  assign ram_wdata = word_q;

endmodule
