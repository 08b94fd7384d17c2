// Per-lane error counters and state bits for the status packet.
module lane_status (
  input  logic        clk,            // clk_core, not gated
  input  logic        rst_n,
  input  logic        count_clear,
  input  logic        deskew_fail,
  input  logic        eb_error,
  input  logic        aligned,        // clk_rx
  input  logic        reading,
  input  logic        precode_en,
  output logic [31:0] status
);

  // ALIGNMENT FLAG
  logic aligned_sync;

  sync_bit u_aligned_sync (
    .clk (clk),
    .d   (aligned),
    .q   (aligned_sync)
  );

  // COUNTERS
  logic [7:0] deskew_failures;
  logic [7:0] buffer_errors;
  logic [7:0] alignment_gains;
  logic       aligned_q;
  logic       reading_q;
  logic       precode_q;
  logic       gain;

  assign gain = aligned_sync && !aligned_q;

  always_ff @(posedge clk) begin
    if (!rst_n || count_clear) begin
      deskew_failures <= '0;
      buffer_errors   <= '0;
      alignment_gains <= '0;
    end else begin
      if (deskew_fail && deskew_failures != 8'hFF) begin
        deskew_failures <= deskew_failures + 8'd1;
      end
      if (eb_error && buffer_errors != 8'hFF) begin
        buffer_errors <= buffer_errors + 8'd1;
      end
      if (gain && alignment_gains != 8'hFF) begin
        alignment_gains <= alignment_gains + 8'd1;
      end
    end
  end

  // STATE BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_q <= 1'b0;
      reading_q <= 1'b0;
      precode_q <= 1'b0;
    end else begin
      aligned_q <= aligned_sync;
      reading_q <= reading;
      precode_q <= precode_en;
    end
  end

  assign status = {5'd0, precode_q, reading_q, aligned_q, alignment_gains, buffer_errors, deskew_failures};

endmodule
