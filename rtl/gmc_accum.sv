// Region accumulator. Each beat's gains are summed per region column in the lane sum
// register, and a word of six column sums is built up in flops over the 24/LANES beats
// of its pixels. A finished word then costs one access to its bank: the first line of a
// region row writes it, the middle two lines add to the stored sums, and the last line
// adds and passes the finished region sums, one per cycle, to min/max and the quantizer.
module gmc_accum #(
  parameter int LANES = 2,
  parameter int LEAVES = 34
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic [LEAVES-1:0]   en,
  input  logic                pass_start,
  input  logic                active,
  input  logic                g_valid,
  input  logic [16*LANES-1:0] g_gain,
  input  logic [LANES-1:0]    g_lane_valid,
  input  logic                g_eol,
  input  logic                g_eof,
  output logic                sum_valid,
  output logic [19:0]         sum,
  output logic                sum_row_end,
  output logic                frame_summed
);

  // Only three lanes can put one beat into two region columns.
  localparam bit SPLIT = LANES == 3;

  localparam int STAGE12_BITS = 39;
  localparam int WORD_BITS = 6 * 18 + 16;
  localparam int OUT_BITS = 6 * 20 + 5;
  localparam int STAGE16_BITS = 22;

  // leaf copies of the pipeline enable
  localparam int LEAF_POSITION = 0;
  localparam int LEAF_CONTROL = 1;
  localparam int LEAF_STAGE12 = 2;
  localparam int LEAF_STAGE13 = LEAF_STAGE12 + gmc_pkg::enable_copies(STAGE12_BITS);
  localparam int LEAF_STAGE14 = LEAF_STAGE13 + gmc_pkg::enable_copies(WORD_BITS);
  localparam int LEAF_READ = LEAF_STAGE14 + gmc_pkg::enable_copies(WORD_BITS);
  localparam int LEAF_CURRENT = LEAF_READ + 5;
  localparam int LEAF_HOLD = LEAF_CURRENT + gmc_pkg::enable_copies(OUT_BITS);
  localparam int LEAF_STAGE16 = LEAF_HOLD + gmc_pkg::enable_copies(OUT_BITS);
  localparam int LEAF_SPILL = LEAF_STAGE16 + 1;

  logic en_position;
  logic en_control;

  assign en_position = en[LEAF_POSITION];
  assign en_control = en[LEAF_CONTROL];

  // position in the frame
  logic [4:0] sub_x_q;
  logic [8:0] word_q;
  logic [1:0] phase_q;
  logic       beat;
  logic       word_end;

  assign beat = active & g_valid;
  assign word_end = g_eol | (sub_x_q == 5'(24 - LANES));

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      sub_x_q <= '0;
      word_q <= '0;
      phase_q <= '0;
    end else if (en_position && beat) begin
      if (g_eol) begin
        sub_x_q <= '0;
        word_q <= '0;
        phase_q <= phase_q + 2'd1;
      end else if (word_end) begin
        sub_x_q <= '0;
        word_q <= word_q + 9'd1;
      end else begin
        sub_x_q <= sub_x_q + 5'(LANES);
      end
    end
  end

  // lane sums, steered by region column
  logic [2:0]         lane_column [LANES];
  logic               lane_spill [LANES];
  logic signed [17:0] sum_near;
  logic signed [17:0] sum_far;
  logic [2:0]         last_column;

  always_comb begin
    sum_near = '0;
    sum_far = '0;
    last_column = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_column[k] = 3'((sub_x_q + 5'(k)) >> 2);
      lane_spill[k] = SPLIT && (lane_column[k] != sub_x_q[4:2]);
      if (g_lane_valid[k]) begin
        last_column = lane_column[k];
        if (lane_spill[k]) begin
          sum_far = sum_far + 18'(signed'(g_gain[16*k +: 16]));
        end else begin
          sum_near = sum_near + 18'(signed'(g_gain[16*k +: 16]));
        end
      end
    end
  end

  // stage 12: accumulator input register
  typedef struct packed {
    logic signed [17:0] sum;
    logic [2:0]         slot;
    logic               first;
    logic               word_end;
    logic [2:0]         count;
    logic [8:0]         word;
    logic [1:0]         phase;
    logic               eol;
    logic               eof;
  } lane_sum_t;

  lane_sum_t          stage12_d;
  lane_sum_t          stage12_q;
  logic               stage12_valid_q;
  logic signed [17:0] stage12_far_q;

  assign stage12_d.sum = sum_near;
  assign stage12_d.slot = sub_x_q[4:2];
  assign stage12_d.first = sub_x_q == 5'd0;
  assign stage12_d.word_end = word_end;
  assign stage12_d.count = last_column + 3'd1;
  assign stage12_d.word = word_q;
  assign stage12_d.phase = phase_q;
  assign stage12_d.eol = g_eol;
  assign stage12_d.eof = g_eof;

  gmc_pipe_reg #(.WIDTH(STAGE12_BITS)) u_stage12 (
    .clk (clk),
    .en  (en[LEAF_STAGE12 +: gmc_pkg::enable_copies(STAGE12_BITS)]),
    .d   (stage12_d),
    .q   (stage12_q)
  );

  if (SPLIT) begin : g_spill
    gmc_pipe_reg #(.WIDTH(18)) u_stage12_far (
      .clk (clk),
      .en  (en[LEAF_SPILL]),
      .d   (sum_far),
      .q   (stage12_far_q)
    );
  end else begin : g_no_spill
    assign stage12_far_q = '0;
  end

  // stage 13: column sums of the current word
  typedef struct packed {
    logic [5:0][17:0] slot;
    logic [8:0]       word;
    logic [1:0]       phase;
    logic [2:0]       count;
    logic             eol;
    logic             eof;
  } word_t;

  word_t stage13_d;
  word_t stage13_q;
  logic  stage13_ready_q;

  always_comb begin
    stage13_d.word = stage12_q.word;
    stage13_d.phase = stage12_q.phase;
    stage13_d.count = stage12_q.count;
    stage13_d.eol = stage12_q.eol;
    stage13_d.eof = stage12_q.eof;
    for (int i = 0; i < 6; i++) begin
      stage13_d.slot[i] = stage13_q.slot[i];
      if (stage12_valid_q) begin
        stage13_d.slot[i] = stage12_q.first ? '0 : stage13_q.slot[i];
        if (stage12_q.slot == 3'(i)) begin
          stage13_d.slot[i] = stage13_d.slot[i] + stage12_q.sum;
        end
        if (SPLIT && (stage12_q.slot + 3'd1 == 3'(i))) begin
          stage13_d.slot[i] = stage13_d.slot[i] + stage12_far_q;
        end
      end
    end
  end

  gmc_pipe_reg #(.WIDTH(WORD_BITS)) u_stage13 (
    .clk (clk),
    .en  (en[LEAF_STAGE13 +: gmc_pkg::enable_copies(WORD_BITS)]),
    .d   (stage13_d),
    .q   (stage13_q)
  );

  // stage 14: bank access, two enabled cycles a word
  word_t stage14_q;
  logic  stage14_valid_q;
  logic  stage14_ready_q;

  gmc_pipe_reg #(.WIDTH(WORD_BITS)) u_stage14 (
    .clk (clk),
    .en  (en[LEAF_STAGE14 +: gmc_pkg::enable_copies(WORD_BITS)]),
    .d   (stage13_ready_q ? stage13_q : stage14_q),
    .q   (stage14_q)
  );

  logic              retire;
  logic              write_back;
  logic              send;
  logic              read;
  logic              forward;
  logic [5:0][19:0]  read_q;
  logic [5:0][19:0]  total;

  assign retire = stage14_valid_q & stage14_ready_q;
  assign write_back = retire & (stage14_q.phase != 2'd3);
  assign send = retire & (stage14_q.phase == 2'd3);

  // A word that follows its own previous line two cycles later (one-word lines) takes
  // the sums being written instead of reading them, since the write lands on the same edge.
  assign forward = stage13_ready_q & write_back & (stage13_q.phase != 2'd0) & (stage13_q.word == stage14_q.word);
  assign read = stage13_ready_q & (stage13_q.phase != 2'd0) & ~forward;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      total[i] = 20'(signed'(stage14_q.slot[i]));
      if (stage14_q.phase != 2'd0) begin
        total[i] = total[i] + read_q[i];
      end
    end
  end

  // banks, word w at bank w % 2 and address w / 2
  logic [1:0]         bank_ce;
  logic [1:0]         bank_we;
  logic [1:0][7:0]    bank_addr;
  logic [1:0][127:0]  bank_rdata;
  logic               read_pending_q;
  logic               read_bank_q;

  // assertions only, set by the first reset
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  // The chip enable also opens the macro's clock gate, so it is formed from flops
  // alone. The read term leaves out ~forward: a forward needs a write of the same word,
  // so its bank has ce from the write anyway.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_access;

    assign bank_write = write_back & (stage14_q.word[0] == 1'(b));
    assign bank_access = stage13_ready_q & (stage13_q.phase != 2'd0) & (stage13_q.word[0] == 1'(b));
    assign bank_ce[b] = en_control & (bank_write | bank_access);
    assign bank_we[b] = bank_write;
    assign bank_addr[b] = bank_write ? stage14_q.word[8:1] : stage13_q.word[8:1];

    gmc_sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       ({8'd0, total}),
      .rdata       (bank_rdata[b])
    );

    // same chip enable as with the read term in full
    always_ff @(posedge clk) begin
      if (reset_seen_q && rst_n) begin
        bank_enable_exact: assert (bank_ce[b] == (en_control & (bank_write | (read & (stage13_q.word[0] == 1'(b))))));
      end
    end
  end

  // The macro output is valid only in the cycle after the read, so it is taken then
  // whatever the enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= en_control & read;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= stage13_q.word[0];
  end

  logic [119:0] read_word;
  logic [119:0] read_flat;
  logic [119:0] total_flat;

  assign read_word = bank_rdata[read_bank_q][119:0];
  assign total_flat = total;

  for (genvar j = 0; j < 5; j++) begin : g_capture
    always_ff @(posedge clk) begin
      if (read_pending_q) begin
        read_flat[24*j +: 24] <= read_word[24*j +: 24];
      end else if (en[LEAF_READ + j] && forward) begin
        read_flat[24*j +: 24] <= total_flat[24*j +: 24];
      end
    end
  end

  assign read_q = read_flat;

  // serializer: current word and one waiting word
  typedef struct packed {
    logic [5:0][19:0] sum;
    logic [2:0]       count;
    logic             eol;
    logic             eof;
  } sums_t;

  sums_t      incoming;
  sums_t      current_q;
  sums_t      hold_q;
  logic       current_valid_q;
  logic [2:0] current_index_q;
  logic       hold_valid_q;
  logic       current_last;
  logic       current_free;
  logic       take_hold;
  logic       take_incoming;
  logic       fill_hold;

  assign incoming.sum = total;
  assign incoming.count = stage14_q.count;
  assign incoming.eol = stage14_q.eol;
  assign incoming.eof = stage14_q.eof;

  assign current_last = current_valid_q & (current_index_q == current_q.count - 3'd1);
  assign current_free = ~current_valid_q | current_last;
  assign take_hold = current_free & hold_valid_q;
  assign take_incoming = current_free & ~hold_valid_q & send;
  assign fill_hold = send & ~take_incoming;

  gmc_pipe_reg #(.WIDTH(OUT_BITS)) u_current (
    .clk (clk),
    .en  (en[LEAF_CURRENT +: gmc_pkg::enable_copies(OUT_BITS)]),
    .d   (take_hold ? hold_q : take_incoming ? incoming : current_q),
    .q   (current_q)
  );

  gmc_pipe_reg #(.WIDTH(OUT_BITS)) u_hold (
    .clk (clk),
    .en  (en[LEAF_HOLD +: gmc_pkg::enable_copies(OUT_BITS)]),
    .d   (fill_hold ? incoming : hold_q),
    .q   (hold_q)
  );

  // stage 16: one region sum a cycle
  typedef struct packed {
    logic [19:0] sum;
    logic        row_end;
    logic        frame_end;
  } region_t;

  region_t stage16_d;
  region_t stage16_q;
  logic    stage16_valid_q;
  logic    frame_summed_q;

  assign stage16_d.sum = current_q.sum[current_index_q];
  assign stage16_d.row_end = current_q.eol & current_last;
  assign stage16_d.frame_end = current_q.eof & current_last;

  gmc_pipe_reg #(.WIDTH(STAGE16_BITS)) u_stage16 (
    .clk (clk),
    .en  (en[LEAF_STAGE16]),
    .d   (stage16_d),
    .q   (stage16_q)
  );

  // valid bits and access state
  always_ff @(posedge clk) begin
    if (!rst_n || pass_start) begin
      stage12_valid_q <= 1'b0;
      stage13_ready_q <= 1'b0;
      stage14_valid_q <= 1'b0;
      stage14_ready_q <= 1'b0;
      current_valid_q <= 1'b0;
      current_index_q <= '0;
      hold_valid_q <= 1'b0;
      stage16_valid_q <= 1'b0;
      frame_summed_q <= 1'b0;
    end else if (en_control) begin
      stage12_valid_q <= beat;
      stage13_ready_q <= stage12_valid_q & stage12_q.word_end;

      if (stage13_ready_q) begin
        stage14_valid_q <= 1'b1;
        stage14_ready_q <= 1'b0;
      end else if (retire) begin
        stage14_valid_q <= 1'b0;
      end else begin
        stage14_ready_q <= stage14_valid_q;
      end

      if (current_free) begin
        current_valid_q <= hold_valid_q | send;
        current_index_q <= '0;
      end else begin
        current_index_q <= current_index_q + 3'd1;
      end

      if (fill_hold) begin
        hold_valid_q <= 1'b1;
      end else if (take_hold) begin
        hold_valid_q <= 1'b0;
      end

      stage16_valid_q <= current_valid_q;

      if (stage16_valid_q && stage16_q.frame_end) begin
        frame_summed_q <= 1'b1;
      end
    end
  end

  assign sum_valid = stage16_valid_q;
  assign sum = stage16_q.sum;
  assign sum_row_end = stage16_q.row_end;
  assign frame_summed = frame_summed_q;

endmodule
