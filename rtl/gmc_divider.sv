// Reciprocal range and dequantizing step by restoring division. Both quotients take one
// bit a cycle over the 32 bits of the reciprocal, so the run length never depends on D.
module gmc_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [19:0] range,
  output logic        done,
  output logic [31:0] recip,
  output logic [20:0] step
);

  // start in cycle c gives done in cycle c + DIV_CYCLES
  localparam int DIV_CYCLES = 33;
  localparam int BITS = DIV_CYCLES - 1;

  // 255 * 2^24
  localparam logic [BITS-1:0] SCALE = 32'hFF00_0000;

  logic [5:0]  count_q;
  logic        done_q;
  logic [19:0] range_q;
  logic [19:0] remainder_q;
  logic [7:0]  step_remainder_q;
  logic [31:0] recip_q;
  logic [20:0] step_q;

  // one quotient bit of each division
  logic [4:0]  bit_index;
  logic [20:0] shifted;
  logic        recip_bit;
  logic [31:0] step_numerator;
  logic [8:0]  step_shifted;
  logic        step_bit;

  assign bit_index = 5'(count_q - 6'd1);
  assign shifted = {remainder_q, SCALE[bit_index]};
  assign recip_bit = (range_q != 20'd0) && (shifted >= 21'(range_q));
  assign step_numerator = {4'd0, range_q, 8'd0};
  assign step_shifted = {step_remainder_q, step_numerator[bit_index]};
  assign step_bit = step_shifted >= 9'd255;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      done_q <= 1'b0;
    end else if (start) begin
      count_q <= 6'(BITS);
      done_q <= 1'b0;
    end else begin
      done_q <= count_q == 6'd1;
      if (count_q != 6'd0) begin
        count_q <= count_q - 6'd1;
      end
    end
  end

  // quotients
  always_ff @(posedge clk) begin
    if (start) begin
      range_q <= range;
      remainder_q <= '0;
      step_remainder_q <= '0;
    end else if (count_q != 6'd0) begin
      remainder_q <= 20'(recip_bit ? shifted - 21'(range_q) : shifted);
      step_remainder_q <= 8'(step_bit ? step_shifted - 9'd255 : step_shifted);
      recip_q <= {recip_q[30:0], recip_bit};
      step_q <= {step_q[19:0], step_bit};
    end
  end

  assign done = done_q;
  assign recip = recip_q;
  assign step = step_q;

endmodule
