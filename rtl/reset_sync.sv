// Reset synchronizer that asserts asynchronously and releases after two edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n,        // raw reset, or the AND of it with another domain's
  input  logic test_mode,    // in test the reset comes straight from the pin
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
