// Verify path: map rows come in on map_in, are upsampled to a gain per pixel,
// dequantized, turned into a predicted HDR luma by exp2 and compared with the real
// one. The whole unit sits behind one clock gate that is open during a verify pass,
// at its start and in reset. Statistics reach their final value 14 edges after the
// frame's last beat is in stage 0.
module gmc_verify #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  en_root,
  input  logic                  test_enable,
  input  logic [1:0]            pass,
  input  logic                  pass_start,
  input  logic                  pass_active,
  input  logic [13:0]           width,
  input  logic [13:0]           height,
  input  logic [19:0]           map_min,
  input  logic [20:0]           step,

  input  logic                  s0_valid,
  input  logic [LANES-1:0]      s0_lane_valid,
  input  logic                  s0_eol,
  input  logic                  s0_eof,
  input  logic                  y_valid,
  input  logic [17*LANES-1:0]   y_hdr,
  input  logic [13*LANES-1:0]   y_sdr,
  input  logic [LANES-1:0]      y_lane_valid,
  input  logic                  y_eol,
  input  logic                  y_eof,

  input  logic                  map_in_tvalid,
  output logic                  map_in_ready,
  input  logic [63:0]           map_in_tdata,
  input  logic                  map_in_tlast,

  output logic [11:0]           rows_loaded,
  output logic                  map_in_eol_err,
  output logic [23:0]           max_error,
  output logic [16*27-1:0]      hist,
  output logic                  frame_done
);

  // enable leaves of each part
  localparam int LUMA_WIDTH = 30 * LANES;
  localparam int HDR_WIDTH = 17 * LANES;
  localparam int UPSAMPLE_LEAVES = gmc_pkg::enable_copies(10 * LANES + 2) +
                                   gmc_pkg::enable_copies(34 * LANES + 2) +
                                   gmc_pkg::enable_copies(22 * LANES + 2) +
                                   gmc_pkg::enable_copies(14 * LANES) + 1;
  localparam int DEQUANT_LEAVES = gmc_pkg::enable_copies(74 * LANES) +
                                  gmc_pkg::enable_copies(19 * LANES) + 1;
  localparam int EXP2_LEAVES = gmc_pkg::enable_copies(75 * LANES) +
                               gmc_pkg::enable_copies(49 * LANES) +
                               gmc_pkg::enable_copies(22 * LANES) +
                               gmc_pkg::enable_copies(67 * LANES) +
                               gmc_pkg::enable_copies(31 * LANES) + 1;
  localparam int COMPARE_LEAVES = gmc_pkg::enable_copies(24 * LANES) + 1;
  localparam int LUMA_LEAVES = 7 * gmc_pkg::enable_copies(LUMA_WIDTH) +
                               2 * gmc_pkg::enable_copies(HDR_WIDTH);
  localparam int UPSAMPLE_LEAF = 0;
  localparam int DEQUANT_LEAF = UPSAMPLE_LEAF + UPSAMPLE_LEAVES;
  localparam int EXP2_LEAF = DEQUANT_LEAF + DEQUANT_LEAVES;
  localparam int COMPARE_LEAF = EXP2_LEAF + EXP2_LEAVES;
  localparam int LUMA_LEAF = COMPARE_LEAF + COMPARE_LEAVES;
  localparam int LEAVES = LUMA_LEAF + LUMA_LEAVES;

  // clock gate
  logic verify_active;
  logic verify_start;
  logic gated_clk;

  assign verify_active = pass_active && (pass == gmc_pkg::PASS_VERIFY);
  assign verify_start = pass_start && (pass == gmc_pkg::PASS_VERIFY);

  gmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (verify_active | verify_start | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Read only by assertions, so synthesis removes it. It starts at 0 to keep the
  // assertions quiet in a random start state until the domain's reset arrives.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // verify clock only in a verify pass, at its start and in reset
  always_ff @(posedge gated_clk) begin
    if (reset_seen_q && !test_enable) begin
      verify_clock_stopped: assert (!rst_n || (pass == gmc_pkg::PASS_VERIFY && (pass_active || pass_start)));
    end
  end

  // enable tree
  logic [LEAVES-1:0] en_leaf;

  gmc_enable_tree #(.LEAVES(LEAVES)) u_enable_tree (
    .clk     (gated_clk),
    .en_root (en_root),
    .en_leaf (en_leaf)
  );

  // frame geometry
  logic [10:0] column_last_q;
  logic [10:0] row_last_q;
  logic [11:0] row_count_q;
  logic [7:0]  word_last_q;
  logic [12:0] line_last_q;
  logic [11:0] column_count;

  assign column_count = width[13:2];

  always_ff @(posedge gated_clk) begin
    column_last_q <= 11'(column_count - 12'd1);
    row_last_q <= 11'(height[13:2] - 12'd1);
    row_count_q <= height[13:2];
    word_last_q <= 8'((column_count - 12'd1) >> 3);
    line_last_q <= 13'(height - 14'd1);
  end

  // map rows
  logic [11:0]       rows_written;
  logic [11:0]       rows_written_next;
  logic [11:0]       row_release;
  logic [2:0]        read_enable;
  logic [7:0]        read_address;
  logic [2:0][63:0]  read_data;

  gmc_map_in u_map_in (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .start          (verify_start),
    .active         (verify_active),
    .row_count      (row_count_q),
    .word_last      (word_last_q),
    .row_release    (row_release),
    .map_in_tvalid  (map_in_tvalid),
    .map_in_ready   (map_in_ready),
    .map_in_tdata   (map_in_tdata),
    .map_in_tlast   (map_in_tlast),
    .rows_written   (rows_written),
    .rows_written_next (rows_written_next),
    .rows_loaded    (rows_loaded),
    .map_in_eol_err (map_in_eol_err),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  // upsampling
  logic [LANES-1:0]        scaled_lane_valid;
  logic                    scaled_eof;
  logic [LANES-1:0][13:0]  scaled;

  gmc_upsample #(.LANES(LANES)) u_upsample (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .en                (en_leaf[UPSAMPLE_LEAF +: UPSAMPLE_LEAVES]),
    .start             (verify_start),
    .column_last       (column_last_q),
    .row_last          (row_last_q),
    .word_last         (word_last_q),
    .line_last         (line_last_q),
    .rows_written      (rows_written),
    .rows_written_next (rows_written_next),
    .row_release       (row_release),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .s0_valid          (s0_valid),
    .s0_lane_valid     (s0_lane_valid),
    .s0_eol            (s0_eol),
    .s0_eof            (s0_eof),
    .scaled_lane_valid (scaled_lane_valid),
    .scaled_eof        (scaled_eof),
    .scaled            (scaled)
  );

  // dequantizing
  logic [LANES-1:0]        gain_lane_valid;
  logic                    gain_eof;
  logic [LANES-1:0][18:0]  gain_unclamped;

  gmc_dequant #(.LANES(LANES)) u_dequant (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .en                (en_leaf[DEQUANT_LEAF +: DEQUANT_LEAVES]),
    .start             (verify_start),
    .map_min           (map_min),
    .step              (step),
    .scaled_lane_valid (scaled_lane_valid),
    .scaled_eof        (scaled_eof),
    .scaled            (scaled),
    .gain_lane_valid   (gain_lane_valid),
    .gain_eof          (gain_eof),
    .gain_unclamped    (gain_unclamped)
  );

  // luma delay from stage 2 to the exp2 product (stage 9) and the compare (stage 11)
  logic [11:2][LUMA_WIDTH-1:0] luma;
  logic [LANES-1:0][12:0]      luma_sdr;
  logic [LANES-1:0][16:0]      luma_hdr;

  assign luma[2] = {y_sdr, y_hdr};

  for (genvar s = 3; s <= 11; s++) begin : g_luma
    localparam int WIDTH = (s <= 9) ? LUMA_WIDTH : HDR_WIDTH;
    localparam int LEAF = LUMA_LEAF + ((s <= 9) ? (s - 3) * gmc_pkg::enable_copies(LUMA_WIDTH) :
                          7 * gmc_pkg::enable_copies(LUMA_WIDTH) + (s - 10) * gmc_pkg::enable_copies(HDR_WIDTH));

    gmc_pipe_reg #(.WIDTH(WIDTH)) stage_q (
      .clk (gated_clk),
      .en  (en_leaf[LEAF +: gmc_pkg::enable_copies(WIDTH)]),
      .d   (luma[s - 1][WIDTH-1:0]),
      .q   (luma[s][WIDTH-1:0])
    );

    if (WIDTH < LUMA_WIDTH) begin : g_tie
      assign luma[s][LUMA_WIDTH-1:WIDTH] = '0;
    end
  end

  assign luma_sdr = luma[9][LUMA_WIDTH-1:HDR_WIDTH];
  assign luma_hdr = luma[11][HDR_WIDTH-1:0];

  // exp2
  logic [LANES-1:0]        pred_lane_valid;
  logic                    pred_eof;
  logic [LANES-1:0][30:0]  pred;

  gmc_exp2 #(.LANES(LANES)) u_exp2 (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .en              (en_leaf[EXP2_LEAF +: EXP2_LEAVES]),
    .gain_lane_valid (gain_lane_valid),
    .gain_eof        (gain_eof),
    .gain_unclamped  (gain_unclamped),
    .luma_sdr        (luma_sdr),
    .pred_lane_valid (pred_lane_valid),
    .pred_eof        (pred_eof),
    .pred            (pred)
  );

  // error statistics
  gmc_compare #(.LANES(LANES)) u_compare (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .en              (en_leaf[COMPARE_LEAF +: COMPARE_LEAVES]),
    .start           (verify_start),
    .pred_lane_valid (pred_lane_valid),
    .pred_eof        (pred_eof),
    .pred            (pred),
    .luma_hdr        (luma_hdr),
    .max_error       (max_error),
    .hist            (hist),
    .frame_done      (frame_done)
  );

  // checks
  // The luma of the front must arrive exactly two edges after its stage-0 beat.
  logic [1:0][LANES+2:0] beat_delay_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_delay_q <= '0;
    end else begin
      beat_delay_q <= {beat_delay_q[0], {s0_valid, s0_valid ? s0_lane_valid : '0, s0_valid & s0_eol, s0_valid & s0_eof}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_seen_q && rst_n && verify_active) begin
      assert (beat_delay_q[1] == {y_valid, y_valid ? y_lane_valid : '0, y_valid & y_eol, y_valid & y_eof});
    end
    if (reset_seen_q && rst_n && verify_start) begin
      assert (width[1:0] == 2'd0 && height[1:0] == 2'd0);
    end
  end

endmodule
