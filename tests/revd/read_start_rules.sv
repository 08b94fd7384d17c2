// Read-start rule of a lane_pair's two lanes, bound into every lane_pair.
module read_start_rules
  import lphy_pkg::*;
(
  input logic        read_rst_n,
  input logic [2:0]  pair_id,
  input logic [1:0]  lane_clk,     // gated clk_core of each read side
  input logic [1:0]  lane_on,
  input logic        deskew_mode,
  input logic [13:0] fill,         // write pointer less read pointer, per lane
  input logic [1:0]  rx_reading
);

  // Deskew mode is off exactly while the receive link is up, and a lane that
  // starts then is a joining lane.
  localparam int JOIN_FILL = 12;

  logic [6:0] threshold;

  assign threshold = deskew_mode ? 7'(EB_MID) : 7'(JOIN_FILL);

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [6:0] lane_fill;

    assign lane_fill = fill[7*l +: 7];

    // START AT THE THRESHOLD
    // The synchronized write pointer can move by two words in one cycle, so
    // the fill may step over the threshold, and the lane must start after the
    // first cycle at or above it. The lane must be powered in that cycle and
    // the one before, because the read side of a lane that is off flushes its
    // buffer.
    read_start_at_threshold: assert property (@(posedge lane_clk[l]) disable iff (!read_rst_n)
      lane_on[l] && $past(lane_on[l]) && !rx_reading[l] && lane_fill >= threshold |=> rx_reading[l])
    else $error("lane %0d did not start reading in the cycle after its fill reached %0s (%0d words, fill %0d) [%m]",
                2 * pair_id + l, $past(deskew_mode) ? "EB_MID" : "the joining fill", $past(threshold),
                $past(lane_fill));

    // NEVER BELOW IT
    read_start_not_below_threshold: assert property (@(posedge lane_clk[l]) disable iff (!read_rst_n)
      !rx_reading[l] && lane_fill < threshold |=> !rx_reading[l])
    else $error("lane %0d started reading before its fill reached %0s (%0d words, fill %0d) [%m]",
                2 * pair_id + l, $past(deskew_mode) ? "EB_MID" : "the joining fill", $past(threshold),
                $past(lane_fill));
  end

endmodule

bind lane_pair read_start_rules u_read_start_rules (
  .read_rst_n  (read_rst_n),
  .pair_id     (pair_id),
  .lane_clk    ({g_lane[1].core_clk, g_lane[0].core_clk}),
  .lane_on     (lane_on),
  .deskew_mode (deskew_mode),
  .fill        ({g_lane[1].u_rd.fill, g_lane[0].u_rd.fill}),
  .rx_reading  (rx_reading)
);
