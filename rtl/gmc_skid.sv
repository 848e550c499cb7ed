// Skid buffer for one stream: a small shifting FIFO with tready from a flop.
// The head entry always sits in entry 0, so the consumer reads it without a mux.
// The ready flop is computed from the next fill level, so a full buffer never
// takes a beat and a buffer of two entries sustains one beat per cycle. The
// producer side may also be closed by `open`, which is sampled one cycle ahead
// like the fill level.
module gmc_skid #(
  parameter  int WIDTH = 8,
  parameter  int DEPTH = 2,
  localparam int DATA_LEAVES = gmc_pkg::enable_copies(DEPTH * WIDTH),
  localparam int LEAVES = DATA_LEAVES + 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LEAVES-1:0] en,
  input  logic              open,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WIDTH-1:0]  in_data,
  output logic              out_valid,
  input  logic              out_pop,
  output logic [WIDTH-1:0]  out_data
);

  localparam int COUNT_BITS = 4;
  localparam int LEAF_CONTROL = DATA_LEAVES;

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [COUNT_BITS-1:0]       count_q;
  logic                        ready_q;
  logic                        push;
  logic                        pop;
  logic [COUNT_BITS-1:0]       count_d;

  // The consumer's pop comes without the pipeline enable. Every slice of 24 entry
  // bits and the fill level AND in a leaf of their own, so no leaf holds both entries.
  logic [DATA_LEAVES-1:0]                  slice_pop;
  logic [DATA_LEAVES-1:0][COUNT_BITS-1:0]  slice_write_index;

  assign push = in_valid && ready_q;
  assign pop = en[LEAF_CONTROL] && out_pop && (count_q != '0);

  always_comb begin
    for (int slice = 0; slice < DATA_LEAVES; slice++) begin
      slice_pop[slice] = en[slice] && out_pop && (count_q != '0);
      slice_write_index[slice] = slice_pop[slice] ? count_q - 1'b1 : count_q;
    end
  end

  always_comb begin
    count_d = count_q;
    if (push && !pop) begin
      count_d = count_q + 1'b1;
    end else if (pop && !push) begin
      count_d = count_q - 1'b1;
    end
  end

  // fill level and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      count_q <= count_d;
      ready_q <= open && (count_d < COUNT_BITS'(DEPTH));
    end
  end

  // The free slot after the last beat loads the port data whether or not a
  // beat moves, which keeps tvalid off the wide data enables.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int b = 0; b < WIDTH; b++) begin
        if (slice_write_index[(i * WIDTH + b) / gmc_pkg::ENABLE_FANOUT] == COUNT_BITS'(i)) begin
          entry_q[i][b] <= in_data[b];
        end else if (slice_pop[(i * WIDTH + b) / gmc_pkg::ENABLE_FANOUT] && (COUNT_BITS'(i + 1) < count_q)) begin
          entry_q[i][b] <= entry_q[(i + 1) % DEPTH][b];
        end
      end
    end
  end

  assign in_ready = ready_q;
  assign out_valid = (count_q != '0);
  assign out_data = entry_q[0];

endmodule
