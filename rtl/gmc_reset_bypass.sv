// Test-mode bypass of a reset synchronizer, one kit cell on the domain's reset net.
// Synthesis would fold a plain multiplexer into the gates behind it, and case analysis
// on test_mode could then no longer cut the pin from the functional logic.
module gmc_reset_bypass (
  input  logic test_mode,
  input  logic reset_pin_n,
  input  logic reset_sync_n,
  output logic reset_n
);

  logic functional_mode;

  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (reset_pin_n),
    .B1 (functional_mode),
    .B2 (reset_sync_n),
    .Y  (reset_n)
  );

endmodule
