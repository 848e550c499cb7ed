// Scaled map code to gain in S4.11. The product V*STEP and the offset (MIN+8)*2^14
// are reduced to a sum and a carry vector in the first stage, and the carry-propagate
// add and the shift by 18 follow in the second. The clamp to S4.11 is left to the
// exp2 unit's first stage. MIN and STEP are held in one copy per lane, loaded at the
// start of the pass.
module gmc_dequant #(
  parameter  int LANES  = 2,
  localparam int LEAVES = gmc_pkg::enable_copies(74 * LANES) +
                          gmc_pkg::enable_copies(19 * LANES) + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LEAVES-1:0]       en,
  input  logic                    start,
  input  logic [19:0]             map_min,
  input  logic [20:0]             step,

  input  logic [LANES-1:0]        scaled_lane_valid,
  input  logic                    scaled_eof,
  input  logic [LANES-1:0][13:0]  scaled,

  output logic [LANES-1:0]        gain_lane_valid,
  output logic                    gain_eof,
  output logic [LANES-1:0][18:0]  gain_unclamped
);

  localparam int SUM_BITS = 37;
  localparam int ROWS = 15;

  localparam int WIDTH1 = 74 * LANES;
  localparam int WIDTH2 = 19 * LANES;
  localparam int LEAF1 = 0;
  localparam int LEAF2 = LEAF1 + gmc_pkg::enable_copies(WIDTH1);
  localparam int LEAF_CONTROL = LEAF2 + gmc_pkg::enable_copies(WIDTH2);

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

  // per-lane constants
  logic [LANES-1:0][20:0] offset_q;
  logic [LANES-1:0][20:0] step_q;

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < LANES; k++) begin
        offset_q[k] <= {map_min[19], map_min} + 21'd8;
        step_q[k] <= step;
      end
    end
  end

  // stage valid bits
  logic [LANES-1:0] valid1_q;
  logic [LANES-1:0] valid2_q;
  logic             eof1_q;
  logic             eof2_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= '0;
      valid2_q <= '0;
      eof1_q <= 1'b0;
      eof2_q <= 1'b0;
    end else if (en[LEAF_CONTROL]) begin
      valid1_q <= scaled_lane_valid;
      valid2_q <= valid1_q;
      eof1_q <= scaled_eof;
      eof2_q <= eof1_q;
    end
  end

  // stage 1: partial products in carry-save form
  logic [WIDTH1-1:0]                    stage1_d;
  logic [WIDTH1-1:0]                    stage1;
  logic [LANES-1:0][SUM_BITS-1:0]       partial_sum;
  logic [LANES-1:0][SUM_BITS-1:0]       partial_carry;
  logic [LANES-1:0][SUM_BITS-1:0]       partial_sum_1;
  logic [LANES-1:0][SUM_BITS-1:0]       partial_carry_1;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [SUM_BITS-1:0] tree [LAYERS + 1][ROWS] /*verilator split_var*/;

    for (genvar i = 0; i < 14; i++) begin : g_row
      assign tree[0][i] = scaled[k][i] ? (SUM_BITS'(step_q[k]) << i) : '0;
    end
    assign tree[0][14] = SUM_BITS'({{2{offset_q[k][20]}}, offset_q[k], 14'd0});

    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      localparam int IN = rows_after(layer);
      localparam int GROUPS = IN / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [SUM_BITS-1:0] a;
        logic [SUM_BITS-1:0] b;
        logic [SUM_BITS-1:0] c;
        logic [SUM_BITS-2:0] majority;

        assign a = tree[layer][3 * g];
        assign b = tree[layer][3 * g + 1];
        assign c = tree[layer][3 * g + 2];
        assign majority = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0]) | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0]) | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);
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

    assign partial_sum[k] = tree[LAYERS][0];
    assign partial_carry[k] = tree[LAYERS][1];
  end

  assign stage1_d = {partial_carry, partial_sum};

  gmc_pipe_reg #(.WIDTH(WIDTH1)) stage1_q (
    .clk (clk),
    .en  (en[LEAF2-1:LEAF1]),
    .d   (stage1_d),
    .q   (stage1)
  );

  assign {partial_carry_1, partial_sum_1} = stage1;

  // stage 2: add and shift
  logic [WIDTH2-1:0]        stage2_d;
  logic [WIDTH2-1:0]        stage2;
  logic [LANES-1:0][18:0]   shifted;

  for (genvar k = 0; k < LANES; k++) begin : g_shift
    logic [SUM_BITS-1:0] total;

    assign total = partial_sum_1[k] + partial_carry_1[k];
    assign shifted[k] = total[SUM_BITS-1:18];
  end

  assign stage2_d = shifted;

  gmc_pipe_reg #(.WIDTH(WIDTH2)) stage2_q (
    .clk (clk),
    .en  (en[LEAF_CONTROL-1:LEAF2]),
    .d   (stage2_d),
    .q   (stage2)
  );

  assign gain_unclamped = stage2;
  assign gain_lane_valid = valid2_q;
  assign gain_eof = eof2_q;

endmodule
