// Base-2 logarithm of a luma value, L = (p << 16) + f, in three stages.
// Stage 3 normalizes Y to its leading one, looks up the segment's coefficients
// and reduces the square of the position, from a folded partial-product array,
// to carry-save form. Stage 4 adds up the square and reduces C1*x, with C0 and p
// added in, to carry-save form. Stage 5 adds C2*xx to that and keeps the vectors
// above the 2^-15 point, with the carry out of the bits below it in generate and
// propagate terms. The gain stage combines those terms into the carry-in and
// does the carry-propagate add.
module gmc_log2 #(
  parameter int Y_BITS = 17,
  localparam int L_BITS = 22,
  localparam int STAGE3_BITS = 58 + 44,
  localparam int STAGE4_BITS = 2 * L_BITS + 24,
  localparam int STAGE5_BITS = 2 * L_BITS + 9,
  localparam int LEAVES = gmc_pkg::enable_copies(STAGE3_BITS) + gmc_pkg::enable_copies(STAGE4_BITS)
                        + gmc_pkg::enable_copies(STAGE5_BITS)
) (
  input  logic               clk,
  input  logic [LEAVES-1:0]  en_leaf,
  input  logic [Y_BITS-1:0]  y,
  output logic [L_BITS-1:0]  l_sum,
  output logic [L_BITS-1:0]  l_carry,
  output logic [8:0]         l_carry_terms
);

  localparam int STAGE4_LEAF = gmc_pkg::enable_copies(STAGE3_BITS);
  localparam int STAGE5_LEAF = STAGE4_LEAF + gmc_pkg::enable_copies(STAGE4_BITS);

  // stage 4 works on L scaled by 2^13, stage 5 on L scaled by 2^15
  localparam int A_BITS = L_BITS + 13;
  localparam int T_BITS = L_BITS + 15;
  localparam int A_TERMS = 13;
  localparam int S_TERMS = 11;
  localparam int T_TERMS = 14;

  function automatic int tree_levels(input int terms);
    int count;
    int levels;
    count = terms;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // one level of 3:2 compression, for both trees
  localparam int GROUPS = (T_TERMS + 2) / 3;
  localparam int A_LEVELS = tree_levels(A_TERMS);
  localparam int S_LEVELS = tree_levels(S_TERMS);
  localparam int T_LEVELS = tree_levels(T_TERMS);

  typedef logic [3*GROUPS-1:0][T_BITS-1:0] rows_t;

  function automatic rows_t compress(input rows_t rows);
    rows_t next;
    logic [T_BITS-1:0] a;
    logic [T_BITS-1:0] b;
    logic [T_BITS-1:0] c;
    next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      a = rows[3 * g];
      b = rows[3 * g + 1];
      c = rows[3 * g + 2];
      next[2 * g] = a ^ b ^ c;
      next[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    return next;
  endfunction

  // stage 3, normalize and look up
  logic [4:0]  lead;
  logic [15:0] fraction;
  logic [4:0]  segment;

  // The leading one is found as a one-hot word, which selects the shifted copy
  // of Y and the exponent through AND-OR gates instead of a shifter behind an
  // encoder. The leading one moves to bit 16 and drops off.
  logic [Y_BITS-1:0] first_one;

  always_comb begin
    logic higher;
    for (int i = 0; i < Y_BITS; i++) begin
      higher = 1'b0;
      for (int j = i + 1; j < Y_BITS; j++) begin
        higher = higher | y[j];
      end
      first_one[i] = y[i] & ~higher;
    end
  end

  always_comb begin
    lead = '0;
    fraction = '0;
    for (int i = 0; i < Y_BITS; i++) begin
      lead = lead | ({5{first_one[i]}} & 5'(i));
      fraction = fraction | ({16{first_one[i]}} & 16'(17'(y) << (16 - i)));
    end
  end

  assign segment = fraction[15:11];

  // x*x as the sum over i of x[i] << 2i and x[i]x[j] << (i+j+1) for j > i
  rows_t s_rows;

  always_comb begin
    s_rows = '0;
    for (int i = 0; i < 11; i++) begin
      s_rows[i][2*i] = fraction[i];
      for (int j = i + 1; j < 11; j++) begin
        s_rows[i][i+j+1] = fraction[i] & fraction[j];
      end
    end
    for (int level = 0; level < S_LEVELS; level++) begin
      s_rows = compress(s_rows);
    end
  end

  logic [STAGE3_BITS-1:0] stage3_q;
  logic [STAGE3_BITS-1:0] stage3_d;

  assign stage3_d = {s_rows[1][21:0], s_rows[0][21:0], lead, fraction[10:0], gmc_tables_pkg::log2_c0(segment),
                     gmc_tables_pkg::log2_c1(segment), gmc_tables_pkg::log2_c2(segment)};

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE3_BITS; i++) begin
      if (en_leaf[i / gmc_pkg::ENABLE_FANOUT]) begin
        stage3_q[i] <= stage3_d[i];
      end
    end
  end

  logic [4:0]         p3;
  logic [10:0]        x3;
  logic [15:0]        c0_3;
  logic [13:0]        c1_3;
  logic signed [11:0] c2_3;
  logic [21:0]        square_sum_3;
  logic [21:0]        square_carry_3;

  assign {square_carry_3, square_sum_3, p3, x3, c0_3, c1_3, c2_3} = stage3_q;

  // stage 4, the square and (p << 29) + (C0 << 13) + C1*x
  logic [10:0]                   square;
  rows_t                         a_rows;
  logic                          a_carry;

  assign square = 11'((square_sum_3 + square_carry_3) >> 11);

  always_comb begin
    a_rows = '0;
    for (int i = 0; i < 11; i++) begin
      if (x3[i]) begin
        a_rows[i] = T_BITS'(c1_3) << i;
      end
    end
    a_rows[11] = T_BITS'(c0_3) << 13;
    a_rows[12] = T_BITS'(p3) << 29;
    for (int level = 0; level < A_LEVELS; level++) begin
      a_rows = compress(a_rows);
    end
  end

  assign a_carry = 1'((14'(a_rows[0][12:0]) + 14'(a_rows[1][12:0])) >> 13);

  logic [STAGE4_BITS-1:0] stage4_q;
  logic [STAGE4_BITS-1:0] stage4_d;

  assign stage4_d = {square, c2_3, a_rows[1][A_BITS-1:13], a_rows[0][A_BITS-1:13], a_carry};

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE4_BITS; i++) begin
      if (en_leaf[STAGE4_LEAF + i / gmc_pkg::ENABLE_FANOUT]) begin
        stage4_q[i] <= stage4_d[i];
      end
    end
  end

  logic [10:0]        xx4;
  logic signed [11:0] c2_4;
  logic [L_BITS-1:0]  a1_4;
  logic [L_BITS-1:0]  a0_4;
  logic               a_carry_4;

  assign {xx4, c2_4, a1_4, a0_4, a_carry_4} = stage4_q;

  // stage 5, C2*xx added to the carry-save terms above 2^13
  rows_t                         t_rows;
  logic [8:0]                    t_carry;

  always_comb begin
    t_rows = '0;
    for (int i = 0; i < 11; i++) begin
      if (xx4[i]) begin
        t_rows[i] = T_BITS'(c2_4) << i;
      end
    end
    t_rows[11] = T_BITS'(a0_4) << 15;
    t_rows[12] = T_BITS'(a1_4) << 15;
    t_rows[13] = T_BITS'(a_carry_4) << 15;
    for (int level = 0; level < T_LEVELS; level++) begin
      t_rows = compress(t_rows);
    end
  end

  // The carry out of the bits below 2^15 is left in generate and propagate terms
  // of five 3-bit groups, {G4, P4, G3, P3, G2, P2, G1, P1, G0}, and the gain stage
  // combines them.
  logic [4:0] group_generate;
  logic [4:0] group_propagate;

  for (genvar g = 0; g < 5; g++) begin : g_group
    assign group_generate[g] = 1'((4'(t_rows[0][3*g+2:3*g]) + 4'(t_rows[1][3*g+2:3*g])) >> 3);
    assign group_propagate[g] = &(t_rows[0][3*g+2:3*g] ^ t_rows[1][3*g+2:3*g]);
  end

  assign t_carry[0] = group_generate[0];

  for (genvar g = 1; g < 5; g++) begin : g_terms
    assign t_carry[2*g-1] = group_propagate[g];
    assign t_carry[2*g] = group_generate[g];
  end

  logic [STAGE5_BITS-1:0] stage5_q;
  logic [STAGE5_BITS-1:0] stage5_d;

  assign stage5_d = {t_rows[1][T_BITS-1:15], t_rows[0][T_BITS-1:15], t_carry};

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE5_BITS; i++) begin
      if (en_leaf[STAGE5_LEAF + i / gmc_pkg::ENABLE_FANOUT]) begin
        stage5_q[i] <= stage5_d[i];
      end
    end
  end

  assign {l_carry, l_sum, l_carry_terms} = stage5_q;

endmodule
