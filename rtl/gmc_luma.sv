// BT.709 luma of one pixel with the 1/64 offset, in two stages.
// Stage 1 reduces the shifted copies of R, G and B selected by the weight bits,
// together with the rounding and offset constant, to two carry-save vectors.
// Stage 2 adds the two vectors and keeps the bits above the 16-bit fraction.
module gmc_luma #(
  parameter int IN_BITS = 16,
  localparam int OUT_BITS = IN_BITS + 1,
  localparam int SUM_BITS = IN_BITS + 17,
  localparam int LEAVES = gmc_pkg::enable_copies(2 * SUM_BITS) + gmc_pkg::enable_copies(OUT_BITS)
) (
  input  logic                  clk,
  input  logic [LEAVES-1:0]     en_leaf,
  input  logic [3*IN_BITS-1:0]  rgb,
  output logic [OUT_BITS-1:0]   y
);

  localparam logic [15:0] WEIGHT_R = 16'(gmc_pkg::WEIGHT_R);
  localparam logic [15:0] WEIGHT_G = 16'(gmc_pkg::WEIGHT_G);
  localparam logic [15:0] WEIGHT_B = 16'(gmc_pkg::WEIGHT_B);

  // half an output step for rounding, plus the offset above the fraction
  localparam logic [SUM_BITS-1:0] ROUNDING = SUM_BITS'(32768 + gmc_pkg::LUMA_OFFSET * 65536);

  function automatic int ones(input logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count = count + int'(value[i]);
    end
    return count;
  endfunction

  localparam int TERMS = ones(WEIGHT_R) + ones(WEIGHT_G) + ones(WEIGHT_B) + 1;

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

  localparam int LEVELS = tree_levels(TERMS);
  localparam int GROUPS = (TERMS + 2) / 3;

  // Wallace reduction of the terms to a sum and a carry vector
  function automatic logic [1:0][SUM_BITS-1:0] reduce(input logic [TERMS-1:0][SUM_BITS-1:0] terms);
    logic [3*GROUPS-1:0][SUM_BITS-1:0] rows;
    logic [3*GROUPS-1:0][SUM_BITS-1:0] next;
    logic [SUM_BITS-1:0] a;
    logic [SUM_BITS-1:0] b;
    logic [SUM_BITS-1:0] c;
    rows = '0;
    for (int i = 0; i < TERMS; i++) begin
      rows[i] = terms[i];
    end
    for (int level = 0; level < LEVELS; level++) begin
      next = '0;
      for (int g = 0; g < GROUPS; g++) begin
        a = rows[3 * g];
        b = rows[3 * g + 1];
        c = rows[3 * g + 2];
        next[2 * g] = a ^ b ^ c;
        next[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      rows = next;
    end
    return {rows[1], rows[0]};
  endfunction

  // partial products of the constant weights
  logic [IN_BITS-1:0] red;
  logic [IN_BITS-1:0] green;
  logic [IN_BITS-1:0] blue;
  logic [TERMS-1:0][SUM_BITS-1:0] terms;

  assign red = rgb[IN_BITS-1:0];
  assign green = rgb[2*IN_BITS-1:IN_BITS];
  assign blue = rgb[3*IN_BITS-1:2*IN_BITS];

  always_comb begin
    int n;
    n = 0;
    terms = '0;
    for (int i = 0; i < 16; i++) begin
      if (WEIGHT_R[i]) begin
        terms[n] = SUM_BITS'(red) << i;
        n = n + 1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (WEIGHT_G[i]) begin
        terms[n] = SUM_BITS'(green) << i;
        n = n + 1;
      end
    end
    for (int i = 0; i < 16; i++) begin
      if (WEIGHT_B[i]) begin
        terms[n] = SUM_BITS'(blue) << i;
        n = n + 1;
      end
    end
    terms[n] = ROUNDING;
  end

  // stage 1, carry-save sum
  logic [2*SUM_BITS-1:0] stage1_q;
  logic [2*SUM_BITS-1:0] stage1_d;

  assign stage1_d = reduce(terms);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2 * SUM_BITS; i++) begin
      if (en_leaf[i / gmc_pkg::ENABLE_FANOUT]) begin
        stage1_q[i] <= stage1_d[i];
      end
    end
  end

  // stage 2, carry-propagate add
  localparam int STAGE2_LEAF = gmc_pkg::enable_copies(2 * SUM_BITS);

  logic [OUT_BITS-1:0] rounded;
  logic [OUT_BITS-1:0] stage2_q;

  assign rounded = OUT_BITS'((stage1_q[SUM_BITS-1:0] + stage1_q[2*SUM_BITS-1:SUM_BITS]) >> 16);

  always_ff @(posedge clk) begin
    if (en_leaf[STAGE2_LEAF]) begin
      stage2_q <= rounded;
    end
  end

  assign y = stage2_q;

endmodule
