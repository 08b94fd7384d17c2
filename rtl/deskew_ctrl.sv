// Deskew control: lane holds at SKP ordered sets, lockstep checks, link state and add/drop.
module deskew_ctrl
  import lphy_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,            // synchronized core reset

  // PARTITIONS
  input  logic [3*NUM_LANES-1:0]   rx_type,
  input  logic [NUM_LANES-1:0]     rx_reading,
  input  logic [3*NUM_LANES-1:0]   rx_fill,
  input  logic [NUM_LANES-1:0]     lane_aligned,
  output logic                     deskew_mode,
  output logic                     deskew_release,
  output logic [2:0]               skp_adjust,
  output logic [NUM_LANES-1:0]     deskew_fail,

  // RECEIVE WIDTH
  input  logic [NUM_LANES-1:0]     rx_lanes,         // lanes of the width and returning lanes
  input  logic [NUM_LANES-1:0]     tx_lanes,         // lanes the transmit side still sends on
  input  logic [2:0]               rx_width,
  output logic                     link_up,
  output logic [NUM_LANES-1:0]     lane_deskewed
);

  localparam int SKEW_BITS = $clog2(MAX_SKEW + 1);

  // LANE EVENTS
  // A lane that holds shows its SKP_END and then NONE. Taking the hold from the
  // NONE, rather than from the mode at the SKP_END, keeps this side right when
  // deskew mode is raised while a SKP_END is on its way.
  logic [NUM_LANES-1:0] member;
  logic [NUM_LANES-1:0] awaited;
  logic [NUM_LANES-1:0] data_lanes;
  logic [NUM_LANES-1:0] anchors;
  logic [NUM_LANES-1:0] is_end;
  logic [NUM_LANES-1:0] is_none;
  logic [NUM_LANES-1:0] end_seen_q;
  logic [NUM_LANES-1:0] member_q;
  logic [NUM_LANES-1:0] awaited_q;
  logic [NUM_LANES-1:0] held;
  logic [NUM_LANES-1:0] width_lanes;
  logic [2:0]           released_q;          // a release in each of the last three cycles

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign is_end[lane]      = word_t'(rx_type[3*lane +: 3]) == W_SKP_END;
    assign is_none[lane]     = word_t'(rx_type[3*lane +: 3]) == W_NONE;
    assign width_lanes[lane] = lane < (NUM_LANES >> rx_width);
  end

  // Aligned lanes that have not started reading yet are waited for, so that a
  // returning lane that starts late still meets the round of its first SKP.
  assign member  = rx_reading & rx_lanes;
  assign awaited = lane_aligned & ~rx_reading & rx_lanes;

  // Data lanes are the reading lanes that are already deskewed. Only they start
  // the skew timer. Before any lane is deskewed every reading lane does.
  assign data_lanes = member & lane_deskewed;
  assign anchors    = data_lanes != '0 ? data_lanes : member;

  // A lane whose SKP_END was read up to three cycles before a release shows its
  // NONE after that release, although the release has already freed it. Such a
  // stop is ignored, so that no new round starts from a lane that is reading.
  assign held = released_q != '0 ? '0 : end_seen_q & is_none & member;

  // DESKEW ROUND
  logic                 mode_q;
  logic                 waiting_q;           // a data lane has stopped in this round
  logic [SKEW_BITS-1:0] skew_q;              // cycles since the first data lane stopped
  logic [NUM_LANES-1:0] stopped_q;
  logic [NUM_LANES-1:0] stopped;
  logic [NUM_LANES-1:0] expected;
  logic                 anchor_in;
  logic                 all_in;
  logic                 timeout;
  logic                 release_now;
  logic                 any_end;
  logic                 mismatch;
  logic                 started;
  logic [NUM_LANES-1:0] failing;

  // A joining lane that stops before the data lanes waits for them without a
  // limit of its own. Its buffer starts near EB_MID and has room for the wait.
  assign stopped   = (stopped_q | held) & member;
  assign expected  = member | awaited;
  assign anchor_in = waiting_q || (held & anchors) != '0;
  assign all_in    = stopped != '0 && (expected & ~stopped) == '0;
  assign timeout   = waiting_q && skew_q == SKEW_BITS'(MAX_SKEW) && !all_in;
  assign release_now = all_in || timeout;

  // Out of deskew mode every reading lane reads its SKP_END in the same cycle.
  assign any_end  = (member & is_end) != '0;
  assign mismatch = !mode_q && any_end && (member & ~is_end) != '0;

  // While the link is up, the lanes of the width read words of one class in
  // every cycle. A lane that shows another class, for example a data word
  // that was corrupted into an ordered-set word, drops the link, because the
  // beat of that cycle is lost and the flit layer must see LINK_UP again.
  logic [NUM_LANES-1:0] same_class;
  logic                 run_open_q;          // lane 0 read a data word or a SKP_END
  logic                 skp_run_q;           // lane 0 is in a SKP run that followed one
  logic                 lone;
  logic                 split;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_same
    assign same_class[lane] = rx_type[3*lane +: 3] == rx_type[2:0];
  end

  // A run of SKP words that ends in a data word on lane 0 is such a word too. At
  // x1 it is the only sign, because no other lane can disagree. Runs after an
  // EIEOS are left out, because a SKP_END lost there keeps the link up.
  assign lone  = skp_run_q && word_t'(rx_type[2:0]) == W_DATA;
  assign split = link_up && ((width_lanes & member & ~same_class) != '0 || lone);
  assign started  = (member & ~member_q) != '0 || (awaited & ~awaited_q) != '0;

  always_comb begin
    if (timeout) begin
      failing = expected & ~stopped;
    end else if (mismatch) begin
      failing = member & ~is_end;
    end else begin
      failing = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q         <= 1'b1;
      waiting_q      <= 1'b0;
      skew_q         <= '0;
      stopped_q      <= '0;
      end_seen_q     <= '0;
      run_open_q     <= 1'b0;
      skp_run_q      <= 1'b0;
      member_q       <= '0;
      awaited_q      <= '0;
      released_q     <= '0;
      deskew_release <= 1'b0;
      deskew_fail    <= '0;
    end else begin
      end_seen_q     <= is_end;
      run_open_q     <= word_t'(rx_type[2:0]) == W_DATA || word_t'(rx_type[2:0]) == W_SKP_END;
      skp_run_q      <= word_t'(rx_type[2:0]) == W_SKP && (run_open_q || skp_run_q);
      member_q       <= member;
      awaited_q      <= awaited;
      released_q     <= {released_q[1:0], release_now};
      deskew_release <= release_now;
      deskew_fail    <= failing;

      if (mismatch || split || started) begin
        mode_q <= 1'b1;
      end else if (all_in) begin
        mode_q <= 1'b0;
      end

      if (release_now) begin
        waiting_q <= 1'b0;
        skew_q    <= '0;
        stopped_q <= '0;
      end else begin
        stopped_q <= stopped;
        if (anchor_in) begin
          waiting_q <= 1'b1;
          skew_q    <= skew_q + SKEW_BITS'(1);
        end
      end
    end
  end

  assign deskew_mode = mode_q;

  // LINK STATE
  // Lanes that stopped together are deskewed. The link is up while every lane
  // of the receive width is aligned, reading and deskewed, from a release on.
  logic [NUM_LANES-1:0] deskewed_next;
  logic                 lanes_good;
  logic                 link_next;

  assign deskewed_next = (lane_deskewed | (release_now ? stopped : '0)) & member & ~failing;
  assign lanes_good    = (width_lanes & ~(rx_reading & lane_aligned & deskewed_next)) == '0;
  assign link_next     = lanes_good && (release_now || (link_up && !mismatch && !split));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_deskewed <= '0;
      link_up       <= 1'b0;
    end else begin
      lane_deskewed <= deskewed_next;
      link_up       <= link_next;
    end
  end

  // ADD AND DROP
  // The lowest report of the deciding lanes sets the count for every reading
  // lane. Each report becomes a thermometer code, so the minimum is a wide OR.
  // Joining lanes are left out until they are deskewed, and so are lanes that
  // the transmit side has left, because their buffers drain while the last
  // words before the width marker are read.
  logic [NUM_LANES-1:0] deciding;
  logic [5:0]           below;               // bit v: some lane reports v - 3 or less

  assign deciding = anchors & tx_lanes;

  always_comb begin
    below = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int v = 0; v < 6; v++) begin
        if (deciding[lane] && signed'(rx_fill[3*lane +: 3]) <= signed'(3'(v - 3))) begin
          below[v] = 1'b1;
        end
      end
    end
  end

  // RE-CENTRING
  // Deskew holds add to every buffer, and at a large positive offset the drops
  // can barely keep up. After the link drops, the lanes therefore skip data
  // words in lockstep until the lowest report is back in the band or the link
  // is up again.
  logic recentring_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recentring_q <= 1'b0;
    end else if (link_up && !link_next) begin
      recentring_q <= 1'b1;
    end else if (link_next || below[3] || deciding == '0) begin
      recentring_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skp_adjust <= 3'd0;
    end else if (recentring_q && !link_next && !below[3] && deciding != '0) begin
      skp_adjust <= 3'b100;
    end else if (below[0]) begin
      skp_adjust <= 3'b101;
    end else if (below[1]) begin
      skp_adjust <= 3'b110;
    end else if (below[2]) begin
      skp_adjust <= 3'b111;
    end else if (below[3]) begin
      skp_adjust <= 3'd0;
    end else if (below[4]) begin
      skp_adjust <= 3'd1;
    end else if (below[5]) begin
      skp_adjust <= 3'd2;
    end else if (deciding != '0) begin
      skp_adjust <= 3'd3;
    end else begin
      skp_adjust <= 3'd0;
    end
  end

endmodule
