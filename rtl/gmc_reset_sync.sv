// Reset synchronizer: asserts with the input, releases on the second clock edge
module gmc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic sync1_q;
  logic sync2_q;

  // These two flops keep their asynchronous clear, so they stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sync1_q <= 1'b0;
      sync2_q <= 1'b0;
    end else begin
      sync1_q <= 1'b1;
      sync2_q <= sync1_q;
    end
  end

  // scan test drives the reset straight from the port
  assign rst_sync_n = test_mode ? rst_async_n : sync2_q;

endmodule
