// One pixel lane of the front end: HDR and SDR luma at stage 2, their
// logarithms at stages 3 to 5, and the gain at stage 7. The lane carries data
// only; valid bits and flags travel in the sideband registers of gmc_front.
// The logarithms and the gain run on gain_clk, which stops in a verify pass, while
// the luma registers and the enable tree stay on clk.
module gmc_lane (
  input  logic        clk,
  input  logic        gain_clk,
  input  logic        en_root,
  input  logic [47:0] hdr,
  input  logic [35:0] sdr,
  output logic [16:0] y_hdr,
  output logic [12:0] y_sdr,
  output logic [15:0] gain
);

  // leaf copies of each unit, the same sums as in the units
  localparam int LUMA_HDR_LEAVES = gmc_pkg::enable_copies(2 * 33) + gmc_pkg::enable_copies(17);
  localparam int LUMA_SDR_LEAVES = gmc_pkg::enable_copies(2 * 29) + gmc_pkg::enable_copies(13);
  localparam int LOG2_LEAVES = gmc_pkg::enable_copies(102) + gmc_pkg::enable_copies(68) + gmc_pkg::enable_copies(53);

  localparam int LUMA_SDR_BASE = LUMA_HDR_LEAVES;
  localparam int LOG2_HDR_BASE = LUMA_SDR_BASE + LUMA_SDR_LEAVES;
  localparam int LOG2_SDR_BASE = LOG2_HDR_BASE + LOG2_LEAVES;
  localparam int GAIN_LEAF = LOG2_SDR_BASE + LOG2_LEAVES;
  localparam int LEAVES = GAIN_LEAF + 3;

  logic [LEAVES-1:0] en_leaf;

  gmc_enable_tree #(
    .LEAVES(LEAVES)
  ) u_enable_tree (
    .clk(clk),
    .en_root(en_root),
    .en_leaf(en_leaf)
  );

  // luma
  gmc_luma #(
    .IN_BITS(16)
  ) u_luma_hdr (
    .clk(clk),
    .en_leaf(en_leaf[LUMA_SDR_BASE-1:0]),
    .rgb(hdr),
    .y(y_hdr)
  );

  gmc_luma #(
    .IN_BITS(12)
  ) u_luma_sdr (
    .clk(clk),
    .en_leaf(en_leaf[LOG2_HDR_BASE-1:LUMA_SDR_BASE]),
    .rgb(sdr),
    .y(y_sdr)
  );

  // logarithms
  logic [21:0] hdr_sum;
  logic [21:0] hdr_carry;
  logic [8:0]  hdr_carry_terms;
  logic [21:0] sdr_sum;
  logic [21:0] sdr_carry;
  logic [8:0]  sdr_carry_terms;

  gmc_log2 #(
    .Y_BITS(17)
  ) u_log2_hdr (
    .clk(gain_clk),
    .en_leaf(en_leaf[LOG2_SDR_BASE-1:LOG2_HDR_BASE]),
    .y(y_hdr),
    .l_sum(hdr_sum),
    .l_carry(hdr_carry),
    .l_carry_terms(hdr_carry_terms)
  );

  gmc_log2 #(
    .Y_BITS(13)
  ) u_log2_sdr (
    .clk(gain_clk),
    .en_leaf(en_leaf[GAIN_LEAF-1:LOG2_SDR_BASE]),
    .y(y_sdr),
    .l_sum(sdr_sum),
    .l_carry(sdr_carry),
    .l_carry_terms(sdr_carry_terms)
  );

  // gain
  gmc_gain u_gain (
    .clk(gain_clk),
    .en_leaf(en_leaf[GAIN_LEAF+2:GAIN_LEAF]),
    .hdr_sum(hdr_sum),
    .hdr_carry(hdr_carry),
    .hdr_carry_terms(hdr_carry_terms),
    .sdr_sum(sdr_sum),
    .sdr_carry(sdr_carry),
    .sdr_carry_terms(sdr_carry_terms),
    .gain(gain)
  );

endmodule
