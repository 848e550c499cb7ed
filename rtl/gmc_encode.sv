// Encode side: region accumulator, min/max, quantizer, map-out packer and FIFO
module gmc_encode #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en_root,
  input  logic                test_enable,
  input  logic [1:0]          pass,
  input  logic                pass_start,
  input  logic                map_drop,
  input  logic                pass_active,
  input  logic [13:0]         width,
  input  logic [13:0]         height,
  input  logic [19:0]         map_min,
  input  logic [19:0]         map_range,
  input  logic [31:0]         recip,
  input  logic                g_valid,
  input  logic [16*LANES-1:0] g_gain,
  input  logic [LANES-1:0]    g_lane_valid,
  input  logic                g_eol,
  input  logic                g_eof,
  output logic                map_out_tvalid,
  input  logic                map_out_tready,
  output logic [63:0]         map_out_tdata,
  output logic                map_out_tlast,
  output logic                stall,
  output logic                guard_ok,
  output logic [19:0]         stat_min,
  output logic [19:0]         stat_max,
  output logic                frame_done
);

  // leaf copies of each unit
  localparam int ACCUM_LEAVES = (LANES == 3) ? 35 : 34;
  localparam int QUANT_LEAVES = 13;
  localparam int PACK_LEAVES = 4;
  localparam int MINMAX_LEAVES = 2;
  localparam int FIFO_LEAVES = 8 * gmc_pkg::enable_copies(65) + 2;
  localparam int LEAVES = ACCUM_LEAVES + QUANT_LEAVES + PACK_LEAVES + MINMAX_LEAVES + FIFO_LEAVES;

  localparam int LEAF_ACCUM = 0;
  localparam int LEAF_QUANT = LEAF_ACCUM + ACCUM_LEAVES;
  localparam int LEAF_PACK = LEAF_QUANT + QUANT_LEAVES;
  localparam int LEAF_MINMAX = LEAF_PACK + PACK_LEAVES;
  localparam int LEAF_FIFO = LEAF_MINMAX + MINMAX_LEAVES;

  logic [LEAVES-1:0] en;

  gmc_enable_tree #(.LEAVES(LEAVES)) u_enable (
    .clk     (clk),
    .en_root (en_root),
    .en_leaf (en)
  );

  logic measure;
  logic encode;

  assign measure = pass == gmc_pkg::PASS_MEASURE;
  assign encode = pass == gmc_pkg::PASS_ENCODE;

  // Per-image constants, one copy for each use so that no register drives many loads.
  logic [19:0] min_q;
  logic [19:0] range_clamp_q;
  logic [19:0] range_offset_q;
  logic [19:0] range_product_q;
  logic        range_zero_q;
  logic [31:0] recip_q;

  always_ff @(posedge clk) begin
    if (pass_start) begin
      min_q <= map_min;
      range_clamp_q <= map_range;
      range_offset_q <= map_range;
      range_product_q <= map_range;
      range_zero_q <= map_range == 20'd0;
      recip_q <= recip;
    end
  end

  // accumulator clock, stopped in a verify pass except on its start edge
  // The start edge clears every valid bit and position of the accumulator, which
  // then holds that cleared state, as it would with the clock running, since no
  // beat reaches it in a verify pass. The enable tree stays on clk.
  logic accum_verify;
  logic accum_clk;

  assign accum_verify = pass_active & (pass == gmc_pkg::PASS_VERIFY);

  gmc_clock_gate u_accum_clock_gate (
    .clk         (clk),
    .enable      (~accum_verify | pass_start | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (accum_clk)
  );

  // Read only by assertions, so synthesis removes it. It starts at 0 to keep the
  // assertions quiet in a random start state until the domain's reset arrives.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge accum_clk) begin
    if (reset_seen_q && rst_n && !test_enable) begin
      accum_clock_stopped: assert (pass_start || !(pass_active && pass == gmc_pkg::PASS_VERIFY));
    end
  end

  // The accumulator clock must also rise on every pass start and every edge in
  // reset. A flop on accum_clk toggles, and the free clock checks the toggle one
  // edge later.
  logic accum_toggle_q = 1'b0;
  logic accum_toggle_last_q = 1'b0;
  logic accum_edge_due_q = 1'b0;

  always_ff @(posedge accum_clk) begin
    accum_toggle_q <= ~accum_toggle_q;
  end

  always_ff @(posedge clk) begin
    accum_toggle_last_q <= accum_toggle_q;
    accum_edge_due_q <= reset_seen_q && !test_enable && (pass_start || !rst_n);
  end

  always_ff @(posedge clk) begin
    if (accum_edge_due_q) begin
      accum_clock_running: assert (accum_toggle_q != accum_toggle_last_q);
    end
  end

  // region sums
  logic        sum_valid;
  logic [19:0] sum;
  logic        sum_row_end;
  logic        frame_summed;

  gmc_accum #(.LANES(LANES), .LEAVES(ACCUM_LEAVES)) u_accum (
    .clk           (accum_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .en            (en[LEAF_ACCUM +: ACCUM_LEAVES]),
    .pass_start    (pass_start),
    .active        (pass_active & (measure | encode)),
    .g_valid       (g_valid),
    .g_gain        (g_gain),
    .g_lane_valid  (g_lane_valid),
    .g_eol         (g_eol),
    .g_eof         (g_eof),
    .sum_valid     (sum_valid),
    .sum           (sum),
    .sum_row_end   (sum_row_end),
    .frame_summed  (frame_summed)
  );

  // measure statistics
  gmc_minmax u_minmax (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .en          (en[LEAF_MINMAX +: MINMAX_LEAVES]),
    .pass_start  (pass_start),
    .update      (sum_valid & measure),
    .value       (sum),
    .minimum     (stat_min),
    .maximum     (stat_max)
  );

  // map codes
  logic       code_valid;
  logic [7:0] code;
  logic       code_row_end;

  gmc_quant #(.LEAVES(QUANT_LEAVES)) u_quant (
    .clk            (clk),
    .rst_n          (rst_n),
    .en             (en[LEAF_QUANT +: QUANT_LEAVES]),
    .in_valid       (sum_valid),
    .in_sum         (sum),
    .in_row_end     (sum_row_end),
    .min_value      (min_q),
    .range_clamp    (range_clamp_q),
    .range_offset   (range_offset_q),
    .range_product  (range_product_q),
    .range_zero     (range_zero_q),
    .recip          (recip_q),
    .code_valid     (code_valid),
    .code           (code),
    .code_row_end   (code_row_end)
  );

  // map beats
  logic        push_raw;
  logic [63:0] push_data;
  logic        push_last;
  logic        all_pushed;

  gmc_map_pack #(.LEAVES(PACK_LEAVES)) u_pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .en           (en[LEAF_PACK +: PACK_LEAVES]),
    .pass_start   (pass_start),
    .push_enable  (encode),
    .code_valid   (code_valid),
    .code         (code),
    .code_row_end (code_row_end),
    .push_raw     (push_raw),
    .push_data    (push_data),
    .push_last    (push_last)
  );

  gmc_map_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (en[LEAF_FIFO +: FIFO_LEAVES]),
    .pass_start (pass_start),
    .drop       (map_drop),
    .encode     (encode),
    .width      (width),
    .height     (height),
    .push_raw   (push_raw),
    .push_data  (push_data),
    .push_last  (push_last),
    .tvalid     (map_out_tvalid),
    .tready     (map_out_tready),
    .tdata      (map_out_tdata),
    .tlast      (map_out_tlast),
    .stall      (stall),
    .guard_ok   (guard_ok),
    .all_pushed (all_pushed)
  );

  assign frame_done = frame_summed & (~encode | all_pushed);

endmodule
