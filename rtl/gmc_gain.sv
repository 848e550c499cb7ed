// Pixel gain from the two logarithms, g = clamp((LH - LS + 16) >> 5), in S4.11.
// Both logarithms arrive as carry-save pairs with a carry-in, so their
// carry-propagate adds are merged into the subtraction.
module gmc_gain (
  input  logic        clk,
  input  logic        en_leaf,
  input  logic [21:0] hdr_sum,
  input  logic [21:0] hdr_carry,
  input  logic        hdr_carry_in,
  input  logic [21:0] sdr_sum,
  input  logic [21:0] sdr_carry,
  input  logic        sdr_carry_in,
  output logic [15:0] gain
);

  // the logarithms are below 2^21, so the difference fits 22 bits
  logic signed [21:0] difference;
  logic signed [16:0] scaled;
  logic [15:0]        clamped;

  assign difference = hdr_sum + hdr_carry + 22'(hdr_carry_in) - sdr_sum - sdr_carry - 22'(sdr_carry_in) + 22'd16;
  assign scaled = 17'(difference >>> 5);

  always_comb begin
    if (scaled > 17'sd32767) begin
      clamped = 16'h7fff;
    end else if (scaled < -17'sd32768) begin
      clamped = 16'h8000;
    end else begin
      clamped = scaled[15:0];
    end
  end

  // stage 6
  logic [15:0] stage6_q;

  always_ff @(posedge clk) begin
    if (en_leaf) begin
      stage6_q <= clamped;
    end
  end

  assign gain = stage6_q;

endmodule
