// Front end: one gmc_lane per pixel lane, with the valid bit, lane mask and
// line and frame flags carried alongside in registers of the same enable.
// Root copy en_root[k] serves lane k and en_root[LANES] the sideband. Luma
// leaves at stage 2 (y_*) and the gain at stage 7 (g_*). A verify pass uses the
// luma alone, so each lane's logarithms and gain are clock gated during it.
module gmc_front #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [1:0]          pass,
  input  logic                pass_start,
  input  logic                pass_active,
  input  logic [LANES:0]      en_root,
  output logic [LANES-1:0]    gain_clk,

  input  logic                s0_valid,
  input  logic [48*LANES-1:0] s0_hdr,
  input  logic [36*LANES-1:0] s0_sdr,
  input  logic [LANES-1:0]    s0_lane_valid,
  input  logic                s0_eol,
  input  logic                s0_eof,

  output logic                y_valid,
  output logic [17*LANES-1:0] y_hdr,
  output logic [13*LANES-1:0] y_sdr,
  output logic [LANES-1:0]    y_lane_valid,
  output logic                y_eol,
  output logic                y_eof,

  output logic                g_valid,
  output logic [16*LANES-1:0] g_gain,
  output logic [LANES-1:0]    g_lane_valid,
  output logic                g_eol,
  output logic                g_eof
);

  localparam int STAGE_GAIN = 7;
  localparam int SIDE_BITS = LANES + 3;

  // gain clock, stopped in a verify pass except on its start edge
  // Only data registers sit behind the gate. Valid bits, flags and the enable tree
  // stay on clk, so a lane resumes with stale data that no valid bit marks.
  logic verify_active;
  logic gain_clock_on;

  assign verify_active = pass_active & (pass == gmc_pkg::PASS_VERIFY);
  assign gain_clock_on = ~verify_active | pass_start | ~rst_n;

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    gmc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gain_clock_on),
      .test_enable (test_enable),
      .gated_clk   (gain_clk[k])
    );

    gmc_lane u_lane (
      .clk(clk),
      .gain_clk(gain_clk[k]),
      .en_root(en_root[k]),
      .hdr(s0_hdr[48*k+47:48*k]),
      .sdr(s0_sdr[36*k+35:36*k]),
      .y_hdr(y_hdr[17*k+16:17*k]),
      .y_sdr(y_sdr[13*k+12:13*k]),
      .gain(g_gain[16*k+15:16*k])
    );
  end

  // sideband, one leaf per stage
  logic [STAGE_GAIN-1:0] en_leaf;

  gmc_enable_tree #(
    .LEAVES(STAGE_GAIN)
  ) u_enable_tree (
    .clk(clk),
    .en_root(en_root[LANES]),
    .en_leaf(en_leaf)
  );

  logic [SIDE_BITS-1:0] stage1_q;
  logic [SIDE_BITS-1:0] stage2_q;
  logic [SIDE_BITS-1:0] stage3_q;
  logic [SIDE_BITS-1:0] stage4_q;
  logic [SIDE_BITS-1:0] stage5_q;
  logic [SIDE_BITS-1:0] stage6_q;
  logic [SIDE_BITS-1:0] stage7_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
      stage3_q <= '0;
      stage4_q <= '0;
      stage5_q <= '0;
      stage6_q <= '0;
      stage7_q <= '0;
    end else begin
      if (en_leaf[0]) begin
        stage1_q <= {s0_valid, s0_lane_valid, s0_eol, s0_eof};
      end
      if (en_leaf[1]) begin
        stage2_q <= stage1_q;
      end
      if (en_leaf[2]) begin
        stage3_q <= stage2_q;
      end
      if (en_leaf[3]) begin
        stage4_q <= stage3_q;
      end
      if (en_leaf[4]) begin
        stage5_q <= stage4_q;
      end
      if (en_leaf[5]) begin
        stage6_q <= stage5_q;
      end
      if (en_leaf[6]) begin
        stage7_q <= stage6_q;
      end
    end
  end

  assign {y_valid, y_lane_valid, y_eol, y_eof} = stage2_q;
  assign {g_valid, g_lane_valid, g_eol, g_eof} = stage7_q;

endmodule
