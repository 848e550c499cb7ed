// Smallest and largest region sum of a measure pass, on a gated clock
module gmc_minmax (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  en,
  input  logic        pass_start,
  input  logic        update,
  input  logic [19:0] value,
  output logic [19:0] minimum,
  output logic [19:0] maximum
);

  logic        gated_clk;
  logic        update_minimum;
  logic        update_maximum;
  logic        below;
  logic        above;
  logic [19:0] minimum_q;
  logic [19:0] maximum_q;

  // one leaf of the enable for each statistic
  assign update_minimum = en[0] & update;
  assign update_maximum = en[1] & update;

  // open in reset so that the reset reaches the statistics
  gmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (update_minimum | pass_start | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign below = signed'(value) < signed'(minimum_q);
  assign above = signed'(value) > signed'(maximum_q);

  always_ff @(posedge gated_clk) begin
    if (!rst_n || pass_start) begin
      minimum_q <= 20'h7FFFF;
    end else if (update_minimum && below) begin
      minimum_q <= value;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || pass_start) begin
      maximum_q <= 20'h80000;
    end else if (update_maximum && above) begin
      maximum_q <= value;
    end
  end

  assign minimum = minimum_q;
  assign maximum = maximum_q;

  // Read only by assertions, so synthesis removes it. It starts at 0 to keep the
  // assertions quiet in a random start state until the domain's reset arrives.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // statistics clock only for an update, a pass start or in reset
  always_ff @(posedge gated_clk) begin
    if (reset_seen_q && !test_enable) begin
      statistics_clock_stopped: assert (!rst_n || pass_start || update);
    end
  end

endmodule
