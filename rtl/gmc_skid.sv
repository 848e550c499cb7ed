// Skid buffer for one stream: a small shifting FIFO with tready from a flop.
// The head entry always sits in entry 0, so the consumer reads it without a mux.
// The ready flop is computed from the next fill level, so a full buffer never
// takes a beat and a buffer of two entries sustains one beat per cycle. The
// producer side may also be closed by `open`, which is sampled one cycle ahead
// like the fill level.
module gmc_skid #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_pop,
  output logic [WIDTH-1:0] out_data
);

  localparam int COUNT_BITS = 4;

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [COUNT_BITS-1:0]       count_q;
  logic                        ready_q;
  logic                        push;
  logic                        pop;
  logic [COUNT_BITS-1:0]       count_d;
  logic [COUNT_BITS-1:0]       write_index;

  assign push = in_valid && ready_q;
  assign pop = out_pop && (count_q != '0);
  assign write_index = pop ? count_q - 1'b1 : count_q;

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
      if (write_index == COUNT_BITS'(i)) begin
        entry_q[i] <= in_data;
      end else if (pop && (COUNT_BITS'(i + 1) < count_q)) begin
        entry_q[i] <= entry_q[(i + 1) % DEPTH];
      end
    end
  end

  assign in_ready = ready_q;
  assign out_valid = (count_q != '0);
  assign out_data = entry_q[0];

endmodule
