// Both resets at their minimum length from an unknown start, then no control output may be X or Z

// The top's name and lane count, with the RTL's defaults
`ifndef GMC_LANES
`define GMC_LANES 2
`endif
`ifndef GMC_TOP
`define GMC_TOP gmc
`endif

module gmc_xreset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PIX_PERIOD_PS = 943;
  localparam int REG_PERIOD_PS = 3759;
  localparam int REG_PHASE_PS = 1201;
  localparam int PIX_RESET_CYCLES = 16;
  localparam int PIX_RESET_REG_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 8;
  localparam int PIX_IDLE_CYCLES = 200;
  localparam int REG_IDLE_CYCLES = 50;
  localparam int LANES = `GMC_LANES;

  logic pix_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic                hdr_tready;
  logic                sdr_tready;
  logic                map_out_tvalid;
  logic [63:0]         map_out_tdata;
  logic                map_out_tlast;
  logic                map_in_tready;
  logic                cfg_ack;
  logic [31:0]         cfg_rdata;
  logic [7:0]          scan_out;

  logic [48*LANES-1:0] hdr_tdata = '0;
  logic [36*LANES-1:0] sdr_tdata = '0;

  always #(PIX_PERIOD_PS / 2.0) pix_clk = ~pix_clk;

  initial begin
    #(REG_PHASE_PS);
    forever #(REG_PERIOD_PS / 2.0) reg_clk = ~reg_clk;
  end

  // Inputs held idle. The lane count comes from the define and not from a
  // parameter, because a netlist has none.
  `GMC_TOP dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .hdr_tvalid     (1'b0),
    .hdr_tready     (hdr_tready),
    .hdr_tdata      (hdr_tdata),
    .hdr_tuser      (1'b0),
    .hdr_tlast      (1'b0),
    .sdr_tvalid     (1'b0),
    .sdr_tready     (sdr_tready),
    .sdr_tdata      (sdr_tdata),
    .sdr_tuser      (1'b0),
    .sdr_tlast      (1'b0),
    .map_out_tvalid (map_out_tvalid),
    .map_out_tready (1'b1),
    .map_out_tdata  (map_out_tdata),
    .map_out_tlast  (map_out_tlast),
    .map_in_tvalid  (1'b0),
    .map_in_tready  (map_in_tready),
    .map_in_tdata   ('0),
    .map_in_tlast   (1'b0),
    .cfg_req        (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Output groups
  // map_out_tdata (data, read with map_out_tvalid) and scan_out (the last flop of a
  // chain in a netlist) may stay X after reset, but scan_out must never be Z.
  wire [4:0] pix_controls = {hdr_tready, sdr_tready, map_in_tready, map_out_tvalid, map_out_tlast};
  wire [3:0] pix_handshakes = {hdr_tready, sdr_tready, map_in_tready, map_out_tvalid};
  wire [32:0] reg_controls = {cfg_ack, cfg_rdata};

  bit pix_released = 1'b0;
  bit reg_released = 1'b0;
  int checks = 0;
  int errors = 0;

  // The handshake outputs close on the second clock edge of a reset, and are unknown
  // before it at power-up.
  int pix_reset_edges = 0;
  int reg_reset_edges = 0;

  always @(posedge pix_clk) begin
    pix_reset_edges = pix_rst_n ? 0 : pix_reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  // Checks on the falling edge, away from the outputs' changes
  always @(negedge pix_clk) begin
    if (!pix_rst_n && pix_reset_edges >= 2 && pix_handshakes !== 4'b0) begin
      errors++;
      $error("xreset: %0t ps: ready or valid %b inside the pixel reset", $time, pix_handshakes);
    end
    if (pix_released) begin
      checks++;
      if ($isunknown(pix_controls) || $countbits(scan_out, 1'bz) != 0) begin
        errors++;
        $error("xreset: %0t ps: hdr_tready %b sdr_tready %b map_in_tready %b map_out_tvalid %b map_out_tlast %b scan_out %b",
               $time, hdr_tready, sdr_tready, map_in_tready, map_out_tvalid, map_out_tlast, scan_out);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n && reg_reset_edges >= 2 && cfg_ack !== 1'b0) begin
      errors++;
      $error("xreset: %0t ps: cfg_ack %b inside the register reset", $time, cfg_ack);
    end
    if (reg_released) begin
      checks++;
      if ($isunknown(reg_controls)) begin
        errors++;
        $error("xreset: %0t ps: cfg_ack %b cfg_rdata %h", $time, cfg_ack, cfg_rdata);
      end
    end
  end

  // Pixel reset: 16 pix_clk and 4 reg_clk edges, or later with +pix_last
  initial begin
    fork
      repeat (PIX_RESET_CYCLES) @(posedge pix_clk);
      repeat (PIX_RESET_REG_CYCLES) @(posedge reg_clk);
    join
    if ($test$plusargs("pix_last")) begin
      wait (reg_rst_n);
      repeat (3) @(posedge pix_clk);
    end
    #100;
    pix_rst_n = 1'b1;
    $display("xreset: pix_rst_n released at %0t ps", $time);
    repeat (2) @(posedge pix_clk);
    pix_released = 1'b1;
  end

  // Register reset: 8 reg_clk edges
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #100;
    reg_rst_n = 1'b1;
    $display("xreset: reg_rst_n released at %0t ps", $time);
    repeat (2) @(posedge reg_clk);
    reg_released = 1'b1;
  end

  // Watch both sides for a while after the later release
  initial begin
    wait (pix_released && reg_released);
    fork
      repeat (PIX_IDLE_CYCLES) @(posedge pix_clk);
      repeat (REG_IDLE_CYCLES) @(posedge reg_clk);
    join
    $display("xreset: at the end hdr_tready %b sdr_tready %b map_in_tready %b map_out_tvalid %b map_out_tlast %b cfg_ack %b cfg_rdata %h scan_out %b",
             hdr_tready, sdr_tready, map_in_tready, map_out_tvalid, map_out_tlast, cfg_ack, cfg_rdata, scan_out);
    if (errors == 0 && checks > 0) begin
      $display("xreset: PASS (%0d cycles checked)", checks);
    end else begin
      $error("xreset: FAIL (%0d of %0d cycles with a bad output)", errors, checks);
    end
    $finish;
  end

endmodule
