// Shifts 0011 and then 1100 through every scan chain of a stitched netlist

// The top's name and lane count, with the RTL's defaults
`ifndef GMC_LANES
`define GMC_LANES 2
`endif
`ifndef GMC_TOP
`define GMC_TOP gmc
`endif

module scan_flush_tb;

  timeunit 1ps;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int PERIOD_PS = 10000;
  localparam int WINDOW = 64;
  localparam int LANES = `GMC_LANES;

  function automatic int longest();
    int result = 0;
    for (int k = 0; k < CHAINS; k++) begin
      result = LENGTH[k] > result ? LENGTH[k] : result;
    end
    return result;
  endfunction

  localparam int FILL = longest();
  localparam int SPLIT = FILL + WINDOW;
  localparam int CYCLES = FILL + 2 * WINDOW;

  // The pattern turns to its inverse at SPLIT, which marks the position, so a
  // chain one flop too long or too short can't pass.
  function automatic logic pattern(int cycle);
    automatic logic bit_value = (cycle % 4) >= 2;
    return cycle < SPLIT ? bit_value : ~bit_value;
  endfunction

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [48*LANES-1:0] hdr_tdata = '0;
  logic [36*LANES-1:0] sdr_tdata = '0;

  // Both clocks come from one source in shift mode
  always #(PERIOD_PS / 2) clk = ~clk;

  `GMC_TOP dut (
    .pix_clk        (clk),
    .pix_rst_n      (1'b1),
    .reg_clk        (clk),
    .reg_rst_n      (1'b1),
    .hdr_tvalid     (1'b0),
    .hdr_tready     (),
    .hdr_tdata      (hdr_tdata),
    .hdr_tuser      (1'b0),
    .hdr_tlast      (1'b0),
    .sdr_tvalid     (1'b0),
    .sdr_tready     (),
    .sdr_tdata      (sdr_tdata),
    .sdr_tuser      (1'b0),
    .sdr_tlast      (1'b0),
    .map_out_tvalid (),
    .map_out_tready (1'b0),
    .map_out_tdata  (),
    .map_out_tlast  (),
    .map_in_tvalid  (1'b0),
    .map_in_tready  (),
    .map_in_tdata   ('0),
    .map_in_tlast   (1'b0),
    .cfg_req        (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .cfg_ack        (),
    .cfg_rdata      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];

  // Sample and drive 1 ns before each rising edge, after a lockup latch at a
  // chain's end has passed its value in the low phase
  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      mismatches[k] = 0;
      first_bad[k] = -1;
    end
    @(posedge clk);
    #(PERIOD_PS - 1000);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(cycle);
      end
      @(posedge clk);
      #(PERIOD_PS - 1000);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= LENGTH[k] - 1) begin
          automatic logic expected = pattern(cycle - LENGTH[k] + 1) ^ INVERTED[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_bad[k] < 0) begin
              first_bad[k] = cycle;
            end
          end
        end
      end
    end

    // Table and verdict
    $display("%5s %6s %8s %8s %10s %9s", "chain", "flops", "inverted", "compared", "mismatches", "first bad");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d %6d %8d %8d %10d %9d", k, LENGTH[k], INVERTED[k], compared[k], mismatches[k], first_bad[k]);
    end
    if (mismatches.sum() == 0 && compared.sum() > 0) begin
      $display("scan_flush: PASS (%0d chains, %0d cycles)", CHAINS, CYCLES);
    end else begin
      $error("scan_flush: FAIL (%0d mismatches)", mismatches.sum());
    end
    $finish;
  end

endmodule
