// Input unit: two skid buffers and the pixel input register (stage 0).
// Stage 0 takes one HDR and one SDR beat together and counts beats and lines
// from WIDTH and HEIGHT, checking tuser and tlast against the count. Each port
// keeps its own count so that it closes after the frame's last beat, and it
// takes that last beat only once the encode unit reports room for every map
// beat still to come (and, in a verify pass, every map row is loaded). After
// the last port beat nothing in the block may stall.
module gmc_input #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en_root,
  input  logic [1:0]          pass,
  input  logic                pass_start,
  input  logic                pass_active,
  input  logic [13:0]         width,
  input  logic [13:0]         height,
  input  logic [11:0]         rows_loaded,
  input  logic                guard_ok,

  input  logic                hdr_tvalid,
  output logic                hdr_ready,
  input  logic [48*LANES-1:0] hdr_tdata,
  input  logic                hdr_tuser,
  input  logic                hdr_tlast,
  input  logic                sdr_tvalid,
  output logic                sdr_ready,
  input  logic [36*LANES-1:0] sdr_tdata,
  input  logic                sdr_tuser,
  input  logic                sdr_tlast,

  output logic                s0_valid,
  output logic [48*LANES-1:0] s0_hdr,
  output logic [36*LANES-1:0] s0_sdr,
  output logic [LANES-1:0]    s0_lane_valid,
  output logic                s0_eol,
  output logic                s0_eof,
  output logic                last_accepted,
  output logic                frame_taken,
  output logic [3:0]          frame_errors,
  output logic [26:0]         pixel_count
);

  localparam int HDR_BITS = 48 * LANES;
  localparam int SDR_BITS = 36 * LANES;
  localparam int DATA_BITS = HDR_BITS + SDR_BITS;
  localparam int DATA_LEAVES = gmc_pkg::enable_copies(DATA_BITS);
  localparam int HDR_SKID_LEAVES = gmc_pkg::enable_copies(2 * (HDR_BITS + 2)) + 1;
  localparam int SDR_SKID_LEAVES = gmc_pkg::enable_copies(2 * (SDR_BITS + 2)) + 1;
  localparam int PIXEL_LEAVES = gmc_pkg::enable_copies(27);

  localparam int HDR_SKID_LEAF = DATA_LEAVES;
  localparam int SDR_SKID_LEAF = HDR_SKID_LEAF + HDR_SKID_LEAVES;
  localparam int BEAT_LEAF = SDR_SKID_LEAF + SDR_SKID_LEAVES;
  localparam int LINE_LEAF = BEAT_LEAF + 1;
  localparam int PIXEL_LEAF = LINE_LEAF + 1;
  localparam int FLAG_LEAF = PIXEL_LEAF + PIXEL_LEAVES;
  localparam int LEAVES = FLAG_LEAF + 1;

  // enable tree
  logic [LEAVES-1:0] en_leaf;

  gmc_enable_tree #(
    .LEAVES(LEAVES)
  ) u_enable_tree (
    .clk(clk),
    .en_root(en_root),
    .en_leaf(en_leaf)
  );

  // frame constants, held while a pass runs
  logic [12:0]      last_beat_q;
  logic [12:0]      last_line_q;
  logic [LANES-1:0] last_mask_q;
  logic [10:0]      last_row_q;
  logic [11:0]      rows_total_q;
  logic [13:0]      width_tail;

  function automatic logic [12:0] last_beat_of(input logic [13:0] pixels);
    logic [31:0] beats;
    case (LANES)
      1: beats = 32'(pixels);
      2: beats = 32'(pixels + 14'd1) >> 1;
      // division by three as a multiply, exact below 2^17
      default: beats = (32'(pixels + 14'd2) * 32'd43691) >> 17;
    endcase
    return 13'(beats - 32'd1);
  endfunction

  assign width_tail = width - 14'(LANES * last_beat_q);

  always_ff @(posedge clk) begin
    last_beat_q <= last_beat_of(width);
    last_line_q <= 13'(height - 14'd1);
    last_row_q <= 11'((height >> 2) - 14'd1);
    rows_total_q <= 12'(height >> 2);
    for (int k = 0; k < LANES; k++) begin
      last_mask_q[k] <= (14'(k) < width_tail);
    end
  end

  // map rows and guard for the frame's last beat
  logic last_ok;

  assign last_ok = guard_ok && ((pass != gmc_pkg::PASS_VERIFY) || (rows_loaded >= rows_total_q));

  // HDR port count
  logic [12:0] hdr_port_beat_q;
  logic [12:0] hdr_port_line_q;
  logic        hdr_port_last_q;
  logic        hdr_port_done_q;
  logic        hdr_port_accept;
  logic [12:0] hdr_port_beat_d;
  logic [12:0] hdr_port_line_d;
  logic        hdr_port_last_d;
  logic        hdr_port_done_d;
  logic        hdr_open;

  assign hdr_port_accept = hdr_tvalid && hdr_ready;

  always_comb begin
    hdr_port_beat_d = hdr_port_beat_q;
    hdr_port_line_d = hdr_port_line_q;
    hdr_port_last_d = hdr_port_last_q;
    hdr_port_done_d = hdr_port_done_q;
    if (hdr_port_accept) begin
      if (hdr_port_beat_q == last_beat_q) begin
        hdr_port_beat_d = '0;
        hdr_port_line_d = hdr_port_line_q + 1'b1;
      end else begin
        hdr_port_beat_d = hdr_port_beat_q + 1'b1;
      end
      hdr_port_last_d = (hdr_port_beat_d == last_beat_q) && (hdr_port_line_d == last_line_q);
      hdr_port_done_d = hdr_port_last_q;
    end
  end

  assign hdr_open = pass_active && !pass_start && !hdr_port_done_d && (!hdr_port_last_d || last_ok);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      hdr_port_beat_q <= '0;
      hdr_port_line_q <= '0;
      hdr_port_last_q <= 1'b0;
      hdr_port_done_q <= 1'b0;
    end else begin
      hdr_port_beat_q <= hdr_port_beat_d;
      hdr_port_line_q <= hdr_port_line_d;
      hdr_port_last_q <= hdr_port_last_d;
      hdr_port_done_q <= hdr_port_done_d;
    end
  end

  // SDR port count
  logic [12:0] sdr_port_beat_q;
  logic [12:0] sdr_port_line_q;
  logic        sdr_port_last_q;
  logic        sdr_port_done_q;
  logic        sdr_port_accept;
  logic [12:0] sdr_port_beat_d;
  logic [12:0] sdr_port_line_d;
  logic        sdr_port_last_d;
  logic        sdr_port_done_d;
  logic        sdr_open;

  assign sdr_port_accept = sdr_tvalid && sdr_ready;

  always_comb begin
    sdr_port_beat_d = sdr_port_beat_q;
    sdr_port_line_d = sdr_port_line_q;
    sdr_port_last_d = sdr_port_last_q;
    sdr_port_done_d = sdr_port_done_q;
    if (sdr_port_accept) begin
      if (sdr_port_beat_q == last_beat_q) begin
        sdr_port_beat_d = '0;
        sdr_port_line_d = sdr_port_line_q + 1'b1;
      end else begin
        sdr_port_beat_d = sdr_port_beat_q + 1'b1;
      end
      sdr_port_last_d = (sdr_port_beat_d == last_beat_q) && (sdr_port_line_d == last_line_q);
      sdr_port_done_d = sdr_port_last_q;
    end
  end

  assign sdr_open = pass_active && !pass_start && !sdr_port_done_d && (!sdr_port_last_d || last_ok);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      sdr_port_beat_q <= '0;
      sdr_port_line_q <= '0;
      sdr_port_last_q <= 1'b0;
      sdr_port_done_q <= 1'b0;
    end else begin
      sdr_port_beat_q <= sdr_port_beat_d;
      sdr_port_line_q <= sdr_port_line_d;
      sdr_port_last_q <= sdr_port_last_d;
      sdr_port_done_q <= sdr_port_done_d;
    end
  end

  assign last_accepted = hdr_port_done_q && sdr_port_done_q;

  // skid buffers, tuser and tlast above the data
  logic                hdr_head_valid;
  logic [HDR_BITS+1:0] hdr_head;
  logic                sdr_head_valid;
  logic [SDR_BITS+1:0] sdr_head;
  logic                take_raw;

  gmc_skid #(
    .WIDTH(HDR_BITS + 2)
  ) u_hdr_skid (
    .clk(clk),
    .rst_n(rst_n),
    .en(en_leaf[HDR_SKID_LEAF +: HDR_SKID_LEAVES]),
    .open(hdr_open),
    .in_valid(hdr_tvalid),
    .in_ready(hdr_ready),
    .in_data({hdr_tuser, hdr_tlast, hdr_tdata}),
    .out_valid(hdr_head_valid),
    .out_pop(take_raw),
    .out_data(hdr_head)
  );

  gmc_skid #(
    .WIDTH(SDR_BITS + 2)
  ) u_sdr_skid (
    .clk(clk),
    .rst_n(rst_n),
    .en(en_leaf[SDR_SKID_LEAF +: SDR_SKID_LEAVES]),
    .open(sdr_open),
    .in_valid(sdr_tvalid),
    .in_ready(sdr_ready),
    .in_data({sdr_tuser, sdr_tlast, sdr_tdata}),
    .out_valid(sdr_head_valid),
    .out_pop(take_raw),
    .out_data(sdr_head)
  );

  // frame position of the next beat into stage 0
  logic [12:0] beat_q;
  logic [12:0] line_q;
  logic        at_eol_q;
  logic        at_last_q;
  logic [10:0] need_row_q;
  logic        taken_q;
  logic        rows_ok;
  logic [12:0] beat_d;
  logic [12:0] line_d;
  logic [11:0] need_row_next;

  // line y needs map rows up to (2y + 5) >> 3, the lower neighbour of its bilinear pair
  assign need_row_next = 12'((14'(line_d) * 14'd2 + 14'd5) >> 3);

  assign rows_ok = (pass != gmc_pkg::PASS_VERIFY) || (rows_loaded > 12'(need_row_q));

  // The take leaves out the pipeline enable, and each group of registers below ANDs in
  // a leaf of its own, because one enabled take would put a leaf on both skid buffers.
  assign take_raw = hdr_head_valid && sdr_head_valid && pass_active && !taken_q && rows_ok && (!at_last_q || last_ok);

  always_comb begin
    beat_d = beat_q + 1'b1;
    line_d = line_q;
    if (at_eol_q) begin
      beat_d = '0;
      line_d = line_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      beat_q <= '0;
      at_eol_q <= 1'b0;
      at_last_q <= 1'b0;
      taken_q <= 1'b0;
    end else if (en_leaf[BEAT_LEAF] && take_raw) begin
      beat_q <= beat_d;
      at_eol_q <= (beat_d == last_beat_q);
      at_last_q <= (beat_d == last_beat_q) && (line_d == last_line_q);
      taken_q <= at_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      line_q <= '0;
      need_row_q <= '0;
    end else if (en_leaf[LINE_LEAF] && take_raw) begin
      line_q <= line_d;
      if (need_row_next > 12'(last_row_q)) begin
        need_row_q <= last_row_q;
      end else begin
        need_row_q <= 11'(need_row_next);
      end
    end
  end

  assign frame_taken = taken_q;

  // The frame's last beat must reach stage 0 on the edge after the later port takes it,
  // so that the pass's done count holds whatever the traffic was.
  logic last_accepted_q;

  always_ff @(posedge clk) begin
    last_accepted_q <= rst_n && !pass_start && last_accepted;
  end

  // assertions only, set by the first reset
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && rst_n && !pass_start && last_accepted_q) begin
      last_take: assert (taken_q);
    end
  end

  // framing checks and pixel count
  logic        first_beat;
  logic [3:0]  errors_q;
  logic [26:0] pixels_q;
  logic [26:0] pixels_d;
  logic [1:0]  lanes_taken;

  assign first_beat = (beat_q == '0) && (line_q == '0);

  always_comb begin
    lanes_taken = '0;
    for (int k = 0; k < LANES; k++) begin
      if (!at_eol_q || last_mask_q[k]) begin
        lanes_taken = lanes_taken + 1'b1;
      end
    end
  end

  assign pixels_d = pixels_q + 27'(lanes_taken);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      errors_q <= '0;
    end else if (en_leaf[BEAT_LEAF] && take_raw) begin
      errors_q[0] <= errors_q[0] || (hdr_head[HDR_BITS+1] != first_beat);
      errors_q[1] <= errors_q[1] || (hdr_head[HDR_BITS] != at_eol_q);
      errors_q[2] <= errors_q[2] || (sdr_head[SDR_BITS+1] != first_beat);
      errors_q[3] <= errors_q[3] || (sdr_head[SDR_BITS] != at_eol_q);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 27; i++) begin
      if (!rst_n || pass_start) begin
        pixels_q[i] <= 1'b0;
      end else if (en_leaf[PIXEL_LEAF + i / gmc_pkg::ENABLE_FANOUT] && take_raw) begin
        pixels_q[i] <= pixels_d[i];
      end
    end
  end

  assign frame_errors = errors_q;
  assign pixel_count = pixels_q;

  // stage 0, the pixel input register
  logic [DATA_BITS-1:0] stage0_q;
  logic                 stage0_valid_q;
  logic [LANES+1:0]     stage0_flags_q;
  logic [DATA_BITS-1:0] stage0_d;
  logic [LANES-1:0]     lane_mask;

  assign stage0_d = {sdr_head[SDR_BITS-1:0], hdr_head[HDR_BITS-1:0]};
  assign lane_mask = at_eol_q ? last_mask_q : {LANES{1'b1}};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DATA_BITS; i++) begin
      if (en_leaf[i / gmc_pkg::ENABLE_FANOUT]) begin
        stage0_q[i] <= stage0_d[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid_q <= 1'b0;
      stage0_flags_q <= '0;
    end else if (en_leaf[FLAG_LEAF]) begin
      stage0_valid_q <= take_raw;
      stage0_flags_q <= {lane_mask, at_eol_q, at_last_q};
    end
  end

  assign s0_valid = stage0_valid_q;
  assign s0_hdr = stage0_q[HDR_BITS-1:0];
  assign s0_sdr = stage0_q[DATA_BITS-1:HDR_BITS];
  assign s0_lane_valid = stage0_flags_q[LANES+1:2];
  assign s0_eol = stage0_flags_q[1];
  assign s0_eof = stage0_flags_q[0];

endmodule
