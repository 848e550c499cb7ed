// Bilinear upsampling of the map to one gain code per pixel, scaled by 64. A fetch
// engine walks the map words of every line in order (two rows per line, read in
// the same cycle from two line buffers) and keeps up to three word pairs in a
// queue. Each beat selects its codes from the first two queue entries, which cover
// every column a beat of up to three pixels can need.
module gmc_upsample #(
  parameter  int LANES  = 2,
  localparam int LEAVES = gmc_pkg::enable_copies(10 * LANES + 2) +
                          gmc_pkg::enable_copies(34 * LANES + 2) +
                          gmc_pkg::enable_copies(22 * LANES + 2) +
                          gmc_pkg::enable_copies(14 * LANES) + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic [LEAVES-1:0]       en,
  input  logic                    start,
  input  logic [10:0]             column_last,
  input  logic [10:0]             row_last,
  input  logic [7:0]              word_last,
  input  logic [12:0]             line_last,

  input  logic [11:0]             rows_written,
  input  logic [11:0]             rows_written_next,
  output logic [11:0]             row_release,
  output logic [2:0]              read_enable,
  output logic [7:0]              read_address,
  input  logic [2:0][63:0]        read_data,

  input  logic                    s0_valid,
  input  logic [LANES-1:0]        s0_lane_valid,
  input  logic                    s0_eol,
  input  logic                    s0_eof,

  output logic [LANES-1:0]        scaled_lane_valid,
  output logic                    scaled_eof,
  output logic [LANES-1:0][13:0]  scaled
);

  localparam int DEPTH = 3;

  // leaf slices
  localparam int WIDTH1 = 10 * LANES + 2;
  localparam int WIDTH2 = 34 * LANES + 2;
  localparam int WIDTH3 = 22 * LANES + 2;
  localparam int WIDTH4 = 14 * LANES;
  localparam int LEAF1 = 0;
  localparam int LEAF2 = LEAF1 + gmc_pkg::enable_copies(WIDTH1);
  localparam int LEAF3 = LEAF2 + gmc_pkg::enable_copies(WIDTH2);
  localparam int LEAF4 = LEAF3 + gmc_pkg::enable_copies(WIDTH3);
  localparam int LEAF_CONTROL = LEAF4 + gmc_pkg::enable_copies(WIDTH4);

  // fetch engine
  logic [7:0]   fetch_word_q;
  logic [12:0]  fetch_line_q;
  logic [1:0]   fetch_phase_q;
  logic [10:0]  fetch_row0_q;
  logic [10:0]  fetch_row1_q;
  logic [1:0]   fetch_buffer0_q;
  logic [1:0]   fetch_buffer1_q;
  logic         fetch_done_q;
  logic         read_pending_q;
  logic [1:0]   read_buffer0_q;
  logic [1:0]   read_buffer1_q;
  logic [1:0]   queue_count_q;
  logic [127:0] queue_q [DEPTH];
  logic         issue;
  logic [1:0]   pop;
  logic [127:0] push_data;
  logic         row_ready_q;
  logic         row1_advance;
  logic [10:0]  fetch_row1_next;

  // A read also opens the line buffers' clock gates, so issue is formed from flops
  // within a few gates. The row comparison is therefore made a cycle ahead, on the
  // next values of both counts, and kept in row_ready_q.
  assign issue = !fetch_done_q && !start && row_ready_q &&
                 ({1'b0, queue_count_q} + {1'b0, 1'b0, read_pending_q} < 3'(DEPTH));

  assign row1_advance = issue && (fetch_word_q == word_last) && (fetch_phase_q == 2'd3) && (fetch_row1_q != row_last);
  assign fetch_row1_next = fetch_row1_q + 11'(row1_advance);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      row_ready_q <= 1'b0;
    end else begin
      row_ready_q <= {1'b0, fetch_row1_next} < rows_written_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fetch_word_q <= '0;
      fetch_line_q <= '0;
      fetch_phase_q <= 2'd2;
      fetch_row0_q <= '0;
      fetch_row1_q <= '0;
      fetch_buffer0_q <= '0;
      fetch_buffer1_q <= '0;
      fetch_done_q <= 1'b0;
    end else if (issue) begin
      if (fetch_word_q != word_last) begin
        fetch_word_q <= fetch_word_q + 8'd1;
      end else begin
        fetch_word_q <= '0;
        if (fetch_line_q == line_last) begin
          fetch_done_q <= 1'b1;
        end
        fetch_line_q <= fetch_line_q + 13'd1;
        fetch_phase_q <= fetch_phase_q + 2'd1;

        // The upper row moves down every fourth line, and the lower one stops at the last map row.
        if (fetch_phase_q == 2'd3) begin
          fetch_row0_q <= fetch_row1_q;
          fetch_buffer0_q <= fetch_buffer1_q;
          if (fetch_row1_q != row_last) begin
            fetch_row1_q <= fetch_row1_q + 11'd1;
            fetch_buffer1_q <= (fetch_buffer1_q == 2'd2) ? 2'd0 : fetch_buffer1_q + 2'd1;
          end
        end
      end
    end
  end

  assign read_enable = issue ? ((3'b001 << fetch_buffer0_q) | (3'b001 << fetch_buffer1_q)) : 3'b000;
  assign read_address = fetch_word_q;
  assign row_release = {1'b0, fetch_row0_q};

  // read data capture, whatever the enable
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer0_q <= fetch_buffer0_q;
    read_buffer1_q <= fetch_buffer1_q;
  end

  function automatic logic [63:0] buffer_word(input logic [2:0][63:0] words, input logic [1:0] buffer);
    case (buffer)
      2'd1:    return words[1];
      2'd2:    return words[2];
      default: return words[0];
    endcase
  endfunction

  assign push_data = {buffer_word(read_data, read_buffer1_q), buffer_word(read_data, read_buffer0_q)};

  // word queue
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_q - pop + {1'b0, read_pending_q};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pending_q && (i == int'(queue_count_q) - int'(pop))) begin
        queue_q[i] <= push_data;
      end else if (pop == 2'd1 && i < DEPTH - 1) begin
        queue_q[i] <= queue_q[i + 1];
      end else if (pop == 2'd2 && i < DEPTH - 2) begin
        queue_q[i] <= queue_q[i + 2];
      end
    end
  end

  // beat position
  // The queue and these counters follow the beats, not the pipeline enable. A verify
  // pass never stalls, so the read-ahead relies on the enable staying high; the
  // assertion at the end of the module checks it.
  logic [12:0]             beat_x_q;
  logic [12:0]             line_q;
  logic [7:0]              head_word_q;
  logic [LANES-1:0][11:0]  column0;
  logic [LANES-1:0][11:0]  column1;
  logic [LANES-1:0][3:0]   offset0;
  logic [LANES-1:0][3:0]   offset1;
  logic [LANES-1:0][1:0]   weight_x;
  logic [1:0]              weight_y;
  logic [7:0]              beat_word;
  logic [10:0]             window_base;

  for (genvar k = 0; k < LANES; k++) begin : g_position
    logic [13:0] x;
    logic [11:0] right;

    assign x = {1'b0, beat_x_q} + 14'(k);
    assign right = 12'((x + 14'd2) >> 2);
    assign column0[k] = (right == 12'd0) ? 12'd0 : right - 12'd1;
    assign column1[k] = (right > {1'b0, column_last}) ? {1'b0, column_last} : right;
    assign weight_x[k] = x[1:0] ^ 2'b10;
    assign offset0[k] = 4'(column0[k][10:0] - window_base);
    assign offset1[k] = 4'(column1[k][10:0] - window_base);
  end

  assign beat_word = column0[0][10:3];
  assign window_base = {beat_word, 3'b000};
  assign weight_y = line_q[1:0] ^ 2'b10;

  always_comb begin
    pop = 2'd0;
    if (s0_valid) begin
      if (beat_x_q == '0 && line_q != '0) begin
        pop = 2'(word_last - head_word_q + 8'd1);
      end else begin
        pop = 2'(beat_word - head_word_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      beat_x_q <= '0;
      line_q <= '0;
      head_word_q <= '0;
    end else if (s0_valid) begin
      head_word_q <= beat_word;
      if (s0_eol) begin
        beat_x_q <= '0;
        line_q <= s0_eof ? 13'd0 : line_q + 13'd1;
      end else begin
        beat_x_q <= beat_x_q + 13'(LANES);
      end
    end
  end

  // stage valid bits
  logic [LANES-1:0] valid1_q;
  logic [LANES-1:0] valid2_q;
  logic [LANES-1:0] valid3_q;
  logic [LANES-1:0] valid4_q;
  logic             eof1_q;
  logic             eof2_q;
  logic             eof3_q;
  logic             eof4_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= '0;
      valid2_q <= '0;
      valid3_q <= '0;
      valid4_q <= '0;
      eof1_q <= 1'b0;
      eof2_q <= 1'b0;
      eof3_q <= 1'b0;
      eof4_q <= 1'b0;
    end else if (en[LEAF_CONTROL]) begin
      valid1_q <= s0_valid ? s0_lane_valid : '0;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
      valid4_q <= valid3_q;
      eof1_q <= s0_valid && s0_eof;
      eof2_q <= eof1_q;
      eof3_q <= eof2_q;
      eof4_q <= eof3_q;
    end
  end

  // stage 1: code offsets and weights
  logic [WIDTH1-1:0]      stage1_d;
  logic [WIDTH1-1:0]      stage1;
  logic [LANES-1:0][3:0]  offset0_1;
  logic [LANES-1:0][3:0]  offset1_1;
  logic [LANES-1:0][1:0]  weight_x_1;
  logic [1:0]             weight_y_1;

  assign stage1_d = {weight_y, weight_x, offset1, offset0};

  gmc_pipe_reg #(.WIDTH(WIDTH1)) stage1_q (
    .clk (clk),
    .en  (en[LEAF2-1:LEAF1]),
    .d   (stage1_d),
    .q   (stage1)
  );

  assign {weight_y_1, weight_x_1, offset1_1, offset0_1} = stage1;

  // stage 2: codes of the four neighbours
  logic [WIDTH2-1:0]      stage2_d;
  logic [WIDTH2-1:0]      stage2;
  logic [127:0]           window0;
  logic [127:0]           window1;
  logic [LANES-1:0][7:0]  code00;
  logic [LANES-1:0][7:0]  code01;
  logic [LANES-1:0][7:0]  code10;
  logic [LANES-1:0][7:0]  code11;
  logic [LANES-1:0][7:0]  code00_2;
  logic [LANES-1:0][7:0]  code01_2;
  logic [LANES-1:0][7:0]  code10_2;
  logic [LANES-1:0][7:0]  code11_2;
  logic [LANES-1:0][1:0]  weight_x_2;
  logic [1:0]             weight_y_2;

  assign window0 = {queue_q[1][63:0], queue_q[0][63:0]};
  assign window1 = {queue_q[1][127:64], queue_q[0][127:64]};

  for (genvar k = 0; k < LANES; k++) begin : g_code
    assign code00[k] = window0[8 * offset0_1[k] +: 8];
    assign code01[k] = window0[8 * offset1_1[k] +: 8];
    assign code10[k] = window1[8 * offset0_1[k] +: 8];
    assign code11[k] = window1[8 * offset1_1[k] +: 8];
  end

  assign stage2_d = {weight_y_1, weight_x_1, code11, code10, code01, code00};

  gmc_pipe_reg #(.WIDTH(WIDTH2)) stage2_q (
    .clk (clk),
    .en  (en[LEAF3-1:LEAF2]),
    .d   (stage2_d),
    .q   (stage2)
  );

  assign {weight_y_2, weight_x_2, code11_2, code10_2, code01_2, code00_2} = stage2;

  // stage 3: horizontal blend of both rows
  logic [WIDTH3-1:0]       stage3_d;
  logic [WIDTH3-1:0]       stage3;
  logic [LANES-1:0][10:0]  upper;
  logic [LANES-1:0][10:0]  lower;
  logic [LANES-1:0][10:0]  upper_3;
  logic [LANES-1:0][10:0]  lower_3;
  logic [1:0]              weight_y_3;

  for (genvar k = 0; k < LANES; k++) begin : g_horizontal
    logic [3:0] right;
    logic [3:0] left;

    assign right = {1'b0, weight_x_2[k], 1'b1};
    assign left = 4'd8 - right;
    assign upper[k] = 11'(left * code00_2[k]) + 11'(right * code01_2[k]);
    assign lower[k] = 11'(left * code10_2[k]) + 11'(right * code11_2[k]);
  end

  assign stage3_d = {weight_y_2, lower, upper};

  gmc_pipe_reg #(.WIDTH(WIDTH3)) stage3_q (
    .clk (clk),
    .en  (en[LEAF4-1:LEAF3]),
    .d   (stage3_d),
    .q   (stage3)
  );

  assign {weight_y_3, lower_3, upper_3} = stage3;

  // stage 4: vertical blend
  logic [WIDTH4-1:0]       stage4_d;
  logic [WIDTH4-1:0]       stage4;
  logic [LANES-1:0][13:0]  blend;
  logic [3:0]              below;
  logic [3:0]              above;

  assign below = {1'b0, weight_y_3, 1'b1};
  assign above = 4'd8 - below;

  for (genvar k = 0; k < LANES; k++) begin : g_vertical
    assign blend[k] = 14'(above * upper_3[k]) + 14'(below * lower_3[k]);
  end

  assign stage4_d = blend;

  gmc_pipe_reg #(.WIDTH(WIDTH4)) stage4_q (
    .clk (clk),
    .en  (en[LEAF_CONTROL-1:LEAF4]),
    .d   (stage4_d),
    .q   (stage4)
  );

  assign scaled = stage4;
  assign scaled_lane_valid = valid4_q;
  assign scaled_eof = eof4_q;

  // checks
  logic busy;
  logic window_far;

  assign busy = s0_valid || (|valid1_q) || (|valid2_q) || (|valid3_q) || (|valid4_q);
  always_comb begin
    window_far = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (valid1_q[k] && offset1_1[k] > 4'd7) begin
        window_far = 1'b1;
      end
    end
  end

  // assertions only, set by the first reset
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && rst_n) begin
      assert (!busy || (&en));
    end
  end

  // Scan opens every clock gate, so the queue checks are skipped while it is on.
  always_ff @(posedge clk) begin
    if (reset_seen_q && rst_n && !test_enable) begin
      assert (!(|valid1_q) || queue_count_q >= 2'd1);
      assert (!window_far || queue_count_q >= 2'd2);
      assert (int'(pop) <= int'(queue_count_q));
    end
  end

  // the row flag made ahead equals the comparison of the counts
  always_ff @(posedge clk) begin
    if (reset_seen_q && rst_n) begin
      row_ready_exact: assert (row_ready_q == ({1'b0, fetch_row1_q} < rows_written));
    end
  end

endmodule
