// Elastic-buffer read side: start, add and drop, deskew hold and descrambling.
module lane_rd
  import lphy_pkg::*;
(
  input  logic                     clk,             // clk_core, gated by the lane's power
  input  logic                     rst_n,           // read-side reset
  input  logic                     lane_on,
  input  logic [6:0]               wptr_gray,       // clk_rx
  input  logic                     rx_enabled,      // clk_rx
  input  logic                     rx_idle,         // clk_rx
  input  logic [EB_DEPTH-1:0][2:0] tags,            // clk_rx, read below the synchronized pointer only
  output logic                     ram_ren,
  output logic [5:0]               ram_raddr,
  input  logic [63:0]              ram_rdata,
  input  logic                     deskew_mode,
  input  logic                     deskew_release,
  input  logic [2:0]               skp_adjust,
  output logic [2:0]               rx_type,
  output logic [63:0]              rx_word,
  output logic [2:0]               rx_fill,
  output logic                     rx_reading,
  output logic                     rx_empty,
  output logic                     eb_error,
  output logic                     idle             // lane off, buffer drained, outputs quiet
);

  // CROSSINGS
  logic [6:0] wptr_gray_sync;
  logic       enabled_sync;
  logic       idle_sync;

  sync_bit #(.WIDTH(7)) u_wptr_sync (
    .clk (clk),
    .d   (wptr_gray),
    .q   (wptr_gray_sync)
  );

  sync_bit u_enabled_sync (
    .clk (clk),
    .d   (rx_enabled),
    .q   (enabled_sync)
  );

  sync_bit u_idle_sync (
    .clk (clk),
    .d   (rx_idle),
    .q   (idle_sync)
  );

  // WRITE POINTER AND FILL
  // The visible fill trails the writer by the synchronizer and the pointer
  // register, about four words. Overflow is declared that far below a full
  // buffer, before the writer can reach an unread entry.
  localparam int FILL_LIMIT = EB_DEPTH - 6;

  logic [6:0] wptr;
  logic [6:0] rptr;
  logic [6:0] fill;
  logic       on_q;
  logic [1:0] enabled_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wptr      <= '0;
      on_q      <= 1'b0;
      enabled_q <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        wptr[i] <= ^(wptr_gray_sync >> i);
      end
      on_q      <= lane_on;
      enabled_q <= {enabled_q[0], enabled_sync};
    end
  end

  assign fill = wptr - rptr;

  // TAGS AHEAD OF THE READ POINTER
  word_t [3:0] ahead;
  logic  [3:0] visible;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ahead[i]   = word_t'(tags[rptr[5:0] + 6'(i)]);
      visible[i] = fill > 7'(i);
    end
  end

  // READ DECISION
  logic       reading;
  logic       hold;
  logic       in_skp_set;
  logic [2:0] add_left;
  logic       active;
  logic       first_skp;
  logic       drop_request;
  logic       recentre;
  logic       add_request;
  logic [2:0] add_count;
  logic [2:0] drop;
  logic [1:0] skip;
  logic       stall;
  logic       take;
  logic       underrun;
  logic       overflow;
  logic       flush;
  logic       read;
  word_t      read_class;
  logic [2:0] advance;

  assign active       = reading && !hold && on_q;
  assign first_skp    = ahead[0] == W_SKP && !in_skp_set;
  assign drop_request = first_skp && !skp_adjust[2] && skp_adjust[1:0] != 2'd0;
  assign add_request  = first_skp && skp_adjust[2] && skp_adjust[1:0] != 2'd0;
  assign add_count    = 3'd0 - skp_adjust;

  // A SKP word is dropped only where the word read in its place still belongs
  // to the set. A data word that arrived corrupted into a SKP word is then read
  // as it is, so the lanes disagree on its class and the link drops, instead
  // of this lane slipping one word against the others.
  logic [3:1] in_set;

  always_comb begin
    for (int i = 1; i < 4; i++) begin
      in_set[i] = ahead[i] == W_SKP || ahead[i] == W_SKP_END;
    end
  end

  assign drop[0] = drop_request && visible[1] && in_set[1];
  assign drop[1] = drop[0] && skp_adjust[1] && ahead[1] == W_SKP && visible[2] && in_set[2];
  assign drop[2] = drop[1] && skp_adjust[0] && ahead[2] == W_SKP && visible[3] && in_set[3];
  assign skip    = 2'(drop[0]) + 2'(drop[1]) + 2'(drop[2]) + 2'(recentre);

  // Code 3'b100, which add and drop never send, skips one data word. The control
  // block sends it after the link has dropped, until the buffers are back in the
  // band. Every lane skips the same words, so the lanes stay deskewed.
  assign recentre = skp_adjust == 3'b100 && ahead[0] == W_DATA && visible[1];

  assign stall      = add_request || (add_left != 3'd0 && ahead[0] == W_SKP);
  assign take       = active && visible[0];
  assign underrun   = active && !visible[0];
  assign overflow   = fill > 7'(FILL_LIMIT);
  assign flush      = !on_q || underrun || overflow;
  assign read       = take && !overflow;
  assign read_class = ahead[skip];
  assign advance    = stall ? 3'd0 : 3'(skip) + 3'd1;

  assign ram_ren   = read;
  assign ram_raddr = rptr[5:0] + 6'(skip);

  // READ CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rptr       <= '0;
      reading    <= 1'b0;
      hold       <= 1'b0;
      in_skp_set <= 1'b0;
      add_left   <= '0;
      eb_error   <= 1'b0;
    end else if (flush) begin
      rptr       <= wptr;
      reading    <= 1'b0;
      hold       <= 1'b0;
      in_skp_set <= 1'b0;
      add_left   <= '0;
      eb_error   <= on_q && (overflow || !idle_sync);
    end else begin
      eb_error <= 1'b0;

      if (fill >= 7'(EB_MID)) begin
        reading <= 1'b1;
      end

      if (read) begin
        rptr       <= rptr + 7'(advance);
        in_skp_set <= read_class == W_SKP;
        if (add_request) begin
          add_left <= add_count - 3'd1;
        end else if (stall) begin
          add_left <= add_left - 3'd1;
        end else if (read_class != W_SKP) begin
          add_left <= '0;
        end
      end

      if (deskew_release) begin
        hold <= 1'b0;
      end else if (read && read_class == W_SKP_END && deskew_mode) begin
        hold <= 1'b1;
      end
    end
  end

  // SRAM ACCESS STAGE
  word_t read_type;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_type <= W_NONE;
    end else begin
      read_type <= read ? read_class : W_NONE;
    end
  end

  // DESCRAMBLER
  // The keystream comes from the state register alone, so it is ready before
  // the SRAM data arrives late in the cycle.
  logic [22:0] descramble_state;
  logic [22:0] descramble_advanced;
  logic [63:0] key;

  scramble_map u_descramble (
    .state      (descramble_state),
    .next_state (descramble_advanced),
    .key        (key)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descramble_state <= SCRAMBLE_SEED;
    end else if (read_type == W_DATA) begin
      descramble_state <= descramble_advanced;
    end else if (read_type == W_SKP_END) begin
      descramble_state <= ram_rdata[54:32];
    end
  end

  // BAND REPORT
  localparam logic signed [7:0] MID  = 8'(EB_MID);
  localparam logic signed [7:0] BAND = 8'(EB_BAND);

  logic signed [7:0] distance;
  logic [2:0]        band;

  assign distance = signed'({1'b0, fill}) - MID;

  always_comb begin
    if (distance >= -BAND && distance <= BAND) begin
      band = 3'd0;
    end else if (distance > 8'sd3) begin
      band = 3'd3;
    end else if (distance < -8'sd3) begin
      band = 3'b101;
    end else begin
      band = distance[2:0];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_type  <= W_NONE;
      rx_fill  <= '0;
      rx_empty <= 1'b1;
    end else begin
      rx_type  <= read_type;
      rx_fill  <= band;
      rx_empty <= fill == 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    case (read_type)
      W_NONE:  rx_word <= '0;
      W_DATA:  rx_word <= ram_rdata ^ key;
      default: rx_word <= ram_rdata;
    endcase
  end

  assign rx_reading = reading;

  // The returned enable is held two cycles past its synchronizer, so the last
  // write pointer is in before the lane's gate may close.
  assign idle = !on_q && !enabled_sync && enabled_q == 2'b00 && fill == 7'd0 && !reading
                && read_type == W_NONE && rx_type == W_NONE;

  // CHECKS
  // Tags and SRAM words are read only after the write pointer has published them.
  assert property (@(posedge clk) disable iff (!rst_n) !read || fill > 7'(skip));

endmodule
