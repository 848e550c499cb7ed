// Luma error of every pixel against the HDR luma, with the largest error and a
// 16-bin histogram of the pass. The last stage is a tally that takes the pipeline
// enable as data, so the statistics registers add a beat exactly once.
module gmc_compare #(
  parameter  int LANES  = 2,
  localparam int LEAVES = gmc_pkg::enable_copies(24 * LANES) + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LEAVES-1:0]       en,
  input  logic                    start,

  input  logic [LANES-1:0]        pred_lane_valid,
  input  logic                    pred_eof,
  input  logic [LANES-1:0][30:0]  pred,
  input  logic [LANES-1:0][16:0]  luma_hdr,

  output logic [23:0]             max_error,
  output logic [16*27-1:0]        hist,
  output logic                    frame_done
);

  localparam int BINS = 16;
  localparam int WIDTH1 = 24 * LANES;
  localparam int LEAF1 = 0;
  localparam int LEAF_CONTROL = LEAF1 + gmc_pkg::enable_copies(WIDTH1);

  // stage 1: error
  logic [WIDTH1-1:0]       stage1_d;
  logic [WIDTH1-1:0]       stage1;
  logic [LANES-1:0][23:0]  error;
  logic [LANES-1:0][23:0]  error_1;
  logic [LANES-1:0]        valid1_q;
  logic                    eof1_q;

  for (genvar k = 0; k < LANES; k++) begin : g_error
    logic [24:0] low;
    logic [24:0] target;
    logic [24:0] distance;

    // A prediction of 2^25 or more is at least 2^24 from any luma, so we saturate it
    // from its upper bits and subtract only the low 25.
    assign low = pred[k][24:0];
    assign target = 25'(luma_hdr[k]);
    assign distance = (low >= target) ? low - target : target - low;
    assign error[k] = ((|pred[k][30:25]) || distance[24]) ? 24'hffffff : distance[23:0];
  end

  assign stage1_d = error;

  gmc_pipe_reg #(.WIDTH(WIDTH1)) stage1_q (
    .clk (clk),
    .en  (en[LEAF_CONTROL-1:LEAF1]),
    .d   (stage1_d),
    .q   (stage1)
  );

  assign error_1 = stage1;

  // tally of one beat
  logic [LANES-1:0][3:0] bin;

  for (genvar k = 0; k < LANES; k++) begin : g_bin
    always_comb begin
      bin[k] = 4'd15;
      if (~|error_1[k][23:14]) begin
        bin[k] = 4'd0;
        for (int i = 0; i < 14; i++) begin
          if (error_1[k][i]) begin
            bin[k] = 4'(i + 1);
          end
        end
      end
    end
  end

  logic                        tally_valid_q;
  logic                        tally_eof_q;
  logic [BINS-1:0][1:0]        tally_count_q;
  logic [23:0]                 tally_max_q;
  logic [BINS-1:0][1:0]        count;
  logic [23:0]                 beat_max;

  always_comb begin
    count = '0;
    beat_max = '0;
    for (int k = 0; k < LANES; k++) begin
      if (valid1_q[k]) begin
        count[bin[k]] = count[bin[k]] + 2'd1;
        if (error_1[k] > beat_max) begin
          beat_max = error_1[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= '0;
      eof1_q <= 1'b0;
      tally_valid_q <= 1'b0;
      tally_eof_q <= 1'b0;
    end else begin
      if (en[LEAF_CONTROL]) begin
        valid1_q <= pred_lane_valid;
        eof1_q <= pred_eof;
      end
      tally_valid_q <= en[LEAF_CONTROL] && (|valid1_q);
      tally_eof_q <= en[LEAF_CONTROL] && (|valid1_q) && eof1_q;
    end
  end

  always_ff @(posedge clk) begin
    tally_count_q <= count;
    tally_max_q <= beat_max;
  end

  // statistics of the pass
  logic [23:0]            max_error_q;
  logic [BINS-1:0][26:0]  hist_q;
  logic                   frame_done_q;

  always_ff @(posedge clk) begin
    if (start) begin
      max_error_q <= '0;
      hist_q <= '0;
    end else if (tally_valid_q) begin
      if (tally_max_q > max_error_q) begin
        max_error_q <= tally_max_q;
      end
      for (int i = 0; i < BINS; i++) begin
        hist_q[i] <= hist_q[i] + 27'(tally_count_q[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      frame_done_q <= 1'b0;
    end else if (tally_eof_q) begin
      frame_done_q <= 1'b1;
    end
  end

  assign max_error = max_error_q;
  assign hist = hist_q;
  assign frame_done = frame_done_q;

endmodule
