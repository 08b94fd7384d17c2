// Rule of the rx_end_ahead report of a lane_pair's two lanes, bound into every
// lane_pair. Douala-LPHY interface, Partition ports: per lane, a SKP_END that
// the read head reaches in three reads with no SKP word before it, coded 1
// right after an ordered-set word, 2 after three data words and 3 after one or
// two; 0 for none.
module end_ahead_rules
  import lphy_pkg::*;
(
  input logic        read_rst_n,
  input logic [2:0]  pair_id,
  input logic [1:0]  lane_clk,     // gated clk_core of each read side
  input logic [1:0]  one_read,     // the read side reads one word and moves on by one
  input logic [13:0] fill,         // write pointer less read pointer, per lane
  input logic [5:0]  rx_type,
  input logic [3:0]  rx_end_ahead
);

  // The code that the classes of the four words read next call for.
  function automatic logic [1:0] expected_code(word_t a, word_t b, word_t c, word_t d);
    if (d != W_SKP_END || c == W_SKP) return 2'd0;
    if (c != W_DATA) return 2'd1;
    if (a == W_DATA && b == W_DATA) return 2'd2;
    return 2'd3;
  endfunction

  for (genvar l = 0; l < 2; l++) begin : g_lane
    word_t      lane_type;
    logic [1:0] code;
    logic [6:0] lane_fill;

    assign lane_type = word_t'(rx_type[3*l +: 3]);
    assign code      = rx_end_ahead[2*l +: 2];
    assign lane_fill = fill[7*l +: 7];

    // A report is registered from the cycle of the first of those four reads,
    // and rx_type shows each read two cycles after it. The rule is judged where
    // all four reads took one word each, with the fourth word already written
    // at the first (a fill of four or more), so that the words that rx_type
    // shows are the four that the read head had ahead of it.
    logic [5:1] read_q;            // one_read, 1 to 5 cycles ago
    logic [1:0] code_4;
    logic [1:0] code_h [1:4];
    logic [6:0] fill_h [1:5];
    word_t      type_h [1:3];
    logic       judged;
    logic [1:0] want;

    always_ff @(posedge lane_clk[l]) begin
      read_q    <= {read_q[4:1], one_read[l]};
      code_h[1] <= code;
      fill_h[1] <= lane_fill;
      type_h[1] <= lane_type;
      for (int k = 2; k <= 5; k++) fill_h[k] <= fill_h[k - 1];
      for (int k = 2; k <= 4; k++) code_h[k] <= code_h[k - 1];
      for (int k = 2; k <= 3; k++) type_h[k] <= type_h[k - 1];
    end

    assign code_4 = code_h[4];
    assign judged = read_q[5] && read_q[4] && read_q[3] && read_q[2] && fill_h[5] > 7'd3;
    assign want   = expected_code(type_h[3], type_h[2], type_h[1], lane_type);

    // Five cycles of history after reset before anything is judged.
    logic [2:0] warm;

    always_ff @(posedge lane_clk[l]) begin
      if (!read_rst_n) warm <= '0;
      else if (warm != 3'd5) warm <= warm + 3'd1;
    end

    // Checked in a clocked block, so that the message shows the values that
    // were judged.
    always @(posedge lane_clk[l]) begin
      if (read_rst_n && warm == 3'd5 && judged && code_4 != want) begin
        $error("end_ahead_code: lane %0d reported rx_end_ahead %0d ahead of %s %s %s %s, expected %0d [%m]",
               2 * pair_id + l, code_4, type_h[3].name(), type_h[2].name(), type_h[1].name(), lane_type.name(), want);
      end
    end

    // Each run must judge reports of a SKP_END, or the rule has not been exercised.
    int judged_ends = 0;

    always @(posedge lane_clk[l]) begin
      if (read_rst_n && warm == 3'd5 && judged && want != 2'd0) judged_ends++;
    end

    final begin
      $display("end_ahead_rules: lane %0d judged %0d reports of a SKP_END", 2 * pair_id + l, judged_ends);
    end
  end

endmodule

bind lane_pair end_ahead_rules u_end_ahead_rules (
  .read_rst_n   (read_rst_n),
  .pair_id      (pair_id),
  .lane_clk     ({g_lane[1].core_clk, g_lane[0].core_clk}),
  .one_read     ({g_lane[1].u_rd.read && g_lane[1].u_rd.advance == 3'd1,
                  g_lane[0].u_rd.read && g_lane[0].u_rd.advance == 3'd1}),
  .fill         ({g_lane[1].u_rd.fill, g_lane[0].u_rd.fill}),
  .rx_type      (rx_type),
  .rx_end_ahead (rx_end_ahead)
);
