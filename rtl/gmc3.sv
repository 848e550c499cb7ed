// Gain-map composer with three pixel lanes, the derivative of gmc. Ports and body
// are gmc's.
module gmc3 #(
  parameter int LANES = 3
) (
`include "gmc_ports.svh"
);

`include "gmc_body.svh"

endmodule
