// Reset synchronizer. The reset is taken on the clock at both edges, so the domain's
// logic and its port handshakes only ever change on a clock edge. The first two flops
// synchronize the input. The port gate closes on the second edge after the input
// falls, and the logic is reset from the third, so no transfer is accepted by logic
// under reset and no handshake output changes between edges.
module gmc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic ports_open
);

  logic sync1_q;
  logic sync2_q;
  logic reset_q;

  always_ff @(posedge clk) begin
    sync1_q <= rst_async_n;
    sync2_q <= sync1_q;
    reset_q <= sync2_q;
  end

  // scan test drives the reset straight from the port
  gmc_reset_bypass u_bypass (
    .test_mode    (test_mode),
    .reset_pin_n  (rst_async_n),
    .reset_sync_n (reset_q),
    .reset_n      (rst_sync_n)
  );

  // The port gate takes the pin only through the bypass cell, so that case analysis
  // on test_mode cuts it there as well.
  assign ports_open = rst_sync_n & (test_mode | sync2_q);

endmodule
