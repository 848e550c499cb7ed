// Ports of the gmc tops; the widths of the pixel streams follow LANES.
  input  logic                pix_clk,
  input  logic                pix_rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,

  // HDR stream
  input  logic                hdr_tvalid,
  output logic                hdr_tready,
  input  logic [48*LANES-1:0] hdr_tdata,
  input  logic                hdr_tuser,
  input  logic                hdr_tlast,

  // SDR stream
  input  logic                sdr_tvalid,
  output logic                sdr_tready,
  input  logic [36*LANES-1:0] sdr_tdata,
  input  logic                sdr_tuser,
  input  logic                sdr_tlast,

  // map out
  output logic                map_out_tvalid,
  input  logic                map_out_tready,
  output logic [63:0]         map_out_tdata,
  output logic                map_out_tlast,

  // map in
  input  logic                map_in_tvalid,
  output logic                map_in_tready,
  input  logic [63:0]         map_in_tdata,
  input  logic                map_in_tlast,

  // register port
  input  logic                cfg_req,
  input  logic                cfg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  // test
  input  logic                scan_en,
  input  logic                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
