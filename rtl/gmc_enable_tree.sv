// Middle and leaf copies of the pipeline enable below one root copy. Every leaf is
// three registers from the decision, so all stages of the block stall on the same edge.
module gmc_enable_tree #(
  parameter int LEAVES = 1
) (
  input  logic              clk,
  input  logic              en_root,
  output logic [LEAVES-1:0] en_leaf
);

  localparam int MIDDLES = gmc_pkg::enable_copies(LEAVES);

  (* keep *) logic [MIDDLES-1:0] en_middle_q;
  (* keep *) logic [LEAVES-1:0] en_leaf_q;

  always_ff @(posedge clk) begin
    en_middle_q <= {MIDDLES{en_root}};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LEAVES; i++) begin
      en_leaf_q[i] <= en_middle_q[i / gmc_pkg::ENABLE_FANOUT];
    end
  end

  assign en_leaf = en_leaf_q;

endmodule
