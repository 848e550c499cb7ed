// Eight map codes to a 64-bit map beat, the last beat of a row padded with zeros
module gmc_map_pack #(
  parameter int LEAVES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LEAVES-1:0] en,
  input  logic              pass_start,
  input  logic              push_enable,
  input  logic              code_valid,
  input  logic [7:0]        code,
  input  logic              code_row_end,
  output logic              push_raw,
  output logic [63:0]       push_data,
  output logic              push_last
);

  localparam int LEAF_CONTROL = 0;
  localparam int LEAF_STAGE22 = 1;

  logic [2:0]       index_q;
  logic [6:0][7:0]  stage22_d;
  logic [6:0][7:0]  stage22_q;

  // codes of the open beat
  always_comb begin
    stage22_d = stage22_q;
    for (int i = 0; i < 7; i++) begin
      if (code_valid && (index_q == 3'(i))) begin
        stage22_d[i] = code;
      end
    end
  end

  gmc_pipe_reg #(.WIDTH(56)) u_stage22 (
    .clk (clk),
    .en  (en[LEAF_STAGE22 +: gmc_pkg::enable_copies(56)]),
    .d   (stage22_d),
    .q   (stage22_q)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      index_q <= '0;
    end else if (en[LEAF_CONTROL] && code_valid) begin
      index_q <= code_row_end ? 3'd0 : index_q + 3'd1;
    end
  end

  // beat out
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (3'(i) == index_q) begin
        push_data[8*i +: 8] = code;
      end else if (3'(i) < index_q) begin
        push_data[8*i +: 8] = stage22_q[i % 7];
      end else begin
        push_data[8*i +: 8] = '0;
      end
    end
  end

  // The enable is left out of the push because the FIFO applies a leaf to each slice.
  assign push_raw = push_enable & code_valid & (code_row_end | (index_q == 3'd7));
  assign push_last = code_row_end;

endmodule
