// Stage register held by the pipeline enable. Bit i uses leaf copy i/24.
module gmc_pipe_reg #(
  parameter int WIDTH = 1
) (
  input  logic                                       clk,
  input  logic [gmc_pkg::enable_copies(WIDTH)-1:0]   en,
  input  logic [WIDTH-1:0]                           d,
  output logic [WIDTH-1:0]                           q
);

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (en[i / gmc_pkg::ENABLE_FANOUT]) begin
        q[i] <= d[i];
      end
    end
  end

endmodule
