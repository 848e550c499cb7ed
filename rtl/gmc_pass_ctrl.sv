// Pixel-side pass sequencer. It takes a command from the crossing, forms the range
// D = MAX - MIN and, for encode and verify, runs the divider before it pulses
// pass_start. The pass ends a fixed number of cycles after the frame's last beat
// is accepted, when the results are handed to the status crossing. The cycle
// counts are set a little above each pass's drain latency, and an assertion
// checks that the unit doing the last work has finished by then.
module gmc_pass_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // command crossing
  output logic        cmd_ready,
  input  logic        cmd_take,
  input  logic [1:0]  cmd_pass,
  input  logic [13:0] cmd_width,
  input  logic [13:0] cmd_height,
  input  logic [19:0] cmd_map_min,
  input  logic [19:0] cmd_map_max,

  // status crossing
  input  logic        status_busy,
  output logic        status_send,

  // per-image constants
  output logic [1:0]  pass,
  output logic [13:0] width,
  output logic [13:0] height,
  output logic [19:0] map_min,
  output logic [19:0] map_range,
  output logic [31:0] recip,
  output logic [20:0] step,
  output logic        pass_start,
  output logic        pass_active,
  output logic        pass_held,

  // pipeline
  input  logic        last_accepted,
  input  logic        stall,
  input  logic        encode_done,
  input  logic        verify_done,
  output logic        pipe_en
);

  // pix_clk edges from the edge that accepts the last beat to the status request
  localparam int DONE_CYCLES_MEASURE = 24;
  localparam int DONE_CYCLES_ENCODE = 28;
  localparam int DONE_CYCLES_VERIFY = 20;

  typedef enum logic [1:0] {
    IDLE,
    RANGE,
    DIVIDE,
    RUN
  } state_t;

  state_t      state_q;
  logic [1:0]  pass_q;
  logic [13:0] width_q;
  logic [13:0] height_q;
  logic [19:0] map_min_q;
  logic [19:0] map_max_q;
  logic [19:0] range_q;
  logic [31:0] recip_q;
  logic [20:0] step_q;
  logic        pass_start_q;
  logic        pass_active_q;
  logic        pass_held_q;
  logic        div_start_q;
  logic [7:0]  drain_count_q;
  logic        div_done;
  logic [31:0] div_recip;
  logic [20:0] div_step;

  // Commands are taken only from the 16th edge after reset. The register side can take
  // two pixel resets a few edges apart as one, and would never learn that a command
  // taken between them was lost, so a take needs a gap that it sees (16 edges are
  // more than three reg_clk cycles at either grade).
  logic [4:0] settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (!settle_q[4]) begin
      settle_q <= settle_q + 5'd1;
    end
  end

  // command
  assign cmd_ready = (state_q == IDLE) & ~status_busy & settle_q[4];

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      pass_q <= cmd_pass;
      width_q <= cmd_width;
      height_q <= cmd_height;
      map_min_q <= cmd_map_min;
      map_max_q <= cmd_map_max;
    end
  end

  // range, zero when the maximum lies below the minimum
  logic [20:0] difference;

  assign difference = {map_max_q[19], map_max_q} - {map_min_q[19], map_min_q};

  always_ff @(posedge clk) begin
    if (state_q == RANGE) begin
      range_q <= difference[20] ? 20'd0 : difference[19:0];
    end
  end

  // reciprocal and step
  gmc_divider u_divider (
    .clk   (clk),
    .rst_n (rst_n),
    .start (div_start_q),
    .range (range_q),
    .done  (div_done),
    .recip (div_recip),
    .step  (div_step)
  );

  always_ff @(posedge clk) begin
    if (state_q == DIVIDE && div_done) begin
      recip_q <= div_recip;
      step_q <= div_step;
    end
  end

  // drain count after the last accepted beat
  logic [7:0] drain_target;
  logic       drained;

  always_comb begin
    case (pass_q)
      gmc_pkg::PASS_ENCODE: drain_target = 8'(DONE_CYCLES_ENCODE - 2);
      gmc_pkg::PASS_VERIFY: drain_target = 8'(DONE_CYCLES_VERIFY - 2);
      default: drain_target = 8'(DONE_CYCLES_MEASURE - 2);
    endcase
  end

  assign drained = (pass_q == gmc_pkg::PASS_VERIFY) ? verify_done : encode_done;
  assign status_send = (state_q == RUN) & ~pass_start_q & last_accepted & (drain_count_q == drain_target);

  always_ff @(posedge clk) begin
    if (!rst_n || pass_start_q) begin
      drain_count_q <= '0;
    end else if (state_q == RUN && last_accepted) begin
      drain_count_q <= drain_count_q + 8'd1;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      pass_start_q <= 1'b0;
      pass_active_q <= 1'b0;
      div_start_q <= 1'b0;
    end else begin
      pass_start_q <= 1'b0;
      div_start_q <= 1'b0;
      case (state_q)
        IDLE: begin
          if (cmd_take) begin
            state_q <= RANGE;
          end
        end
        RANGE: begin
          if (pass_q == gmc_pkg::PASS_MEASURE) begin
            state_q <= RUN;
            pass_start_q <= 1'b1;
            pass_active_q <= 1'b1;
          end else begin
            state_q <= DIVIDE;
            div_start_q <= 1'b1;
          end
        end
        DIVIDE: begin
          if (div_done) begin
            state_q <= RUN;
            pass_start_q <= 1'b1;
            pass_active_q <= 1'b1;
          end
        end
        default: begin
          if (status_send) begin
            state_q <= IDLE;
            pass_active_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // The pass is held from the edge that takes a command to the edge that sends its
  // results: the state away from idle, in a register of its own, so that the
  // register side reads it through a synchronizer without a glitch of the state
  // decode. pass_active rises only when the range or divide step ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_held_q <= 1'b0;
    end else if (state_q == IDLE && cmd_take) begin
      pass_held_q <= 1'b1;
    end else if (status_send) begin
      pass_held_q <= 1'b0;
    end
  end

  assign pass_held = pass_held_q;

  // The map-out FIFO stalls only an encode pass, and only until the rest of the map
  // fits in it.
  assign pipe_en = ~stall | (pass_q != gmc_pkg::PASS_ENCODE);

  assign pass = pass_q;
  assign width = width_q;
  assign height = height_q;
  assign map_min = map_min_q;
  assign map_range = range_q;
  assign recip = recip_q;
  assign step = step_q;
  assign pass_start = pass_start_q;
  assign pass_active = pass_active_q;

  // the held flag is the state away from idle
  // The flag has no value of its own before the first reset, so the assertion waits
  // for one, as a random start state would otherwise fire it. Read only by the
  // assertion, so synthesis removes it.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen_q && rst_n) begin
      pass_held_state: assert (pass_held_q == (state_q != IDLE));
    end
  end

  // the drain count must cover the unit that finishes last
  always_ff @(posedge clk) begin
    if (rst_n && status_send) begin
      drain_covered: assert (drained);
    end
  end

endmodule
