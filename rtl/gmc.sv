// Gain-map composer with two pixel lanes. Its ports and body are shared with the
// three-lane derivative gmc3, so that both tops can sit in one library.
module gmc #(
  parameter int LANES = 2
) (
`include "gmc_ports.svh"
);

`include "gmc_body.svh"

endmodule
