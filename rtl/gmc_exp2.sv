// SDR luma scaled by 2^(gain), rounded to U5.11 steps. The gain arrives before its
// clamp to S4.11, which is done here ahead of the segment lookup. The fraction picks
// one of 32 quadratic segments for the mantissa m. C1*x is reduced to carry-save form
// at stage 1 and stays in that form, with the carry out of its dropped low bits,
// until the mantissa add at stage 3. The luma product YS*m and the rounding bit of
// the shift by 15 - n are kept in carry-save form across a stage boundary, and the
// final stage adds them and shifts.
module gmc_exp2 #(
  parameter  int LANES  = 2,
  localparam int LEAVES = gmc_pkg::enable_copies(75 * LANES) +
                          gmc_pkg::enable_copies(49 * LANES) +
                          gmc_pkg::enable_copies(22 * LANES) +
                          gmc_pkg::enable_copies(67 * LANES) +
                          gmc_pkg::enable_copies(31 * LANES) + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LEAVES-1:0]       en,

  input  logic [LANES-1:0]        gain_lane_valid,
  input  logic                    gain_eof,
  input  logic [LANES-1:0][18:0]  gain_unclamped,
  input  logic [LANES-1:0][12:0]  luma_sdr,

  output logic [LANES-1:0]        pred_lane_valid,
  output logic                    pred_eof,
  output logic [LANES-1:0][30:0]  pred
);

  localparam int PRODUCT_BITS = 31;
  localparam int ROWS = 14;

  localparam int WIDTH1 = 75 * LANES;
  localparam int WIDTH2 = 49 * LANES;
  localparam int WIDTH3 = 22 * LANES;
  localparam int WIDTH4 = 67 * LANES;
  localparam int WIDTH5 = 31 * LANES;
  localparam int LEAF1 = 0;
  localparam int LEAF2 = LEAF1 + gmc_pkg::enable_copies(WIDTH1);
  localparam int LEAF3 = LEAF2 + gmc_pkg::enable_copies(WIDTH2);
  localparam int LEAF4 = LEAF3 + gmc_pkg::enable_copies(WIDTH3);
  localparam int LEAF5 = LEAF4 + gmc_pkg::enable_copies(WIDTH4);
  localparam int LEAF_CONTROL = LEAF5 + gmc_pkg::enable_copies(WIDTH5);

  function automatic int rows_after(input int layer);
    int count;
    count = ROWS;
    for (int i = 0; i < layer; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int layer_count();
    int count;
    int layers;
    count = ROWS;
    layers = 0;
    while (count > 2) begin
      count = count - count / 3;
      layers++;
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_count();

  // Product of a coefficient and a 6-bit factor as a carry and a sum vector, from
  // three levels of carry-save adders. The product is below 2^19, so no carry
  // out of the top bit is lost.
  function automatic logic [1:0][18:0] reduce6(input logic [12:0] coefficient, input logic [5:0] factor);
    logic [5:0][18:0] rows;
    logic [18:0] sum0;
    logic [18:0] carry0;
    logic [18:0] sum1;
    logic [18:0] carry1;
    logic [18:0] sum2;
    logic [18:0] carry2;
    logic [18:0] sum3;
    logic [18:0] carry3;
    for (int i = 0; i < 6; i++) begin
      rows[i] = factor[i] ? (19'(coefficient) << i) : '0;
    end
    sum0 = rows[0] ^ rows[1] ^ rows[2];
    carry0 = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
    sum1 = rows[3] ^ rows[4] ^ rows[5];
    carry1 = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
    sum2 = sum0 ^ carry0 ^ sum1;
    carry2 = ((sum0 & carry0) | (sum0 & sum1) | (carry0 & sum1)) << 1;
    sum3 = sum2 ^ carry2 ^ carry1;
    carry3 = ((sum2 & carry2) | (sum2 & carry1) | (carry2 & carry1)) << 1;
    return {carry3, sum3};
  endfunction

  function automatic logic [18:0] product6(input logic [12:0] coefficient, input logic [5:0] factor);
    logic [1:0][18:0] rows;
    rows = reduce6(coefficient, factor);
    return rows[0] + rows[1];
  endfunction

  // stage valid bits
  logic [LANES-1:0] valid1_q;
  logic [LANES-1:0] valid2_q;
  logic [LANES-1:0] valid3_q;
  logic [LANES-1:0] valid4_q;
  logic [LANES-1:0] valid5_q;
  logic             eof1_q;
  logic             eof2_q;
  logic             eof3_q;
  logic             eof4_q;
  logic             eof5_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= '0;
      valid2_q <= '0;
      valid3_q <= '0;
      valid4_q <= '0;
      valid5_q <= '0;
      eof1_q <= 1'b0;
      eof2_q <= 1'b0;
      eof3_q <= 1'b0;
      eof4_q <= 1'b0;
      eof5_q <= 1'b0;
    end else if (en[LEAF_CONTROL]) begin
      valid1_q <= gain_lane_valid;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
      eof1_q <= gain_eof;
      eof2_q <= eof1_q;
      eof3_q <= eof2_q;
      eof4_q <= eof3_q;
      eof5_q <= eof4_q;
    end
  end

  // stage 1: clamp, segment coefficients, x squared and C1*x in carry-save form
  logic [WIDTH1-1:0]       stage1_d;
  logic [WIDTH1-1:0]       stage1;
  logic [LANES-1:0][15:0]  c0;
  logic [LANES-1:0][12:0]  c1;
  logic [LANES-1:0][9:0]   c2;
  logic [LANES-1:0][5:0]   x;
  logic [LANES-1:0][5:0]   x_squared;
  logic [LANES-1:0][4:0]   exponent;
  logic [LANES-1:0][1:0][18:0] linear_rows;
  logic [LANES-1:0][15:0]  c0_1;
  logic [LANES-1:0][9:0]   c2_1;
  logic [LANES-1:0][5:0]   x_squared_1;
  logic [LANES-1:0][4:0]   exponent_1;
  logic [LANES-1:0][1:0][18:0] linear_rows_1;

  logic [LANES-1:0][15:0]  gain;

  for (genvar k = 0; k < LANES; k++) begin : g_segment
    logic [4:0]  segment;

    assign gain[k] = (gain_unclamped[k][18:15] == {4{gain_unclamped[k][15]}}) ? gain_unclamped[k][15:0] :
                     gain_unclamped[k][18] ? 16'h8000 : 16'h7fff;
    assign segment = gain[k][10:6];
    assign x[k] = gain[k][5:0];
    assign x_squared[k] = 6'((12'(x[k]) * 12'(x[k])) >> 6);
    assign exponent[k] = gain[k][15:11];
    assign c0[k] = gmc_tables_pkg::exp2_c0(segment);
    assign c1[k] = gmc_tables_pkg::exp2_c1(segment);
    assign c2[k] = gmc_tables_pkg::exp2_c2(segment);
    assign linear_rows[k] = reduce6(c1[k], x[k]);
  end

  assign stage1_d = {exponent, x_squared, linear_rows, c2, c0};

  gmc_pipe_reg #(.WIDTH(WIDTH1)) stage1_q (
    .clk (clk),
    .en  (en[LEAF2-1:LEAF1]),
    .d   (stage1_d),
    .q   (stage1)
  );

  assign {exponent_1, x_squared_1, linear_rows_1, c2_1, c0_1} = stage1;

  // stage 2: square term, and the carry out of the low 8 bits of C1*x
  logic [WIDTH2-1:0]       stage2_d;
  logic [WIDTH2-1:0]       stage2;
  logic [LANES-1:0][21:0]  linear_high;
  logic [LANES-1:0]        linear_low_carry;
  logic [LANES-1:0][4:0]   quadratic;
  logic [LANES-1:0][15:0]  c0_2;
  logic [LANES-1:0][21:0]  linear_high_2;
  logic [LANES-1:0]        linear_low_carry_2;
  logic [LANES-1:0][4:0]   quadratic_2;
  logic [LANES-1:0][4:0]   exponent_2;

  for (genvar k = 0; k < LANES; k++) begin : g_terms
    assign linear_high[k] = {linear_rows_1[k][1][18:8], linear_rows_1[k][0][18:8]};
    assign linear_low_carry[k] = 1'((9'(linear_rows_1[k][1][7:0]) + 9'(linear_rows_1[k][0][7:0])) >> 8);
    assign quadratic[k] = 5'(product6(13'(c2_1[k]), x_squared_1[k]) >> 11);
  end

  assign stage2_d = {exponent_1, quadratic, linear_low_carry, linear_high, c0_1};

  gmc_pipe_reg #(.WIDTH(WIDTH2)) stage2_q (
    .clk (clk),
    .en  (en[LEAF3-1:LEAF2]),
    .d   (stage2_d),
    .q   (stage2)
  );

  assign {exponent_2, quadratic_2, linear_low_carry_2, linear_high_2, c0_2} = stage2;

  // stage 3: mantissa
  logic [WIDTH3-1:0]       stage3_d;
  logic [WIDTH3-1:0]       stage3;
  logic [LANES-1:0][16:0]  mantissa;
  logic [LANES-1:0][16:0]  mantissa_3;
  logic [LANES-1:0][4:0]   exponent_3;

  for (genvar k = 0; k < LANES; k++) begin : g_mantissa
    assign mantissa[k] = 17'(c0_2[k]) + 17'(linear_high_2[k][21:11]) + 17'(linear_high_2[k][10:0]) + 17'(linear_low_carry_2[k]) + 17'(quadratic_2[k]);
  end

  assign stage3_d = {exponent_2, mantissa};

  gmc_pipe_reg #(.WIDTH(WIDTH3)) stage3_q (
    .clk (clk),
    .en  (en[LEAF4-1:LEAF3]),
    .d   (stage3_d),
    .q   (stage3)
  );

  assign {exponent_3, mantissa_3} = stage3;

  // stage 4: luma product and rounding bit in carry-save form, and the shift
  logic [WIDTH4-1:0]                   stage4_d;
  logic [WIDTH4-1:0]                   stage4;
  logic [LANES-1:0][PRODUCT_BITS-1:0]  product_sum;
  logic [LANES-1:0][PRODUCT_BITS-1:0]  product_carry;
  logic [LANES-1:0][4:0]               shift;
  logic [LANES-1:0][PRODUCT_BITS-1:0]  product_sum_4;
  logic [LANES-1:0][PRODUCT_BITS-1:0]  product_carry_4;
  logic [LANES-1:0][4:0]               shift_4;

  for (genvar k = 0; k < LANES; k++) begin : g_product
    logic [PRODUCT_BITS-1:0] tree [LAYERS + 1][ROWS] /*verilator split_var*/;

    for (genvar i = 0; i < 13; i++) begin : g_row
      assign tree[0][i] = luma_sdr[k][i] ? (PRODUCT_BITS'(mantissa_3[k]) << i) : '0;
    end

    // P < 2^30 and the rounding bit is at most 2^30, so their sum fits the rows
    assign tree[0][13] = (shift[k] == 5'd0) ? '0 : (PRODUCT_BITS'(1) << (shift[k] - 5'd1));

    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      localparam int IN = rows_after(layer);
      localparam int GROUPS = IN / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [PRODUCT_BITS-1:0] a;
        logic [PRODUCT_BITS-1:0] b;
        logic [PRODUCT_BITS-1:0] c;
        logic [PRODUCT_BITS-2:0] majority;

        assign a = tree[layer][3 * g];
        assign b = tree[layer][3 * g + 1];
        assign c = tree[layer][3 * g + 2];
        assign majority = (a[PRODUCT_BITS-2:0] & b[PRODUCT_BITS-2:0]) | (a[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0]) | (b[PRODUCT_BITS-2:0] & c[PRODUCT_BITS-2:0]);
        assign tree[layer + 1][2 * g] = a ^ b ^ c;
        assign tree[layer + 1][2 * g + 1] = {majority, 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign tree[layer + 1][r - GROUPS] = tree[layer][r];
      end

      for (genvar r = IN - GROUPS; r < ROWS; r++) begin : g_unused
        assign tree[layer + 1][r] = '0;
      end
    end

    assign product_sum[k] = tree[LAYERS][0];
    assign product_carry[k] = tree[LAYERS][1];

    // shift = 15 - n with n = -16 .. 15
    assign shift[k] = 5'd15 - exponent_3[k];
  end

  assign stage4_d = {shift, product_carry, product_sum};

  gmc_pipe_reg #(.WIDTH(WIDTH4)) stage4_q (
    .clk (clk),
    .en  (en[LEAF5-1:LEAF4]),
    .d   (stage4_d),
    .q   (stage4)
  );

  assign {shift_4, product_carry_4, product_sum_4} = stage4;

  // stage 5: add and shift
  logic [WIDTH5-1:0]                   stage5_d;
  logic [WIDTH5-1:0]                   stage5;
  logic [LANES-1:0][PRODUCT_BITS-1:0]  rounded;

  for (genvar k = 0; k < LANES; k++) begin : g_round
    logic [PRODUCT_BITS-1:0] total;

    assign total = product_sum_4[k] + product_carry_4[k];
    assign rounded[k] = total >> shift_4[k];
  end

  assign stage5_d = rounded;

  gmc_pipe_reg #(.WIDTH(WIDTH5)) stage5_q (
    .clk (clk),
    .en  (en[LEAF_CONTROL-1:LEAF5]),
    .d   (stage5_d),
    .q   (stage5)
  );

  assign pred = stage5;
  assign pred_lane_valid = valid5_q;
  assign pred_eof = eof5_q;

endmodule
