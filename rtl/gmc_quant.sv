// Map code of one region sum per cycle. The reciprocal gives a first guess
// q0 = (a*R + 2^23) >> 24, which is the exact code or one below it, and one multiply and
// compare against 510*a + D decides between q0 and q0 + 1. The a*R product is reduced
// to carry-save form in one stage and added in the next.
module gmc_quant #(
  parameter int LEAVES = 13
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LEAVES-1:0] en,
  input  logic              in_valid,
  input  logic [19:0]       in_sum,
  input  logic              in_row_end,
  input  logic [19:0]       min_value,
  input  logic [19:0]       range_clamp,
  input  logic [19:0]       range_offset,
  input  logic [19:0]       range_product,
  input  logic              range_zero,
  input  logic [31:0]       recip,
  output logic              code_valid,
  output logic [7:0]        code,
  output logic              code_row_end
);

  localparam int LEAF_CONTROL = 0;
  localparam int LEAF_STAGE17 = 1;
  localparam int LEAF_STAGE18 = LEAF_STAGE17 + 1;
  localparam int LEAF_STAGE19 = LEAF_STAGE18 + gmc_pkg::enable_copies(97);
  localparam int LEAF_STAGE20 = LEAF_STAGE19 + gmc_pkg::enable_copies(39);
  localparam int LEAF_STAGE21 = LEAF_STAGE20 + gmc_pkg::enable_copies(67);

  // carry-save tree: 20 partial products and the rounding constant, 33 bits wide
  // because a*R stays below 255 * 2^24
  localparam int ROWS = 21;
  localparam int LEVELS = 7;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic [4:0] valid_q;

  // stage 17: offset into the range
  typedef struct packed {
    logic [19:0] offset;
    logic        row_end;
  } offset_t;

  offset_t            stage17_d;
  offset_t            stage17_q;
  logic signed [20:0] difference;

  assign difference = 21'(signed'(in_sum)) - 21'(signed'(min_value));

  always_comb begin
    if (difference < 0) begin
      stage17_d.offset = '0;
    end else if (difference[19:0] > range_clamp) begin
      stage17_d.offset = range_clamp;
    end else begin
      stage17_d.offset = difference[19:0];
    end
    stage17_d.row_end = in_row_end;
  end

  gmc_pipe_reg #(.WIDTH(21)) u_stage17 (
    .clk (clk),
    .en  (en[LEAF_STAGE17]),
    .d   (stage17_d),
    .q   (stage17_q)
  );

  // stage 18: a*R + 2^23 in carry-save form, and 510*a + D
  logic [32:0] partial [ROWS];

  for (genvar i = 0; i < 20; i++) begin : g_partial
    assign partial[i] = stage17_q.offset[i] ? (33'(recip) << i) : '0;
  end
  assign partial[20] = 33'd1 << 23;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    logic [32:0] rows_in [COUNT];
    logic [32:0] rows_out [COUNT - GROUPS];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [32:0] x;
      logic [32:0] y;
      logic [32:0] z;

      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign rows_out[2*group] = x ^ y ^ z;
      assign rows_out[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign rows_out[rest-GROUPS] = rows_in[rest];
    end
  end

  typedef struct packed {
    logic [32:0] sum;
    logic [32:0] carry;
    logic [29:0] bound;
    logic        row_end;
  } product_t;

  product_t stage18_d;
  product_t stage18_q;

  assign stage18_d.sum = g_level[LEVELS-1].rows_out[0];
  assign stage18_d.carry = g_level[LEVELS-1].rows_out[1];
  assign stage18_d.bound = (30'(stage17_q.offset) << 9) - (30'(stage17_q.offset) << 1) + 30'(range_offset);
  assign stage18_d.row_end = stage17_q.row_end;

  gmc_pipe_reg #(.WIDTH(97)) u_stage18 (
    .clk (clk),
    .en  (en[LEAF_STAGE18 +: gmc_pkg::enable_copies(97)]),
    .d   (stage18_d),
    .q   (stage18_q)
  );

  // stage 19: first guess
  typedef struct packed {
    logic [7:0]  guess;
    logic [29:0] bound;
    logic        row_end;
  } guess_t;

  guess_t      stage19_d;
  guess_t      stage19_q;
  assign stage19_d.guess = 8'((stage18_q.sum + stage18_q.carry) >> 24);
  assign stage19_d.bound = stage18_q.bound;
  assign stage19_d.row_end = stage18_q.row_end;

  gmc_pipe_reg #(.WIDTH(39)) u_stage19 (
    .clk (clk),
    .en  (en[LEAF_STAGE19 +: gmc_pkg::enable_copies(39)]),
    .d   (stage19_d),
    .q   (stage19_q)
  );

  // stage 20: D * (q0 + 1)
  typedef struct packed {
    logic [27:0] scaled;
    logic [7:0]  guess;
    logic [29:0] bound;
    logic        row_end;
  } check_t;

  check_t stage20_d;
  check_t stage20_q;

  assign stage20_d.scaled = 28'(range_product) * (28'(stage19_q.guess) + 28'd1);
  assign stage20_d.guess = stage19_q.guess;
  assign stage20_d.bound = stage19_q.bound;
  assign stage20_d.row_end = stage19_q.row_end;

  gmc_pipe_reg #(.WIDTH(67)) u_stage20 (
    .clk (clk),
    .en  (en[LEAF_STAGE20 +: gmc_pkg::enable_copies(67)]),
    .d   (stage20_d),
    .q   (stage20_q)
  );

  // stage 21: correction step
  typedef struct packed {
    logic [7:0] code;
    logic       row_end;
  } code_t;

  code_t stage21_d;
  code_t stage21_q;

  always_comb begin
    if (range_zero) begin
      stage21_d.code = '0;
    end else if ({1'b0, stage20_q.scaled, 1'b0} <= stage20_q.bound) begin
      stage21_d.code = stage20_q.guess + 8'd1;
    end else begin
      stage21_d.code = stage20_q.guess;
    end
    stage21_d.row_end = stage20_q.row_end;
  end

  gmc_pipe_reg #(.WIDTH(9)) u_stage21 (
    .clk (clk),
    .en  (en[LEAF_STAGE21]),
    .d   (stage21_d),
    .q   (stage21_q)
  );

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (en[LEAF_CONTROL]) begin
      valid_q <= {valid_q[3:0], in_valid};
    end
  end

  assign code_valid = valid_q[4];
  assign code = stage21_q.code;
  assign code_row_end = stage21_q.row_end;

endmodule
