// Pixel gain from the two logarithms, g = clamp((LH - LS + 16) >> 5), in S4.11.
// Both logarithms arrive as carry-save pairs, with the carry-in from their
// dropped low bits as generate and propagate terms of five groups, G0 lowest.
// Stage 6 reduces the four vectors to two and adds their low bits, and stage 7
// adds the high bits with that carry and clamps.
module gmc_gain (
  input  logic        clk,
  input  logic [2:0]  en_leaf,
  input  logic [21:0] hdr_sum,
  input  logic [21:0] hdr_carry,
  input  logic [8:0]  hdr_carry_terms,
  input  logic [21:0] sdr_sum,
  input  logic [21:0] sdr_carry,
  input  logic [8:0]  sdr_carry_terms,
  output logic [15:0] gain
);

  // carry out of {G4, P4, ..., G1, P1, G0}
  function automatic logic group_carry(input logic [8:0] terms);
    logic carry;
    carry = terms[0];
    for (int g = 1; g < 5; g++) begin
      carry = terms[2*g] | (terms[2*g-1] & carry);
    end
    return carry;
  endfunction

  // stage 6, four vectors to two
  // The subtrahends enter inverted. The two +1s of their negation, both carry-ins
  // and the rounding 16 make one constant below 2^5, added with the low bits only.
  // The logarithms are below 2^21, so the difference fits 22 bits.
  localparam int LOW_BITS = 11;
  localparam int STAGE6_BITS = 2 * (22 - LOW_BITS) + LOW_BITS - 4;

  logic        hdr_carry_in;
  logic        sdr_carry_in;
  logic [21:0] row_sum;
  logic [21:0] row_carry;
  logic [21:0] constant;
  logic [21:0] first_sum;
  logic [21:0] first_carry;
  logic [LOW_BITS:0] low;
  logic [STAGE6_BITS-1:0] stage6_d;
  logic [STAGE6_BITS-1:0] stage6_q;

  assign hdr_carry_in = group_carry(hdr_carry_terms);
  assign sdr_carry_in = group_carry(sdr_carry_terms);
  assign constant = 22'd18 + 22'(hdr_carry_in) - 22'(sdr_carry_in);
  assign first_sum = hdr_sum ^ hdr_carry ^ ~sdr_sum;
  assign first_carry = ((hdr_sum & hdr_carry) | (hdr_sum & ~sdr_sum) | (hdr_carry & ~sdr_sum)) << 1;
  assign row_sum = first_sum ^ first_carry ^ ~sdr_carry;
  assign row_carry = ((first_sum & first_carry) | (first_sum & ~sdr_carry) | (first_carry & ~sdr_carry)) << 1;
  assign low = (LOW_BITS+1)'(row_sum[LOW_BITS-1:0]) + (LOW_BITS+1)'(row_carry[LOW_BITS-1:0]) + (LOW_BITS+1)'(constant[LOW_BITS-1:0]);

  assign stage6_d = {row_sum[21:LOW_BITS], row_carry[21:LOW_BITS], low[LOW_BITS:5]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE6_BITS; i++) begin
      if (en_leaf[i / gmc_pkg::ENABLE_FANOUT]) begin
        stage6_q[i] <= stage6_d[i];
      end
    end
  end

  // stage 7, high bits and clamp to S4.11
  logic [21:LOW_BITS] high_sum;
  logic [21:LOW_BITS] high_carry;
  logic [LOW_BITS:5]  low_6;
  logic [21:5]        scaled;
  logic [15:0]        clamped;
  logic [15:0]        stage7_q;

  assign {high_sum, high_carry, low_6} = stage6_q;
  assign scaled = {high_sum + high_carry + (22-LOW_BITS)'(low_6[LOW_BITS]), low_6[LOW_BITS-1:5]};

  always_comb begin
    if (scaled[21] == scaled[20]) begin
      clamped = scaled[20:5];
    end else if (scaled[21]) begin
      clamped = 16'h8000;
    end else begin
      clamped = 16'h7fff;
    end
  end

  always_ff @(posedge clk) begin
    if (en_leaf[2]) begin
      stage7_q <= clamped;
    end
  end

  assign gain = stage7_q;

endmodule
