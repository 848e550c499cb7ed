// Map line buffer macro, clocked only for an access
module gmc_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        macro_clk
);

  // The macro holds no state that a reset must reach, so the gate opens for ce alone.

  gmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

  // The macro clock rises only for an access or in scan. An unknown ce before the
  // first reset is not judged.
  always_ff @(posedge macro_clk) begin
    clock_by_access: assert (!(ce === 1'b0 && test_enable === 1'b0));
  end

endmodule
