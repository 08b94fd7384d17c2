// Clock-gating rules of a lane_pair's two lanes, bound into every lane_pair.
module lane_gating_rules
  import lphy_pkg::*;
(
  input logic       clk_core,
  input logic       clk_rx,
  input logic [1:0] lane_on,
  input logic [3:0] pipe_tx_powerdown,
  input logic [1:0] rx_empty,
  input logic [1:0] rx_reading,
  input logic [5:0] rx_type,
  input logic       core_in_reset,
  input logic       rx_in_reset,
  input logic [1:0] rx_enabled,        // clk_rx, write side's enable flag
  input logic [1:0] core_gate_enable,  // enable pin of u_core_gate
  input logic [1:0] rx_gate_enable     // enable pin of u_rx_gate
);

  // The gate cell latches its enable while the clock is low, so a low enable
  // pin at an edge is an edge that the gated clock does not give. The flag and
  // lane_on cross clocks, and an edge that lands on a change may see it one
  // cycle early or late, so every window is one cycle wider than the
  // synchronizer needs.
  for (genvar l = 0; l < 2; l++) begin : g_lane

    // CORE GATE
    core_gate_closed: assert property (@(posedge clk_core)
      !lane_on[l] && !$past(lane_on[l]) && pipe_tx_powerdown[2*l +: 2] == PD_P1
      && rx_empty[l] && !rx_reading[l] && rx_type[3*l +: 3] == W_NONE && !core_in_reset
      && !rx_enabled[l] && !$past(rx_enabled[l], 1) && !$past(rx_enabled[l], 2)
      && !$past(rx_enabled[l], 3) && !$past(rx_enabled[l], 4) && !$past(rx_enabled[l], 5)
      |-> !core_gate_enable[l]);

    core_gate_open: assert property (@(posedge clk_core)
      lane_on[l] |-> core_gate_enable[l]);

    core_gate_drain: assert property (@(posedge clk_core)
      $past(rx_enabled[l], 3) |-> core_gate_enable[l]);

    // RECEIVE GATE
    rx_gate_closed: assert property (@(posedge clk_rx)
      !lane_on[l] && !$past(lane_on[l], 1) && !$past(lane_on[l], 2) && !$past(lane_on[l], 3)
      && !$past(lane_on[l], 4) && !rx_in_reset
      |-> !rx_gate_enable[l]);

    rx_gate_open: assert property (@(posedge clk_rx)
      $past(lane_on[l], 1) && $past(lane_on[l], 2) && $past(lane_on[l], 3) && $past(lane_on[l], 4)
      |-> rx_gate_enable[l]);
  end

endmodule

bind lane_pair lane_gating_rules u_gating_rules (
  .clk_core          (clk_core),
  .clk_rx            (clk_rx),
  .lane_on           (lane_on),
  .pipe_tx_powerdown (pipe_tx_powerdown),
  .rx_empty          (rx_empty),
  .rx_reading        (rx_reading),
  .rx_type           (rx_type),
  .core_in_reset     (core_in_reset),
  .rx_in_reset       (rx_in_reset),
  .rx_enabled        ({g_lane[1].rx_enabled, g_lane[0].rx_enabled}),
  .core_gate_enable  ({g_lane[1].u_core_gate.enable, g_lane[0].u_core_gate.enable}),
  .rx_gate_enable    ({g_lane[1].u_rx_gate.enable, g_lane[0].u_rx_gate.enable})
);
