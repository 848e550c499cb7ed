// Self-checking top-level testbench of gmc, driven from the generated cases

// lane count and top of the derivative under test, as in the RTL
`ifndef GMC_LANES
`define GMC_LANES 2
`endif
`ifndef GMC_TOP
`define GMC_TOP gmc
`endif

module gmc_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = `GMC_LANES;

  // Cases are written for one lane count. The two-lane folders have no suffix.
  localparam string CASE_SUFFIX = LANES == 2 ? "" : LANES == 3 ? "_l3" : "_l1";

  // Pass timing constants of the RTL
  localparam int DONE_CYCLES_MEASURE = 24;
  localparam int DONE_CYCLES_ENCODE = 28;
  localparam int DONE_CYCLES_VERIFY = 20;

  // pix_clk edges from the edge that takes a command from the crossing to the edge
  // that raises hdr_tready in a pass started from idle (encode and verify run the
  // divider first)
  localparam int TAKE_TO_READY_MEASURE = 3;
  localparam int TAKE_TO_READY_DIVIDED = 37;

  localparam int REG_PERIOD_PS = 3759;
  localparam int PIX_RESET_CYCLES = 16;
  localparam int PIX_RESET_REG_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 8;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT = 12'h014;
  localparam logic [11:0] ADDR_MAP_MIN = 12'h018;
  localparam logic [11:0] ADDR_MAP_MAX = 12'h01C;
  localparam logic [11:0] ADDR_MAX_ERROR = 12'h020;
  localparam logic [11:0] ADDR_PIXELS = 12'h024;
  localparam logic [11:0] ADDR_HIST = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h474D_4300 + LANES;
  localparam int CTRL_START = 32'h100;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_CMD_ERR = 2;
  localparam int STATUS_ABORT = 3;
  localparam int STATUS_MAP_HELD = 6;
  localparam int ERR_HDR_SOF = 8;
  localparam int ERR_HDR_EOL = 9;
  localparam int ERR_SDR_SOF = 10;
  localparam int ERR_SDR_EOL = 11;
  localparam int ERR_MAP_IN_EOL = 12;

  localparam int MEASURE = 1;
  localparam int ENCODE = 2;
  localparam int VERIFY = 3;

  // case files
  localparam int BEAT_DEPTH = 16384;
  localparam int MAP_DEPTH = 1024;
  localparam int EXPECT_WORDS = 26;
  localparam int X_WIDTH = 0;
  localparam int X_HEIGHT = 1;
  localparam int X_MEASURE_MIN = 2;
  localparam int X_MEASURE_MAX = 3;
  localparam int X_ENCODE_MIN = 4;
  localparam int X_ENCODE_MAX = 5;
  localparam int X_MAX_ERROR = 6;
  localparam int X_PIXELS = 7;
  localparam int X_HIST = 8;
  localparam int X_MAP_BEATS = 24;
  localparam int X_BEATS = 25;
  localparam logic [31:0] WORD_SENTINEL = 32'hDEAD_BEEF;
  localparam logic [48*LANES-1:0] BEAT_SENTINEL = {LANES{48'hBAD0_C0DE_F00D}};

  localparam int MAX_ERRORS = 20;
  localparam int MAX_READS = 4096;

  // reg_clk phases of the status window sweep
  localparam int STATUS_PHASES = 32;

  // gaps in pix_clk cycles and reg_clk phases of the two-pulse pixel reset sweep, with
  // more phases for the gaps under two reg_clk cycles
  localparam int PAIR_GAPS = 24;
  localparam int PAIR_PHASES_SHORT = 16;
  localparam int PAIR_PHASES_LONG = 4;

  // ranges of the near-tie cases
  localparam int TIES_RANGES [6] = '{131072, 196608, 262144, 327680, 393216, 524288};

  // Ports
  logic pix_clk;
  logic pix_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic hdr_tvalid;
  logic hdr_tready;
  logic [48*LANES-1:0] hdr_tdata;
  logic hdr_tuser;
  logic hdr_tlast;
  logic sdr_tvalid;
  logic sdr_tready;
  logic [36*LANES-1:0] sdr_tdata;
  logic sdr_tuser;
  logic sdr_tlast;
  logic map_out_tvalid;
  logic map_out_tready;
  logic [63:0] map_out_tdata;
  logic map_out_tlast;
  logic map_in_tvalid;
  logic map_in_tready;
  logic [63:0] map_in_tdata;
  logic map_in_tlast;
  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  `GMC_TOP dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .hdr_tvalid     (hdr_tvalid),
    .hdr_tready     (hdr_tready),
    .hdr_tdata      (hdr_tdata),
    .hdr_tuser      (hdr_tuser),
    .hdr_tlast      (hdr_tlast),
    .sdr_tvalid     (sdr_tvalid),
    .sdr_tready     (sdr_tready),
    .sdr_tdata      (sdr_tdata),
    .sdr_tuser      (sdr_tuser),
    .sdr_tlast      (sdr_tlast),
    .map_out_tvalid (map_out_tvalid),
    .map_out_tready (map_out_tready),
    .map_out_tdata  (map_out_tdata),
    .map_out_tlast  (map_out_tlast),
    .map_in_tvalid  (map_in_tvalid),
    .map_in_tready  (map_in_tready),
    .map_in_tdata   (map_in_tdata),
    .map_in_tlast   (map_in_tlast),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state
  string test_name;
  int seed;
  int errors;
  int pix_period_ps;
  int pix_high_ps;
  int pix_low_ps;
  longint pix_origin_ps;
  longint reg_origin_ps;
  longint pix_cycle;
  bit power_on_done;
  int pix_reset_tail;
  int reg_reset_tail;
  int pix_low_edges;
  int reg_low_edges;
  longint pix_reset_low_ps;
  longint reg_reset_low_ps;
  longint reg_reset_high_ps;
  longint pix_reset_high_ps;
  bit [31:0] main_rng;
  bit [31:0] hdr_rng;
  bit [31:0] sdr_rng;
  bit [31:0] map_in_rng;
  bit [31:0] map_out_rng;

  // current case
  string case_name;
  logic [48*LANES-1:0] hdr_mem [BEAT_DEPTH];
  logic [36*LANES-1:0] sdr_mem [BEAT_DEPTH];
  logic [63:0] map_mem [MAP_DEPTH];
  logic [31:0] expect_mem [EXPECT_WORDS];
  int width;
  int height;
  int beats;
  int beats_per_line;
  int map_beats;
  int map_beats_per_row;

  // stream engines
  bit pass_armed;
  bit pass_maybe;
  int pass_kind;
  bit hdr_active;
  bit sdr_active;
  bit map_in_active;
  bit map_out_active;
  int hdr_index;
  int sdr_index;
  int map_in_index;
  int map_out_index;
  int hdr_gap_pct;
  int sdr_gap_pct;
  int map_in_gap_pct;
  int map_out_gap_pct;
  int map_out_period;
  bit streams_paused;
  int map_out_hold_from;
  int map_out_hold_map_from;
  bit map_out_hold_release;
  int input_watch_from;
  int input_stalls;
  int pixel_stalls;
  int last_beat_waits;
  longint pixel_start_cycle;
  longint pixel_offer_cycle;
  int last_beat_delay;
  longint hdr_last_wait_until;
  longint sdr_last_wait_until;
  int map_in_delay;
  int map_in_pause_at;
  int map_in_pause_cycles;
  longint map_in_pause_until;
  bit map_row_check;
  int hdr_rows_early;
  int sdr_rows_early;
  int hdr_drop_tuser;
  int hdr_extra_tuser;
  int hdr_moved_tlast;
  int sdr_drop_tuser;
  int sdr_extra_tuser;
  int sdr_moved_tlast;
  int map_in_moved_tlast;
  longint first_beat_cycle;
  longint last_beat_cycle;
  bit last_seen;
  longint last_beat_ps;
  int map_out_at_last;
  longint last_progress_cycle;
  bit out_prev_waiting;
  logic [63:0] out_prev_data;
  logic out_prev_last;
  real pass_rate;
  bit rate_report;
  int lost_gap;
  int lost_map_wait;
  int lost_stall;
  int lost_other;
  int encode_stalls;

  // map beats of an earlier encode pass that may still leave on map_out
  logic [63:0] old_map_mem [MAP_DEPTH];
  longint old_take_cycle [MAP_DEPTH];
  int old_beats_per_row;
  int old_index;
  int old_limit;
  bit old_drop_pending;
  bit map_complete;
  int complete_beats;
  int complete_beats_per_row;
  bit ready_seen;
  longint command_cycle;
  int map_out_force;
  longint map_out_pop_cycle;

  // map_out_tvalid as the register side samples it, by reg_clk edge
  localparam int HELD_SAMPLES = 16;
  longint held_edge [HELD_SAMPLES];
  bit held_may_be_0 [HELD_SAMPLES];
  bit held_may_be_1 [HELD_SAMPLES];
  bit tvalid_settled;
  int held_reset_edges;
  bit map_held_seen;
  bit map_held_at_write;
  int encode_refusals;

  // The pixel side's pass flag, high from the edge that takes a command to the edge that
  // sends its results, as the register side samples it for BUSY. Times in ps, -1 unknown.
  longint flag_take_cycle;
  longint flag_take_ps;
  longint flag_send_ps;
  longint flag_prev_take_ps;
  longint flag_prev_send_ps;
  longint flag_pending_ps;
  bit pass_held_at_write;
  bit pass_held_seen;
  bit busy_check_off;
  longint write_ack_ps;
  int write_latency;

  // register side
  bit req_seen;
  bit prev_ack;
  longint access_req_ps;
  longint access_ack_ps;
  int access_latency;
  longint read_seen_ps [MAX_READS];
  longint read_ack_ps [MAX_READS];
  logic [31:0] read_value [MAX_READS];
  int read_count;

  // register model
  logic [31:0] model [32];
  bit ctrl_known;
  logic [31:0] saved_model [32];

  // Failure reporting
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL [%0t ps] %s: %s", $time, test_name, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $error("BENCH FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic check_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, got, want));
    end
  endtask

  // Random numbers
  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Each seed gives its own start for every generator
  function automatic void seed_generators(input int sequence_seed);
    main_rng = 32'h9E37_79B9 ^ sequence_seed;
    hdr_rng = 32'h85EB_CA6B ^ (sequence_seed * 3);
    sdr_rng = 32'hC2B2_AE35 ^ (sequence_seed * 5);
    map_in_rng = 32'h27D4_EB2F ^ (sequence_seed * 7);
    map_out_rng = 32'h1656_67B1 ^ (sequence_seed * 11);
  endfunction

  function automatic int random_below(input int limit);
    bit [31:0] value;
    value = next_random(main_rng);
    return int'(value % limit);
  endfunction

  function automatic bit chance(inout bit [31:0] state, input int percent);
    bit [31:0] value;
    value = next_random(state);
    return int'(value % 100) < percent;
  endfunction

  function automatic int done_cycles(input int pass);
    case (pass)
      MEASURE: return DONE_CYCLES_MEASURE;
      ENCODE: return DONE_CYCLES_ENCODE;
      default: return DONE_CYCLES_VERIFY;
    endcase
  endfunction

  function automatic string pass_name(input int pass);
    case (pass)
      MEASURE: return "measure";
      ENCODE: return "encode";
      VERIFY: return "verify";
      default: return "none";
    endcase
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      0: return "pix_rst_n";
      1: return "reg_rst_n";
      default: return "both resets";
    endcase
  endfunction

  function automatic logic [31:0] sign_extend20(input logic [31:0] value);
    return {{12{value[19]}}, value[19:0]};
  endfunction

  // Time is kept in ps, with both clocks as integer periods so that edges can be avoided
  function automatic longint off_edges(input longint at_ps);
    longint t;
    t = at_ps;
    while (((t - pix_origin_ps) % pix_period_ps == 0) || ((t - reg_origin_ps) % REG_PERIOD_PS == 0)) begin
      t++;
    end
    return t;
  endfunction

  // Clocks
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    pix_period_ps = int'(period_ns * 1000.0);
    pix_high_ps = pix_period_ps / 2;
    pix_low_ps = pix_period_ps - pix_high_ps;
    pix_origin_ps = pix_low_ps;
    pix_clk = 1'b0;
    forever begin
      #(pix_low_ps);
      pix_clk = 1'b1;
      #(pix_high_ps);
      pix_clk = 1'b0;
    end
  end

  // reg_clk starts at a phase drawn from the seed, since the clocks are asynchronous
  initial begin
    int clock_seed;
    if (!$value$plusargs("seed=%d", clock_seed)) begin
      clock_seed = 1;
    end
    reg_origin_ps = 1 + ((clock_seed * 7919) % (REG_PERIOD_PS - 2));
    reg_clk = 1'b0;
    #(reg_origin_ps);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_PS / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD_PS - REG_PERIOD_PS / 2);
    end
  end

  // STATUS.MAP_HELD follows map_out_tvalid through a synchronizer. A read or write on
  // reg_clk edge A sees the value sampled on edge A - 2, or A - 3 when the first stage
  // goes metastable. Samples in the register-side reset, up to the third edge after the
  // pin rises, read 1, so that an encode START in the first edges after that reset is
  // refused. Where a pix_clk edge falls in the same time step, either value of
  // map_out_tvalid may be sampled.
  always @(negedge pix_clk) begin
    tvalid_settled = map_out_tvalid === 1'b1;
  end

  always @(posedge reg_clk) begin
    longint edge_number;
    int slot;
    bit sampled;
    bit coincident;
    edge_number = ($time - reg_origin_ps) / REG_PERIOD_PS;
    slot = int'(edge_number % HELD_SAMPLES);
    coincident = ($time - pix_origin_ps) % pix_period_ps == 0;
    sampled = coincident ? tvalid_settled : map_out_tvalid === 1'b1;
    if (reg_rst_n !== 1'b1) begin
      held_reset_edges = 4;
    end else if (held_reset_edges > 0) begin
      held_reset_edges--;
    end
    #1;
    held_edge[slot] = edge_number;
    if (reg_rst_n !== 1'b1 || held_reset_edges > 0 || $time <= 1) begin
      held_may_be_0[slot] = 1'b0;
      held_may_be_1[slot] = 1'b1;
    end else begin
      held_may_be_0[slot] = !sampled || (coincident && map_out_tvalid !== 1'b1) || $isunknown(map_out_tvalid);
      held_may_be_1[slot] = sampled || (coincident && map_out_tvalid === 1'b1) || $isunknown(map_out_tvalid);
    end
  end

  // The values of MAP_HELD allowed on the reg_clk edge at at_ps, as bit 0 (may be 0)
  // and bit 1 (may be 1). exact leaves out the edge that a metastable stage adds.
  function automatic bit [1:0] map_held_allowed(input longint at_ps, input bit exact = 1'b0);
    longint edge_number;
    bit [1:0] allowed;
    edge_number = (at_ps - reg_origin_ps) / REG_PERIOD_PS;
    allowed = 2'b00;
    for (longint back = 2; back <= (exact ? 2 : 3); back++) begin
      int slot;
      slot = int'((edge_number - back) % HELD_SAMPLES);
      if (edge_number - back < 0 || held_edge[slot] != edge_number - back) begin
        allowed = 2'b11;
      end else begin
        allowed[0] |= held_may_be_0[slot];
        allowed[1] |= held_may_be_1[slot];
      end
    end
    return allowed;
  endfunction

  // Reset window bookkeeping
  always @(negedge pix_rst_n) begin
    pix_reset_low_ps = $time;
  end

  always @(negedge reg_rst_n) begin
    reg_reset_low_ps = $time;
  end

  always @(posedge reg_rst_n) begin
    reg_reset_high_ps = $time;
  end

  always @(posedge pix_rst_n) begin
    pix_reset_high_ps = $time;
  end

  // Handshake outputs may change only in the time step of a rising edge of their own
  // clock. Both clocks are whole periods from their origins, so the test is exact.
  always @(hdr_tready or sdr_tready or map_in_tready or map_out_tvalid or map_out_tdata or map_out_tlast) begin
    if ($time > 0 && ($time - pix_origin_ps) % pix_period_ps != 0) begin
      fail($sformatf("pixel-side output changed between pix_clk edges, %0d ps after an edge: hdr_tready %b sdr_tready %b map_in_tready %b map_out_tvalid %b tlast %b",
                     ($time - pix_origin_ps) % pix_period_ps, hdr_tready, sdr_tready, map_in_tready, map_out_tvalid, map_out_tlast));
    end
  end

  always @(cfg_ack or cfg_rdata) begin
    if ($time > 0 && ($time - reg_origin_ps) % REG_PERIOD_PS != 0) begin
      fail($sformatf("register-side output changed between reg_clk edges, %0d ps after an edge: cfg_ack %b cfg_rdata %h",
                     ($time - reg_origin_ps) % REG_PERIOD_PS, cfg_ack, cfg_rdata));
    end
  end

  // Pixel side: checks and stream engines, on the values sampled at the edge
  always @(posedge pix_clk) begin
    bit hdr_fire;
    bit sdr_fire;
    bit in_fire;
    bit out_fire;
    bit in_reset;
    bit closed;
    bit hold_now;
    pix_cycle++;
    hdr_fire = hdr_tvalid === 1'b1 && hdr_tready === 1'b1;
    sdr_fire = sdr_tvalid === 1'b1 && sdr_tready === 1'b1;
    in_fire = map_in_tvalid === 1'b1 && map_in_tready === 1'b1;
    out_fire = map_out_tvalid === 1'b1 && map_out_tready === 1'b1;

    // Counting from the first edge after the pin falls, the ports close on edge 2, so
    // they must read low from edge 3 until the fourth edge after the pin rises.
    if (pix_rst_n !== 1'b1) begin
      pix_low_edges++;
    end else begin
      pix_low_edges = 0;
    end
    in_reset = pix_rst_n !== 1'b1 || pix_reset_tail > 0;
    closed = pix_low_edges >= 3 || (pix_rst_n === 1'b1 && pix_reset_tail > 0);
    if (pix_rst_n !== 1'b1) begin
      pix_reset_tail = 4;
    end else if (pix_reset_tail > 0) begin
      pix_reset_tail--;
    end
    if (closed && (hdr_tready !== 1'b0 || sdr_tready !== 1'b0 || map_in_tready !== 1'b0 || map_out_tvalid !== 1'b0)) begin
      fail($sformatf("stream handshake outputs not low at %s: hdr_tready %b sdr_tready %b map_in_tready %b map_out_tvalid %b",
                     pix_rst_n === 1'b1 ? "one of the first four pix_clk edges after pix_rst_n rose"
                                        : $sformatf("pix_clk edge %0d after pix_rst_n fell", pix_low_edges),
                     hdr_tready, sdr_tready, map_in_tready, map_out_tvalid));
    end

    // known control outputs once reset has acted
    if (power_on_done) begin
      if ($isunknown({hdr_tready, sdr_tready, map_in_tready, map_out_tvalid})) begin
        fail($sformatf("unknown stream control output: hdr_tready %b sdr_tready %b map_in_tready %b map_out_tvalid %b",
                       hdr_tready, sdr_tready, map_in_tready, map_out_tvalid));
      end
      if (map_out_tvalid === 1'b1 && $isunknown({map_out_tdata, map_out_tlast})) begin
        fail($sformatf("unknown map_out data %h last %b", map_out_tdata, map_out_tlast));
      end
    end

    // ready and valid only inside the pass and the frame
    if (power_on_done && !in_reset) begin
      if (hdr_tready === 1'b1 && !((pass_armed || pass_maybe) && hdr_index < beats)) begin
        fail($sformatf("hdr_tready high outside a pass or after the frame (armed %b, beat %0d of %0d)", pass_armed, hdr_index, beats));
      end
      if (sdr_tready === 1'b1 && !((pass_armed || pass_maybe) && sdr_index < beats)) begin
        fail($sformatf("sdr_tready high outside a pass or after the frame (armed %b, beat %0d of %0d)", pass_armed, sdr_index, beats));
      end
      if (map_in_tready === 1'b1 && !((pass_armed || pass_maybe) && pass_kind == VERIFY && map_in_index < map_beats)) begin
        fail($sformatf("map_in_tready high outside a verify pass or after the map (pass %s, beat %0d of %0d)", pass_name(pass_kind), map_in_index, map_beats));
      end
      if (map_out_tvalid === 1'b1 && old_index >= old_limit && !(map_complete && map_out_index < complete_beats) && !((pass_armed || pass_maybe) && pass_kind == ENCODE && map_out_index < map_beats)) begin
        fail($sformatf("map_out_tvalid high outside an encode pass or after the map (pass %s, beat %0d of %0d)", pass_name(pass_kind), map_out_index, map_beats));
      end
    end

    // map_out must hold a beat that waits
    if (out_prev_waiting && !in_reset) begin
      if (map_out_tvalid !== 1'b1 || map_out_tdata !== out_prev_data || map_out_tlast !== out_prev_last) begin
        fail($sformatf("map_out changed a waiting beat: valid %b data %h last %b, was data %h last %b",
                       map_out_tvalid, map_out_tdata, map_out_tlast, out_prev_data, out_prev_last));
      end
    end
    out_prev_waiting = map_out_tvalid === 1'b1 && map_out_tready !== 1'b1 && pix_rst_n === 1'b1;
    out_prev_data = map_out_tdata;
    out_prev_last = map_out_tlast;

    // frame end without waiting on map_out
    if (input_watch_from >= 0 && hdr_index >= input_watch_from) begin
      if ((hdr_active && hdr_tvalid === 1'b1 && hdr_tready !== 1'b1) || (sdr_active && sdr_tvalid === 1'b1 && sdr_tready !== 1'b1)) begin
        input_stalls++;
      end
    end

    // pixel sources kept waiting after the first accepted beat, and on the frame's last beat
    if (first_beat_cycle >= 0 && !in_reset) begin
      if ((hdr_active && hdr_tvalid === 1'b1 && hdr_tready !== 1'b1) || (sdr_active && sdr_tvalid === 1'b1 && sdr_tready !== 1'b1)) begin
        pixel_stalls++;
      end
      if ((hdr_active && hdr_index == beats - 1 && hdr_tvalid === 1'b1 && hdr_tready !== 1'b1)
          || (sdr_active && sdr_index == beats - 1 && sdr_tvalid === 1'b1 && sdr_tready !== 1'b1)) begin
        last_beat_waits++;
      end
    end

    // Cycles of the pass window in which HDR and SDR did not both take a beat, by cause.
    // The window's first and last beats are counted further down.
    if (first_beat_cycle >= 0 && !last_seen && !in_reset && !(hdr_fire && sdr_fire)) begin
      if (hdr_tvalid !== 1'b1 || sdr_tvalid !== 1'b1) begin
        lost_gap++;
      end else if (pass_kind == VERIFY) begin
        lost_map_wait++;
      end else if (pass_kind == ENCODE) begin
        lost_stall++;
      end else begin
        lost_other++;
      end
    end

    // Verify beats against the map rows in. map_in_index is counted further down, so
    // here it holds only the beats taken on earlier edges.
    if (map_row_check && pass_kind == VERIFY && !in_reset) begin
      if (hdr_fire && map_in_index < map_in_needed(hdr_index)) begin
        if (hdr_rows_early == 0) begin
          fail($sformatf("%s verify: HDR beat %0d (line %0d) taken with %0d of %0d map_in beats in, %0d needed",
                         case_name, hdr_index, hdr_index / beats_per_line, map_in_index, map_beats, map_in_needed(hdr_index)));
        end
        hdr_rows_early++;
      end
      if (sdr_fire && map_in_index < map_in_needed(sdr_index)) begin
        if (sdr_rows_early == 0) begin
          fail($sformatf("%s verify: SDR beat %0d (line %0d) taken with %0d of %0d map_in beats in, %0d needed",
                         case_name, sdr_index, sdr_index / beats_per_line, map_in_index, map_beats, map_in_needed(sdr_index)));
        end
        sdr_rows_early++;
      end
    end

    // accepted beats
    if (hdr_fire || sdr_fire || in_fire || out_fire) begin
      last_progress_cycle = pix_cycle;
    end
    if (hdr_fire || sdr_fire) begin
      if (first_beat_cycle < 0) begin
        first_beat_cycle = pix_cycle;
      end
      last_beat_cycle = pix_cycle;
    end
    if (hdr_fire) begin
      hdr_index++;
    end
    if (sdr_fire) begin
      sdr_index++;
    end
    if (in_fire) begin
      map_in_index++;
    end
    if (out_fire && old_index < old_limit) begin
      if (map_out_tdata !== old_map_mem[old_index]) begin
        fail($sformatf("map_out beat %0d of the earlier map (row %0d): data %h, expected %h", old_index,
                       old_index / old_beats_per_row, map_out_tdata, old_map_mem[old_index]));
      end
      if (map_out_tlast !== (old_index % old_beats_per_row == old_beats_per_row - 1)) begin
        fail($sformatf("map_out beat %0d of the earlier map: tlast %b", old_index, map_out_tlast));
      end
      old_take_cycle[old_index] = pix_cycle;
      old_index++;
    end else if (out_fire && map_complete && map_out_index < complete_beats && !(pass_armed || pass_maybe)) begin
      // after its pass, before the next one is armed
      if (map_out_tdata !== old_map_mem[map_out_index] || map_out_tlast !== (map_out_index % complete_beats_per_row == complete_beats_per_row - 1)) begin
        fail($sformatf("map_out beat %0d after its encode pass: data %h last %b, expected %h", map_out_index, map_out_tdata, map_out_tlast,
                       old_map_mem[map_out_index]));
      end
      old_take_cycle[map_out_index] = pix_cycle;
      map_out_index++;
    end else if (out_fire && !((pass_armed || pass_maybe) && pass_kind == ENCODE)) begin
      fail($sformatf("map_out beat outside an encode pass with no earlier beat left to leave (%0d of the earlier map taken): %h",
                     old_index, map_out_tdata));
    end else if (out_fire) begin
      if (map_out_index >= map_beats || map_out_index >= MAP_DEPTH) begin
        fail($sformatf("map_out beat %0d beyond the map of %0d beats: %h", map_out_index, map_beats, map_out_tdata));
      end else begin
        if (map_out_tdata !== map_mem[map_out_index]) begin
          fail($sformatf("%s map_out beat %0d (row %0d): data %h, expected %h", case_name, map_out_index,
                         map_out_index / map_beats_per_row, map_out_tdata, map_mem[map_out_index]));
        end
        if (map_out_tlast !== (map_out_index % map_beats_per_row == map_beats_per_row - 1)) begin
          fail($sformatf("%s map_out beat %0d: tlast %b", case_name, map_out_index, map_out_tlast));
        end
      end
      map_out_index++;
    end

    // A measure or encode command drops what waits behind the output register on the
    // edge that takes it, found from the rise of hdr_tready. The sink may take the beats
    // that it took before that edge and one more.
    if ((pass_armed || pass_maybe) && !ready_seen && hdr_tready === 1'b1 && !in_reset) begin
      ready_seen = 1'b1;
      command_cycle = pix_cycle - 1 - (pass_kind == MEASURE ? TAKE_TO_READY_MEASURE : TAKE_TO_READY_DIVIDED);
      if (old_drop_pending) begin
        int taken_before;
        taken_before = 0;
        for (int i = 0; i < old_index; i++) begin
          if (old_take_cycle[i] < command_cycle) begin
            taken_before = i + 1;
          end
        end
        if (taken_before + 1 < old_limit) begin
          old_limit = taken_before + 1;
        end
        if (old_index > old_limit) begin
          fail($sformatf("%s command taken on cycle %0d: %0d beats of the earlier map left after it, at most %0d may", pass_name(pass_kind),
                         command_cycle, old_index - taken_before, old_limit - taken_before));
        end
        old_drop_pending = 1'b0;
      end
    end

    // a pixel reset empties the FIFO and the output register
    if (pix_low_edges >= 3) begin
      old_limit = old_index;
      old_drop_pending = 1'b0;
      map_complete = 1'b0;
    end

    if (!last_seen && beats > 0 && hdr_index >= beats && sdr_index >= beats && (hdr_fire || sdr_fire)) begin
      last_seen = 1'b1;
      last_beat_ps = $time;
      map_out_at_last = map_out_index;
    end

    // next HDR beat
    // a source that is switched off abandons its waiting beat
    if (hdr_fire || hdr_tvalid !== 1'b1 || !hdr_active) begin
      if (hdr_active && hdr_index == beats - 1 && hdr_last_wait_until < 0) begin
        hdr_last_wait_until = pix_cycle + last_beat_delay;
      end
      if (hdr_active && hdr_index < beats && !streams_paused && pixels_may_offer(hdr_index, hdr_last_wait_until) && !chance(hdr_rng, hdr_gap_pct)) begin
        if (pixel_offer_cycle < 0) begin
          pixel_offer_cycle = pix_cycle;
        end
        hdr_tvalid <= 1'b1;
        hdr_tdata <= hdr_mem[hdr_index];
        hdr_tuser <= (hdr_index == 0 && hdr_drop_tuser == 0) || (hdr_index == hdr_extra_tuser);
        hdr_tlast <= line_end(hdr_index, hdr_moved_tlast);
      end else begin
        hdr_tvalid <= 1'b0;
        hdr_tuser <= 1'b0;
        hdr_tlast <= 1'b0;
      end
    end

    // next SDR beat
    if (sdr_fire || sdr_tvalid !== 1'b1 || !sdr_active) begin
      if (sdr_active && sdr_index == beats - 1 && sdr_last_wait_until < 0) begin
        sdr_last_wait_until = pix_cycle + last_beat_delay;
      end
      if (sdr_active && sdr_index < beats && !streams_paused && pixels_may_offer(sdr_index, sdr_last_wait_until) && !chance(sdr_rng, sdr_gap_pct)) begin
        if (pixel_offer_cycle < 0) begin
          pixel_offer_cycle = pix_cycle;
        end
        sdr_tvalid <= 1'b1;
        sdr_tdata <= sdr_mem[sdr_index];
        sdr_tuser <= (sdr_index == 0 && sdr_drop_tuser == 0) || (sdr_index == sdr_extra_tuser);
        sdr_tlast <= line_end(sdr_index, sdr_moved_tlast);
      end else begin
        sdr_tvalid <= 1'b0;
        sdr_tuser <= 1'b0;
        sdr_tlast <= 1'b0;
      end
    end

    // next map_in beat
    if (in_fire || map_in_tvalid !== 1'b1 || !map_in_active) begin
      if (map_in_active && map_in_index == map_in_pause_at && map_in_pause_until < 0) begin
        map_in_pause_until = pix_cycle + map_in_pause_cycles;
        $display("%s verify: map_in paused for %0d cycles before beat %0d (map row %0d), pixels at beat %0d (line %0d)", case_name,
                 map_in_pause_cycles, map_in_index, map_in_index / map_beats_per_row, hdr_index, hdr_index / beats_per_line);
      end
      if (map_in_active && map_in_index < map_beats && !streams_paused && map_in_may_offer() && !chance(map_in_rng, map_in_gap_pct)) begin
        map_in_tvalid <= 1'b1;
        map_in_tdata <= map_mem[map_in_index];
        if (map_in_moved_tlast >= 0 && map_in_index == map_in_moved_tlast) begin
          map_in_tlast <= 1'b1;
        end else if (map_in_moved_tlast >= 0 && map_in_index == map_in_moved_tlast + 1) begin
          map_in_tlast <= 1'b0;
        end else begin
          map_in_tlast <= map_in_index % map_beats_per_row == map_beats_per_row - 1;
        end
      end else begin
        map_in_tvalid <= 1'b0;
        map_in_tlast <= 1'b0;
      end
    end

    // map_out sink
    hold_now = ((map_out_hold_from >= 0 && hdr_index >= map_out_hold_from) || (map_out_hold_map_from >= 0 && map_out_index >= map_out_hold_map_from))
               && !map_out_hold_release;
    if (map_out_pop_cycle == pix_cycle + 1) begin
      map_out_tready <= 1'b1;
    end else if (map_out_force >= 0) begin
      map_out_tready <= map_out_force == 1;
    end else if (map_out_active && !hold_now && (map_out_period > 0 ? pix_cycle % map_out_period == 0 : !chance(map_out_rng, map_out_gap_pct))) begin
      map_out_tready <= 1'b1;
    end else begin
      map_out_tready <= 1'b0;
    end
  end

  // Pixel sources may be held back to a start cycle, and before the frame's last beat
  function automatic bit pixels_may_offer(input int index, input longint last_wait_until);
    if (pix_cycle < pixel_start_cycle) begin
      return 1'b0;
    end
    return index != beats - 1 || pix_cycle >= last_wait_until;
  endfunction

  // map_in may start late after the pixels' first offer, and pause once before a given beat
  function automatic bit map_in_may_offer();
    if (map_in_delay >= 0 && (pixel_offer_cycle < 0 || pix_cycle < pixel_offer_cycle + map_in_delay)) begin
      return 1'b0;
    end
    return map_in_pause_until < 0 || map_in_index != map_in_pause_at || pix_cycle >= map_in_pause_until;
  endfunction

  // Map beats that must be in before pixel beat n is taken at its port. Each port can
  // buffer two beats ahead of the pipeline, so beat n needs only the rows of the line of
  // beat n - 2, which are rows 0 to min((2y + 5) >> 3, HEIGHT/4 - 1). The frame's last
  // beat needs the whole map.
  function automatic int map_in_needed(input int index);
    int line;
    int row;
    if (index == beats - 1) begin
      return map_beats;
    end
    if (index < 2) begin
      return 0;
    end
    line = (index - 2) / beats_per_line;
    row = (2 * line + 5) >> 3;
    if (row > height / 4 - 1) begin
      row = height / 4 - 1;
    end
    return (row + 1) * map_beats_per_row;
  endfunction

  // A misplaced tlast is moved one beat early on the line that holds the given beat
  function automatic logic line_end(input int index, input int moved);
    int column;
    column = index % beats_per_line;
    if (moved >= 0 && index / beats_per_line == moved / beats_per_line) begin
      return column == beats_per_line - 2;
    end
    return column == beats_per_line - 1;
  endfunction

  // Register side checks
  always @(posedge reg_clk) begin
    bit in_reset;
    bit closed;
    bit logic_reset;
    if (reg_rst_n !== 1'b1) begin
      reg_low_edges++;
    end else begin
      reg_low_edges = 0;
    end

    // cfg_ack closes on edge 2 of the reset and opens from edge 5 after it, and the
    // register file sees requests again from edge 4
    in_reset = reg_rst_n !== 1'b1 || reg_reset_tail > 0;
    closed = reg_low_edges >= 3 || (reg_rst_n === 1'b1 && reg_reset_tail > 0);
    logic_reset = reg_rst_n !== 1'b1 || reg_reset_tail > 1;
    if (reg_rst_n !== 1'b1) begin
      reg_reset_tail = 4;
    end else if (reg_reset_tail > 0) begin
      reg_reset_tail--;
    end
    if (closed && (cfg_ack !== 1'b0 || cfg_rdata !== 32'h0)) begin
      fail($sformatf("cfg_ack %b cfg_rdata %h at %s", cfg_ack, cfg_rdata,
                     reg_rst_n === 1'b1 ? "one of the first four reg_clk edges after reg_rst_n rose"
                                        : $sformatf("reg_clk edge %0d after reg_rst_n fell", reg_low_edges)));
    end
    if (power_on_done) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack unknown");
      end
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) begin
        fail($sformatf("cfg_rdata unknown with cfg_ack: %h", cfg_rdata));
      end
      if (!in_reset && cfg_ack === 1'b0 && cfg_rdata !== 32'h0) begin
        fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      end
      if (cfg_ack === 1'b1 && prev_ack) begin
        fail("cfg_ack high for two cycles");
      end
      if (cfg_ack === 1'b1 && !req_seen && !in_reset) begin
        fail("cfg_ack without a request");
      end
    end
    prev_ack = cfg_ack === 1'b1;
    if (cfg_ack === 1'b1 || logic_reset) begin
      req_seen = 1'b0;
    end else if (cfg_req === 1'b1) begin
      req_seen = 1'b1;
    end
  end

  // Test procedures live in a class so that each is compiled once, not at every call
  class gmc_tb_procedures;

    // Register access; ok is 0 when a reset cut it off
    task cfg_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit ok, input int max_latency = 3);
      int waited;
      ok = 1'b0;
      rdata = '0;
      @(posedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        return;
      end
      cfg_req <= 1'b1;
      cfg_we <= we;
      cfg_addr <= addr;
      cfg_wdata <= wdata;
      access_req_ps = $time + REG_PERIOD_PS;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        waited++;
        if (reg_rst_n !== 1'b1) begin
          cfg_req <= 1'b0;
          cfg_we <= 1'b0;
          return;
        end
        if (cfg_ack === 1'b1) begin
          rdata = cfg_rdata;
          access_ack_ps = $time - REG_PERIOD_PS;

          // MAP_HELD is checked here against map_out_tvalid and left out of STATUS,
          // so that the register model compares the rest
          if (!we && (addr & 12'hFFC) == ADDR_STATUS) begin
            bit [1:0] allowed;
            allowed = map_held_allowed(access_ack_ps);
            if (!allowed[rdata[STATUS_MAP_HELD]]) begin
              fail($sformatf("STATUS.MAP_HELD read %b, but the register side sampled %b on the second and third reg_clk edges before the read (map_out_tvalid, or 1 in its reset)",
                             rdata[STATUS_MAP_HELD], !rdata[STATUS_MAP_HELD]));
            end
            map_held_seen = rdata[STATUS_MAP_HELD];
            rdata[STATUS_MAP_HELD] = 1'b0;

            // With the register side idle, BUSY is the pixel side's pass flag. It is
            // checked here and cleared, so that STATUS compares with the model.
            if (!busy_check_off && !model_busy()) begin
              bit [1:0] term;
              term = pass_held_allowed(access_ack_ps);
              if (!term[rdata[STATUS_BUSY]]) begin
                fail($sformatf("STATUS.BUSY read %b with the register side idle, but the pass flag sampled on the second and third reg_clk edges before the read was %b (1 in the register reset, 0 from the onset of a pixel reset)",
                               rdata[STATUS_BUSY], !rdata[STATUS_BUSY]));
              end
              pass_held_seen = rdata[STATUS_BUSY];
              rdata[STATUS_BUSY] = 1'b0;
            end
          end
          access_latency = waited;
          cfg_req <= 1'b0;
          cfg_we <= 1'b0;
          ok = 1'b1;
          if (waited < 2) begin
            fail($sformatf("cfg_ack for address %03h in the cycle of the request", addr));
          end
          return;
        end
        if (waited >= max_latency) begin
          fail($sformatf("no cfg_ack for %s of address %03h within %0d cycles", we ? "write" : "read", addr, max_latency - 1));
          cfg_req <= 1'b0;
          cfg_we <= 1'b0;
          return;
        end
      end
    endtask

    task reg_write(input logic [11:0] addr, input logic [31:0] data, input int max_latency = 3);
      logic [31:0] unused;
      bit ok;
      bit cmd_err_before;
      cmd_err_before = model[2][STATUS_CMD_ERR];
      cfg_access(1'b1, addr, data, unused, ok, max_latency);
      write_ack_ps = access_ack_ps;
      if (ok && max_latency == 3) begin
        write_latency = access_latency;
      end
      map_held_at_write = 1'b0;
      pass_held_at_write = 1'b0;
      if (ok && (addr & 12'hFFC) == ADDR_CTRL && (data & CTRL_START) && data[1:0] == ENCODE && !model_busy()) begin
        bit [1:0] allowed;
        logic [31:0] status;
        allowed = map_held_allowed(access_ack_ps);
        map_held_at_write = allowed[1];
        // On the edge where the synchronizer may show either value, STATUS tells
        if (allowed == 2'b11 && pass_held_allowed(access_ack_ps) == 2'b01) begin
          busy_check_off = 1'b1;
          reg_read(ADDR_STATUS, status);
          busy_check_off = 1'b0;
          map_held_at_write = !status[STATUS_BUSY];
          $display("encode START on the reg_clk edge where MAP_HELD may read either value: %s", map_held_at_write ? "refused" : "accepted");
        end
      end

      // Any START is refused while the pass flag reads 1. Where it or MAP_HELD may read
      // either value, CMD_ERR tells, or BUSY once the flag can only read 0.
      if (ok && (addr & 12'hFFC) == ADDR_CTRL && (data & CTRL_START) && !model_busy()) begin
        bit [1:0] term;
        logic [31:0] status;
        longint write_ps;
        write_ps = access_ack_ps;
        term = pass_held_allowed(write_ps);
        pass_held_at_write = term[1];
        if (term == 2'b11 && !(data[1:0] == ENCODE && map_held_allowed(write_ps) == 2'b10)) begin
          busy_check_off = 1'b1;
          reg_read(ADDR_STATUS, status);
          busy_check_off = 1'b0;
          if (!cmd_err_before) begin
            pass_held_at_write = status[STATUS_CMD_ERR];
          end else if (pass_held_allowed(access_ack_ps) == 2'b01) begin
            pass_held_at_write = !status[STATUS_BUSY];
          end else begin
            fail("START where the pass flag may read either value, with CMD_ERR already set: the outcome cannot be told");
          end
          map_held_at_write = pass_held_at_write;
          $display("START on the reg_clk edge where the pass flag may read either value: %s", pass_held_at_write ? "refused" : "accepted");
        end
      end
      if (ok) begin
        model_write(addr, data);
      end else begin
        fail($sformatf("write of %08h to %03h was not acknowledged", data, addr));
      end
    endtask

    task reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit ok;
      cfg_access(1'b0, addr, 32'h0, data, ok);
      if (!ok) begin
        fail($sformatf("read of %03h was not acknowledged", addr));
      end
    endtask

    // Register model
    function int model_index(input logic [11:0] addr);
      if (addr[11:7] != 0) begin
        return -1;
      end
      return int'(addr[6:2]);
    endfunction

    function void model_reset();
      for (int i = 0; i < 32; i++) begin
        model[i] = 32'h0;
      end
      model[model_index(ADDR_ID)] = ID_VALUE;
      model[model_index(ADDR_WIDTH)] = 64;
      model[model_index(ADDR_HEIGHT)] = 64;
      ctrl_known = 1'b1;
    endfunction

    function bit model_busy();
      return model[model_index(ADDR_STATUS)][STATUS_BUSY];
    endfunction

    function bit size_ok(input logic [31:0] value);
      return value >= 4 && value <= 8192 && value % 4 == 0;
    endfunction

    function void model_write(input logic [11:0] addr, input logic [31:0] data);
      int i;
      i = model_index(addr);
      case (addr & 12'hFFC)
        ADDR_CTRL: begin
          if (model_busy()) begin
            if (data & CTRL_START) begin
              model[2][STATUS_CMD_ERR] = 1'b1;
            end
          end else if (data & CTRL_START) begin
            model[1] = {30'h0, data[1:0]};
            ctrl_known = 1'b1;

            // only an accepted START clears DONE and ABORT
            if (data[1:0] != 0 && size_ok(model[4]) && size_ok(model[5]) && !(data[1:0] == ENCODE && map_held_at_write) && !pass_held_at_write) begin
              model[2][STATUS_BUSY] = 1'b1;
              model[2][STATUS_DONE] = 1'b0;
              model[2][STATUS_ABORT] = 1'b0;
              flag_pending_ps = access_ack_ps;
            end else begin
              model[2][STATUS_CMD_ERR] = 1'b1;
              ctrl_known = 1'b0;
            end
          end else begin
            model[1] = {30'h0, data[1:0]};
            ctrl_known = 1'b1;
          end
        end
        ADDR_STATUS: begin
          model[2] = model[2] & ~(data & 32'h0000_000E);
        end
        ADDR_WIDTH, ADDR_HEIGHT: begin
          if (!model_busy()) begin
            model[i] = {18'h0, data[13:0]};
          end
        end
        ADDR_MAP_MIN, ADDR_MAP_MAX: begin
          if (!model_busy()) begin
            model[i] = sign_extend20(data);
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void model_results(input int pass, input logic [4:0] frame_errors);
      model[2] = (model[2] & 32'h0000_0004) | 32'h2 | (pass << 4) | (frame_errors << 8);
      model[model_index(ADDR_PIXELS)] = expect_mem[X_PIXELS];
      if (pass == MEASURE) begin
        model[model_index(ADDR_MAP_MIN)] = sign_extend20(expect_mem[X_MEASURE_MIN]);
        model[model_index(ADDR_MAP_MAX)] = sign_extend20(expect_mem[X_MEASURE_MAX]);
      end
      if (pass == VERIFY) begin
        model[model_index(ADDR_MAX_ERROR)] = expect_mem[X_MAX_ERROR];
        for (int i = 0; i < 16; i++) begin
          model[16 + i] = expect_mem[X_HIST + i];
        end
      end
    endfunction

    function void model_abort();
      model[2][STATUS_BUSY] = 1'b0;
      model[2][STATUS_ABORT] = 1'b1;
      flag_pending_ps = -1;
    endfunction

    function string register_name(input int i);
      case (i)
        0: return "ID";
        1: return "CTRL";
        2: return "STATUS";
        4: return "WIDTH";
        5: return "HEIGHT";
        6: return "MAP_MIN";
        7: return "MAP_MAX";
        8: return "MAX_ERROR";
        9: return "PIXELS";
        default: return i >= 16 ? $sformatf("HIST[%0d]", i - 16) : $sformatf("unused %03h", i * 4);
      endcase
    endfunction

    // Every register against the model, or only STATUS and the results
    task check_registers(input string where, input bit results_only = 1'b0);
      logic [31:0] value;
      for (int i = 0; i < 32; i++) begin
        if (results_only && !(i == 2 || i == 6 || i == 7 || i == 8 || i == 9 || i >= 16)) begin
          continue;
        end
        if (i == 1 && !ctrl_known) begin
          continue;
        end
        reg_read(12'(i * 4), value);
        check_equal($sformatf("%s, %s", where, register_name(i)), value, model[i]);
      end
      if (!results_only) begin
        reg_read(12'h080, value);
        check_equal($sformatf("%s, unused 080", where), value, 32'h0);
        reg_read(12'hFFC, value);
        check_equal($sformatf("%s, unused FFC", where), value, 32'h0);
        reg_read(ADDR_ID | 12'h3, value);
        check_equal($sformatf("%s, ID with address bits [1:0] set", where), value, ID_VALUE);
      end
    endtask

    // Case files
    task load_case(input string name);
      string dir;
      int expected_beats;
      case_name = name;
      dir = {"tests/cases/", name, CASE_SUFFIX, "/"};
      for (int i = 0; i < EXPECT_WORDS; i++) begin
        expect_mem[i] = WORD_SENTINEL;
      end
      $readmemh({dir, "expect.hex"}, expect_mem);
      if (expect_mem[EXPECT_WORDS - 1] === WORD_SENTINEL || $isunknown(expect_mem[EXPECT_WORDS - 1])) begin
        fail({"cannot read ", dir, "expect.hex"});
        finish_run();
      end
      width = expect_mem[X_WIDTH];
      height = expect_mem[X_HEIGHT];
      beats_per_line = (width + LANES - 1) / LANES;
      map_beats_per_row = (width + 31) / 32;
      expected_beats = beats_per_line * height;
      beats = expect_mem[X_BEATS];
      map_beats = expect_mem[X_MAP_BEATS];
      if (beats != expected_beats || map_beats != map_beats_per_row * height / 4 || expect_mem[X_PIXELS] != width * height
          || beats > BEAT_DEPTH || map_beats > MAP_DEPTH) begin
        fail($sformatf("%s: inconsistent expect.hex: %0dx%0d, %0d beats, %0d map beats, %0d pixels", name, width, height,
                       beats, map_beats, expect_mem[X_PIXELS]));
        finish_run();
      end
      hdr_mem[beats - 1] = BEAT_SENTINEL;
      sdr_mem[beats - 1] = BEAT_SENTINEL[36*LANES-1:0];
      map_mem[map_beats - 1] = 64'hBAD0_C0DE_F00D_BAD0;
      $readmemh({dir, "hdr.hex"}, hdr_mem, 0, beats - 1);
      $readmemh({dir, "sdr.hex"}, sdr_mem, 0, beats - 1);
      $readmemh({dir, "map.hex"}, map_mem, 0, map_beats - 1);
      if (hdr_mem[beats - 1] === BEAT_SENTINEL || sdr_mem[beats - 1] === BEAT_SENTINEL[36*LANES-1:0]
          || map_mem[map_beats - 1] === 64'hBAD0_C0DE_F00D_BAD0) begin
        fail({"short or missing beat files in ", dir});
        finish_run();
      end
    endtask

    // Stream engines are changed only between edges
    task stop_streams();
      @(negedge pix_clk);
      hdr_active = 1'b0;
      sdr_active = 1'b0;
      map_in_active = 1'b0;
      map_out_active = 1'b0;
    endtask

    task arm_streams(input int pass);
      @(negedge pix_clk);

      // the map of an encode pass that ended with beats still waiting
      if (map_complete && map_out_index < complete_beats) begin
        old_beats_per_row = complete_beats_per_row;
        old_index = map_out_index;
        old_limit = complete_beats;
      end
      map_complete = 1'b0;
      old_drop_pending = old_index < old_limit && (pass == MEASURE || pass == ENCODE);
      ready_seen = 1'b0;
      command_cycle = -1;
      pass_kind = pass;
      hdr_index = 0;
      sdr_index = 0;
      map_in_index = 0;
      map_out_index = 0;
      first_beat_cycle = -1;
      last_beat_cycle = -1;
      last_seen = 1'b0;
      last_progress_cycle = pix_cycle;
      pixel_offer_cycle = -1;
      hdr_last_wait_until = -1;
      sdr_last_wait_until = -1;
      map_in_pause_until = -1;
      pixel_stalls = 0;
      last_beat_waits = 0;
      lost_gap = 0;
      lost_map_wait = 0;
      lost_stall = 0;
      lost_other = 0;
      hdr_rows_early = 0;
      sdr_rows_early = 0;
      hdr_active = 1'b1;
      sdr_active = 1'b1;
      map_in_active = pass == VERIFY;
      map_out_active = pass == ENCODE;
    endtask

    function void clear_injections();
      hdr_drop_tuser = 0;
      hdr_extra_tuser = -1;
      hdr_moved_tlast = -1;
      sdr_drop_tuser = 0;
      sdr_extra_tuser = -1;
      sdr_moved_tlast = -1;
      map_in_moved_tlast = -1;
      map_out_hold_from = -1;
      map_out_hold_map_from = -1;
      map_out_hold_release = 1'b0;
      input_watch_from = -1;
      input_stalls = 0;
      pixel_start_cycle = 0;
      last_beat_delay = 0;
      map_in_delay = -1;
      map_in_pause_at = -1;
      map_in_pause_cycles = 0;
      map_row_check = 1'b0;
    endfunction

    function void set_gaps(input int percent);
      hdr_gap_pct = percent;
      sdr_gap_pct = percent;
      map_in_gap_pct = percent;
      map_out_gap_pct = percent;
    endfunction

    function logic [4:0] expected_frame_errors(input int pass);
      logic [4:0] flags;
      flags = '0;
      flags[0] = hdr_drop_tuser != 0 || hdr_extra_tuser >= 0;
      flags[1] = hdr_moved_tlast >= 0;
      flags[2] = sdr_drop_tuser != 0 || sdr_extra_tuser >= 0;
      flags[3] = sdr_moved_tlast >= 0;
      flags[4] = pass == VERIFY && map_in_moved_tlast >= 0;
      return flags;
    endfunction

    // Size and map range of the current case into the registers
    task configure(input int pass, input bit write_range = 1'b1);
      reg_write(ADDR_WIDTH, width);
      reg_write(ADDR_HEIGHT, height);
      if (pass != MEASURE && write_range) begin
        reg_write(ADDR_MAP_MIN, expect_mem[X_ENCODE_MIN]);
        reg_write(ADDR_MAP_MAX, expect_mem[X_ENCODE_MAX]);
      end
    endtask

    task start_pass(input int pass);
      arm_streams(pass);
      pass_armed = 1'b1;
      reg_write(ADDR_CTRL, CTRL_START | pass);
    endtask

    // At DONE an encode pass has its whole map in the FIFO or gone. The bench keeps it
    // for the beats that may leave in a later pass.
    task keep_map();
      if (old_index < old_limit) begin
        fail("an encode pass ran with beats of an earlier map still waiting");
      end
      for (int i = 0; i < map_beats; i++) begin
        old_map_mem[i] = map_mem[i];
        old_take_cycle[i] = 0;
      end
      complete_beats = map_beats;
      complete_beats_per_row = map_beats_per_row;
      map_complete = 1'b1;
    endtask

    // STATUS is read back to back until DONE. The reads give the bounds on DONE
    // from the pass's last accepted beat.
    task wait_done(input int pass, output bit done, input bit expect_busy = 1'b1);
      logic [31:0] value;
      bit ok;
      longint bound_ps;
      longint early_ps;
      int stall_limit;
      done = 1'b0;
      read_count = 0;
      stall_limit = 4 * beats + 20000;
      forever begin
        cfg_access(1'b0, ADDR_STATUS, 32'h0, value, ok);
        if (!ok) begin
          fail("STATUS poll not acknowledged");
          return;
        end
        if (read_count < MAX_READS) begin
          read_seen_ps[read_count] = access_req_ps;
          read_ack_ps[read_count] = access_ack_ps;
          read_value[read_count] = value;
          read_count++;
        end
        if (value[STATUS_DONE]) begin
          done = 1'b1;
          if (pass == ENCODE) begin
            keep_map();
          end
          break;
        end
        if (expect_busy && !value[STATUS_BUSY]) begin
          fail($sformatf("%s %s: STATUS %08h has neither BUSY nor DONE during the pass", case_name, pass_name(pass), value));
          return;
        end
        if (!expect_busy && value != 32'h0) begin
          fail($sformatf("%s %s: STATUS %08h after reg_rst_n and before the results", case_name, pass_name(pass), value));
          return;
        end
        if (!last_seen && pix_cycle - last_progress_cycle > stall_limit) begin
          fail($sformatf("%s %s: no transfer for %0d cycles; hdr %0d sdr %0d of %0d beats, map_in %0d map_out %0d of %0d",
                         case_name, pass_name(pass), stall_limit, hdr_index, sdr_index, beats, map_in_index, map_out_index, map_beats));
          return;
        end
        if (last_seen && $time > last_beat_ps + longint'(done_cycles(pass)) * pix_period_ps + 40 * REG_PERIOD_PS) begin
          fail($sformatf("%s %s: no DONE 40 reg_clk cycles after the bound", case_name, pass_name(pass)));
          return;
        end
      end

      if (!last_seen) begin
        fail($sformatf("%s %s: DONE before the frame's last beat (hdr %0d sdr %0d of %0d)", case_name, pass_name(pass), hdr_index, sdr_index, beats));
        return;
      end
      early_ps = last_beat_ps + longint'(done_cycles(pass)) * pix_period_ps;
      bound_ps = early_ps + 4 * REG_PERIOD_PS;
      for (int i = 0; i < read_count; i++) begin
        if (read_value[i][STATUS_DONE] && read_ack_ps[i] < early_ps) begin
          fail($sformatf("%s %s: DONE read %0d ps after the last beat, earlier than %0d pixel cycles",
                         case_name, pass_name(pass), read_ack_ps[i] - last_beat_ps, done_cycles(pass)));
        end
        // a register reset that ends after the last beat may hold the results back
        if (!read_value[i][STATUS_DONE] && read_seen_ps[i] > bound_ps && reg_reset_high_ps < last_beat_ps) begin
          fail($sformatf("%s %s: STATUS %08h without DONE on a read seen %0d ps after the last beat (bound %0d ps)",
                         case_name, pass_name(pass), read_value[i], read_seen_ps[i] - last_beat_ps, bound_ps - last_beat_ps));
        end
      end
    endtask

    // One whole pass of the current case, with every result checked
    task run_pass(input int pass, input string label = "", input longint phase_target = -1, input int poll_class = 0,
                  input bit leave_map = 1'b0, input bit retry_refused = 1'b0);
      bit done;
      longint limit;
      string where;
      logic [31:0] value;
      where = $sformatf("%s %s%s", case_name, pass_name(pass), label);
      start_pass(pass);

      // a refused encode START is written again once MAP_HELD reads 0
      if (retry_refused && pass == ENCODE && !model_busy()) begin
        encode_refusals++;
        pass_armed = 1'b0;
        stop_streams();
        reg_read(ADDR_STATUS, value);
        check_equal({where, ", STATUS after the refused START"}, value, model[2]);
        reg_write(ADDR_STATUS, 32'h4);
        wait_map_free(where);
        start_pass(pass);
      end
      if (phase_target >= 0) begin
        align_last_beat(phase_target, poll_class);
      end
      wait_done(pass, done);
      if (!done) begin
        finish_run();
      end
      model_results(pass, expected_frame_errors(pass));

      // map beats may still be leaving
      if (pass == ENCODE && !leave_map) begin
        limit = pix_cycle + 20 * map_beats + 5000;
        while (map_out_index < map_beats && pix_cycle < limit) begin
          @(posedge pix_clk);
        end
      end
      repeat (8) @(posedge pix_clk);
      stop_streams();
      if (hdr_index != beats || sdr_index != beats) begin
        fail($sformatf("%s: %0d HDR and %0d SDR beats taken, expected %0d", where, hdr_index, sdr_index, beats));
      end
      if (pass == VERIFY && map_in_index != map_beats) begin
        fail($sformatf("%s: %0d map_in beats taken, expected %0d", where, map_in_index, map_beats));
      end
      if (pass == ENCODE && !leave_map && map_out_index != map_beats) begin
        fail($sformatf("%s: %0d map_out beats, expected %0d", where, map_out_index, map_beats));
      end
      pass_rate = real'(width * height) / real'(last_beat_cycle - first_beat_cycle + 1);
      pass_armed = 1'b0;
      if (pass == ENCODE) begin
        encode_stalls += lost_stall;
      end
      if (rate_report) begin
        report_rate(pass);
      end

      check_registers(where, 1'b1);
      reg_write(ADDR_STATUS, 32'h2);
      reg_read(ADDR_STATUS, value);
      check_equal({where, ", STATUS after clearing DONE"}, value, model[2]);
    endtask

    // Pixels a cycle of one pass beside the ideal for its width, and the cycles lost by
    // cause. With the sources always valid every cycle of the window without a beat has
    // a cause, so the causes must add up.
    task report_rate(input int pass);
      longint cycles;
      real part_filled;
      int lost;
      cycles = last_beat_cycle - first_beat_cycle + 1;
      part_filled = real'(beats * LANES - width * height) / real'(LANES);
      lost = lost_map_wait + lost_stall + lost_gap + lost_other;
      $display("%s %s: %0d pixels in %0d beats over %0d cycles, %0.4f pixels a cycle, ideal %0.4f for width %0d",
               case_name, pass_name(pass), width * height, beats, cycles, pass_rate, real'(width) / real'(beats_per_line), width);
      $display("%s %s: cycles lost against %0d pixels a cycle: part-filled last beats %0.2f, map row wait %0d, map-out stall %0d, input gaps %0d, other %0d",
               case_name, pass_name(pass), LANES, part_filled, lost_map_wait, lost_stall, lost_gap, lost_other);
      if (cycles - beats != lost) begin
        fail($sformatf("%s %s: %0d cycles for %0d beats, but %0d lost cycles counted", case_name, pass_name(pass), cycles, beats, lost));
      end
    endtask

    // Measure, encode and verify of one case; the case's own map range goes in before encode
    task run_case(input string name, input int first_pass = MEASURE, output real rate);
      load_case(name);
      rate = 1.0e9;
      for (int pass = first_pass; pass <= VERIFY; pass++) begin
        if (pass == MEASURE || pass == first_pass) begin
          configure(pass);
        end else if (expect_mem[X_ENCODE_MIN] != expect_mem[X_MEASURE_MIN] || expect_mem[X_ENCODE_MAX] != expect_mem[X_MEASURE_MAX]) begin
          reg_write(ADDR_MAP_MIN, expect_mem[X_ENCODE_MIN]);
          reg_write(ADDR_MAP_MAX, expect_mem[X_ENCODE_MAX]);
        end
        run_pass(pass);
        if (pass_rate < rate) begin
          rate = pass_rate;
        end
      end
    endtask

    // Resets: asserted off both clocks' edges, held for the given time
    task apply_reset(input bit pix, input bit regs, input longint pix_low, input longint reg_low);
      longint start;
      longint pix_end;
      longint reg_end;
      start = off_edges($time + 1);
      #(start - $time);
      if (pix) begin
        pix_rst_n = 1'b0;
        pass_armed = 1'b0;
        hdr_active = 1'b0;
        sdr_active = 1'b0;
        map_in_active = 1'b0;
        map_out_active = 1'b0;
      end
      if (regs) begin
        reg_rst_n = 1'b0;
      end
      pix_end = pix ? off_edges(start + pix_low) : start;
      reg_end = regs ? off_edges(start + reg_low) : start;
      if (pix_end == reg_end && pix && regs) begin
        reg_end = off_edges(reg_end + 1);
      end
      if (pix && (!regs || pix_end < reg_end)) begin
        #(pix_end - $time);
        pix_rst_n = 1'b1;
        if (regs) begin
          #(reg_end - $time);
          reg_rst_n = 1'b1;
        end
      end else begin
        if (regs) begin
          #(reg_end - $time);
          reg_rst_n = 1'b1;
        end
        if (pix) begin
          #(pix_end - $time);
          pix_rst_n = 1'b1;
        end
      end
    endtask

    function longint pix_reset_min_ps();
      longint by_pix;
      longint by_reg;
      by_pix = longint'(PIX_RESET_CYCLES) * pix_period_ps;
      by_reg = longint'(PIX_RESET_REG_CYCLES) * REG_PERIOD_PS;
      return by_pix > by_reg ? by_pix : by_reg;
    endfunction

    function longint reg_reset_min_ps();
      return longint'(REG_RESET_CYCLES) * REG_PERIOD_PS;
    endfunction

    // Time of the n-th rising edge after at_ps
    function longint pix_edge_after(input longint at_ps, input int n);
      return pix_origin_ps + ((at_ps - pix_origin_ps) / pix_period_ps + longint'(n)) * pix_period_ps;
    endfunction

    function longint reg_edge_after(input longint at_ps, input int n);
      return reg_origin_ps + ((at_ps - reg_origin_ps) / REG_PERIOD_PS + longint'(n)) * REG_PERIOD_PS;
    endfunction

    // The register side acts on a pixel reset on the third reg_clk edge after the pixel
    // logic enters reset (the third pix_clk edge). Where a reg_clk edge falls in the same
    // time step as that pix_clk edge, the simulator may order it either way, so the onset
    // can also be one edge earlier. Edges are numbered as in reg_edge_number.
    function int onset_edge(input longint fall_ps);
      return reg_edge_number(fall_ps, reg_edge_after(pix_edge_after(fall_ps, 3), 3));
    endfunction

    function int onset_edge_earliest(input longint fall_ps);
      longint entry_ps;
      entry_ps = pix_edge_after(fall_ps, 3);
      return (entry_ps - reg_origin_ps) % REG_PERIOD_PS == 0 ? onset_edge(fall_ps) - 1 : onset_edge(fall_ps);
    endfunction

    // Number of the reg_clk edge at at_ps, counting the first edge after from_ps as 1
    function int reg_edge_number(input longint from_ps, input longint at_ps);
      longint first_ps;
      first_ps = reg_origin_ps + (from_ps - reg_origin_ps + REG_PERIOD_PS - 1) / REG_PERIOD_PS * REG_PERIOD_PS;
      if (at_ps < first_ps) begin
        return 0;
      end
      return int'((at_ps - first_ps) / REG_PERIOD_PS) + 1;
    endfunction

    // The pass flag as seen by BUSY

    // Samples from the fall of reg_rst_n to the third reg_clk edge after its rise read 1
    function bit reg_reset_sample(input longint sample_ps);
      if (sample_ps < reg_reset_low_ps) begin
        return 1'b0;
      end
      return reg_reset_high_ps <= reg_reset_low_ps || sample_ps <= reg_edge_after(reg_reset_high_ps, 3);
    endfunction

    function bit flag_held_between(input longint sample_ps, input longint take_ps, input longint send_ps);
      return take_ps >= 0 && sample_ps > take_ps && (send_ps < 0 || sample_ps < send_ps);
    endfunction

    // The flag as the reg_clk edge at sample_ps samples it: bit 0 may be 0, bit 1 may be 1.
    // A pix_clk edge in the same time step may give either value.
    function bit [1:0] pass_flag_sample(input longint sample_ps);
      bit [1:0] value;
      value = 2'b01;
      if (flag_pending_ps >= 0 && sample_ps > flag_pending_ps) begin
        value = 2'b11;
      end
      if (flag_held_between(sample_ps, flag_take_ps, flag_send_ps) || flag_held_between(sample_ps, flag_prev_take_ps, flag_prev_send_ps)) begin
        value = 2'b10;
      end
      if ((sample_ps - pix_origin_ps) % pix_period_ps == 0
          && (sample_ps == flag_take_ps || sample_ps == flag_send_ps || sample_ps == flag_prev_take_ps || sample_ps == flag_prev_send_ps)) begin
        value = 2'b11;
      end
      return value;
    endfunction

    // The pixel reset seen on the register side masks the flag from the onset edge until a
    // few edges after the pixel logic leaves reset: bit 0 may be unmasked, bit 1 may be
    // masked
    function bit [1:0] pix_reset_mask(input longint at_ps);
      longint entry_ps;
      longint onset_ps;
      longint earliest_ps;
      longint end_ps;
      bit low;
      low = pix_reset_high_ps <= pix_reset_low_ps;
      entry_ps = pix_edge_after(pix_reset_low_ps, 3);
      onset_ps = reg_edge_after(entry_ps, 3);
      earliest_ps = (entry_ps - reg_origin_ps) % REG_PERIOD_PS == 0 ? onset_ps - REG_PERIOD_PS : onset_ps;
      end_ps = reg_edge_after(pix_edge_after(pix_reset_high_ps, 3), 4);
      return {at_ps >= earliest_ps && (low || at_ps <= end_ps), !(at_ps >= onset_ps && (low || at_ps < pix_reset_high_ps))};
    endfunction

    // The values of BUSY allowed with the register side idle on the reg_clk edge at at_ps,
    // as bit 0 (may read 0) and bit 1 (may read 1). The synchronizer gives the flag as
    // sampled on edge A - 2, or A - 3 when a stage goes metastable. The simulators have no
    // metastable stage, so exact leaves A - 3 out.
    function bit [1:0] pass_held_allowed(input longint at_ps, input bit exact = 1'b0);
      bit [1:0] allowed;
      bit [1:0] mask;
      allowed = 2'b00;
      for (int back = 2; back <= (exact ? 2 : 3); back++) begin
        longint sample_ps;
        sample_ps = at_ps - longint'(back) * REG_PERIOD_PS;
        if (sample_ps <= 1) begin
          allowed = 2'b11;
        end else if (reg_reset_sample(sample_ps)) begin
          allowed[1] = 1'b1;
        end else begin
          allowed |= pass_flag_sample(sample_ps);
        end
      end
      mask = pix_reset_mask(at_ps);
      if (!mask[0]) begin
        return 2'b01;
      end
      if (mask[1]) begin
        allowed[0] = 1'b1;
      end
      return allowed;
    endfunction

    // The first register request after a reset, raised in the first cycle, is served
    task first_access_after_reg_reset();
      logic [31:0] value;
      bit ok;
      int seen_edge;
      int ack_edge;
      cfg_access(1'b0, ADDR_ID, 32'h0, value, ok, 6);
      if (!ok) begin
        fail("first register read after reg_rst_n was not served");
      end else begin
        check_equal("first read after reg_rst_n, ID", value, ID_VALUE);

        // the register file sees requests from edge 4 after the pin rises and answers
        // one or two cycles later
        seen_edge = reg_edge_number(reg_reset_high_ps, access_req_ps);
        seen_edge = seen_edge < 4 ? 4 : seen_edge;
        ack_edge = reg_edge_number(reg_reset_high_ps, access_ack_ps) + 1;
        if (ack_edge < seen_edge + 1 || ack_edge > seen_edge + 2) begin
          fail($sformatf("first read after reg_rst_n completed on reg_clk edge %0d after the pin rose, expected %0d or %0d",
                         ack_edge, seen_edge + 1, seen_edge + 2));
        end
      end
    endtask

    // Tests

    task test_workload();
      real rate;
      set_gaps(0);
      check_registers("after power-on reset");
      rate_report = 1'b1;
      run_case("workload", MEASURE, rate);
      rate_report = 1'b0;
      $display("FIGURE pixels_per_cycle %0.4f", rate);
      $display("workload: lowest pass %0.4f pixels a cycle, ideal %0.4f for %0d-pixel lines of %0d beats at %0d lanes",
               rate, real'(width) / real'(beats_per_line), width, beats_per_line, LANES);
      check_registers("after the three passes");
    endtask

    // Gaps on all four streams, with the rates drawn from the seed. The run takes the
    // sequences of two seeds in turn, so that both case lists run.
    task test_stalls();
      real rate;
      for (int sequence_seed = seed; sequence_seed <= seed + 1; sequence_seed++) begin
        string cases [$];
        seed_generators(sequence_seed);
        if (sequence_seed % 2 == 1) begin
          cases = '{"small_64x16", "w68", "quant_near", "gain_edges"};
        end else begin
          cases = '{"w64", "min_4x4", "flat", "quant_mid", "quant_ties_524288"};
        end
        $display("stalls: sequence of seed %0d", sequence_seed);
        foreach (cases[i]) begin
          hdr_gap_pct = 10 + random_below(50);
          sdr_gap_pct = 10 + random_below(50);
          map_in_gap_pct = 10 + random_below(60);
          map_out_gap_pct = 10 + random_below(70);
          $display("%s: gaps hdr %0d%% sdr %0d%% map_in %0d%% map_out ready low %0d%%", cases[i], hdr_gap_pct, sdr_gap_pct,
                   map_in_gap_pct, map_out_gap_pct);
          run_case(cases[i], MEASURE, rate);
        end
        check_registers($sformatf("after the stalled cases of seed %0d", sequence_seed));
      end
    endtask

    // Codes at an exact half (rounded up) and one unit from a tie, where a reciprocal
    // alone misses, and a flat frame whose range is zero
    task test_quant();
      real rate;
      set_gaps(0);
      run_case("quant_mid", MEASURE, rate);
      run_case("quant_near", MEASURE, rate);
      run_case("flat", MEASURE, rate);
      run_case("w64", MEASURE, rate);
      run_case("w68", MEASURE, rate);
      run_case("gain_edges", MEASURE, rate);
      for (int i = 0; i < 6; i++) begin
        run_case($sformatf("quant_ties_%0d", TIES_RANGES[i]), MEASURE, rate);
      end
    endtask

    // The sink holds map_out low from the last map row until long after the frame.
    // The inputs must not stall on it and DONE keeps its bound, then every map beat leaves.
    task test_frame_end();
      string cases [2];
      cases[0] = "small_64x16";
      cases[1] = "workload";
      set_gaps(0);
      for (int i = 0; i < 2; i++) begin
        load_case(cases[i]);
        configure(ENCODE);
        clear_injections();
        // The hold starts once only the last map row is still to leave, because the
        // FIFO can take one row of the workload but not the two beats before it.
        map_out_hold_map_from = map_beats - map_beats_per_row;
        input_watch_from = (height - 4) * beats_per_line;
        fork
          run_pass(ENCODE, ", map_out held low across the frame end");
          begin
            wait (pass_armed);
            wait (last_seen);
            repeat (2000) @(posedge pix_clk);
            @(negedge pix_clk);
            map_out_hold_release = 1'b1;
          end
        join
        $display("%s encode: %0d of %0d map beats still in the block at the last beat, sink released 2000 cycles later", case_name,
                 map_beats - map_out_at_last, map_beats);
        if (input_stalls != 0) begin
          fail($sformatf("%s: inputs stalled %0d cycles in the last region row while map_out was held", case_name, input_stalls));
        end
        clear_injections();
      end
    endtask

    // One encode pass with the sink refusing map_out on hold_cycles edges from the first
    // beat of a region row, the pixel sources always valid. A map row of the workload is
    // 8 beats, as many as the FIFO holds, so the pixel ports must close before two region
    // rows are taken in the hold.
    task mid_frame_hold_pass(input int region_row, input int hold_cycles);
      string label;
      int hold_from;
      int refused;
      int stalled;
      int taken_from;
      int taken;
      bit waiting;
      longint released;
      int resume;
      clear_injections();
      hold_from = 4 * region_row * beats_per_line;
      map_out_hold_from = hold_from;
      label = $sformatf(", map_out held %0d cycles from region row %0d", hold_cycles, region_row);
      refused = 0;
      stalled = 0;
      waiting = 1'b0;
      resume = -1;
      fork
        run_pass(ENCODE, label);
        begin
          wait (pass_armed);
          wait (hdr_index >= hold_from);
          taken_from = hdr_index;

          // Sample between edges, where the handshakes show what the next edge takes.
          while (refused < hold_cycles) begin
            @(negedge pix_clk);
            if (map_out_tready !== 1'b1) begin
              refused++;
            end
            waiting = (hdr_tvalid === 1'b1 && hdr_tready !== 1'b1) || (sdr_tvalid === 1'b1 && sdr_tready !== 1'b1);
            if (waiting) begin
              stalled++;
            end
          end
          taken = hdr_index - taken_from;
          map_out_hold_release = 1'b1;
          released = pix_cycle;

          // first pixel beat after the release
          while (resume < 0 && pix_cycle - released < 1000) begin
            @(negedge pix_clk);
            if ((hdr_tvalid === 1'b1 && hdr_tready === 1'b1) || (sdr_tvalid === 1'b1 && sdr_tready === 1'b1)) begin
              resume = int'(pix_cycle - released);
            end
          end
        end
      join
      $display("%s encode%s: %0d HDR beats taken in the hold, pixel inputs stalled %0d cycles, resumed %0d cycles after the release",
               case_name, label, taken, stalled, resume);

      // checks of the hold
      if (taken >= 8 * beats_per_line) begin
        fail($sformatf("%s encode%s: %0d HDR beats taken with the sink held, two region rows are %0d", case_name, label, taken,
                       8 * beats_per_line));
      end
      if (stalled == 0 || !waiting) begin
        fail($sformatf("%s encode%s: pixel inputs stalled %0d cycles in the hold and %0s at its end", case_name, label, stalled,
                       waiting ? "waited" : "did not wait"));
      end
      if (resume < 0 || resume > 100) begin
        fail($sformatf("%s encode%s: pixel inputs did not resume within 100 cycles of the release", case_name, label));
      end
      clear_injections();
    endtask

    // The sink holds map_out for 3,000 cycles in mid-frame. From region row 2 the FIFO
    // fills long before the frame end. From region row 14 the inputs come to rest in the
    // last line of that row, so the release finds them just before the last region row
    // with map beats waiting in the FIFO.
    task test_mid_frame_hold();
      set_gaps(0);
      load_case("workload");
      configure(ENCODE);
      mid_frame_hold_pass(2, 3000);
      mid_frame_hold_pass(height / 4 - 2, 3000);
    endtask

    // Frame sizes at the limits. At three lanes 4,000 leaves one pixel in a line's last beat.
    task test_limits();
      real rate;
      set_gaps(0);
      run_case("wide_8192", MEASURE, rate);
      run_case("tall_4x", MEASURE, rate);
      run_case("min_4x4", MEASURE, rate);
      if (LANES == 3) begin
        run_case("wide_4000", MEASURE, rate);
      end
      check_registers("after the size limits");
    endtask

    // Lines of one and two accumulator words, where the next line reads a word soon after
    // its write (at three lanes, width 8 reads it in the cycle after). At three lanes the
    // last beat of a 36-pixel line stays in the first map word, so the upsampler drops
    // two queued words as the next line starts. Each case runs all three passes without
    // gaps, with gaps on every stream, and with the sources always valid against a slow
    // sink, which must stall the pipeline in the encode pass.
    task test_narrow();
      string cases [$];
      real rate;
      cases = '{"w8", "w12", "w24", "w36", "w48"};
      foreach (cases[i]) begin
        set_gaps(0);
        run_case(cases[i], MEASURE, rate);

        hdr_gap_pct = 10 + random_below(50);
        sdr_gap_pct = 10 + random_below(50);
        map_in_gap_pct = 10 + random_below(60);
        map_out_gap_pct = 10 + random_below(70);
        $display("%s: gaps hdr %0d%% sdr %0d%% map_in %0d%% map_out ready low %0d%%", cases[i], hdr_gap_pct, sdr_gap_pct,
                 map_in_gap_pct, map_out_gap_pct);
        run_case(cases[i], MEASURE, rate);

        // A sink that takes one beat in 100 to 149 cycles is slower than the map rows of
        // every case here, so the map-out FIFO fills long before the frame end.
        set_gaps(0);
        map_in_gap_pct = 50 + random_below(40);
        map_out_period = 100 + random_below(50);
        encode_stalls = 0;
        run_case(cases[i], MEASURE, rate);
        $display("%s: map_in gaps %0d%%, map_out ready once in %0d cycles, pixel inputs stalled %0d cycles in encode", cases[i],
                 map_in_gap_pct, map_out_period, encode_stalls);
        if (encode_stalls == 0) begin
          fail($sformatf("%s: map_out ready once in %0d cycles never stalled the encode pass", case_name, map_out_period));
        end
        map_out_period = 0;
      end
      check_registers("after the narrow frames");
    endtask

    task expect_command_error(input string what, input logic [31:0] ctrl);
      logic [31:0] value;
      reg_write(ADDR_STATUS, 32'hE);
      reg_write(ADDR_CTRL, ctrl);
      repeat (60) @(posedge pix_clk);
      reg_read(ADDR_STATUS, value);
      check_equal({what, ", STATUS"}, value, model[2]);
      if (!value[STATUS_CMD_ERR] || value[STATUS_BUSY]) begin
        fail($sformatf("%s: STATUS %08h, expected CMD_ERR without BUSY", what, value));
      end
      reg_write(ADDR_STATUS, 32'h4);
      reg_read(ADDR_STATUS, value);
      check_equal({what, ", STATUS after clearing CMD_ERR"}, value, model[2]);
      reg_write(ADDR_CTRL, 32'h0);
    endtask

    // Bad commands, writes during a pass, and framing errors on every stream
    task test_framing();
      logic [31:0] value;
      bit done;
      set_gaps(0);
      load_case("small_64x16");
      clear_injections();

      // sizes and passes that must not start
      reg_write(ADDR_HEIGHT, 16);
      reg_write(ADDR_WIDTH, 0);
      expect_command_error("width 0", CTRL_START | MEASURE);
      reg_write(ADDR_WIDTH, 6);
      expect_command_error("width 6", CTRL_START | MEASURE);
      reg_write(ADDR_WIDTH, 8196);
      expect_command_error("width 8196", CTRL_START | ENCODE);
      reg_write(ADDR_WIDTH, 32'hFFFF_FFFF);
      reg_read(ADDR_WIDTH, value);
      check_equal("WIDTH written with all ones", value, model[4]);
      expect_command_error("width 0x3FFF", CTRL_START | VERIFY);
      reg_write(ADDR_WIDTH, 64);
      reg_write(ADDR_HEIGHT, 0);
      expect_command_error("height 0", CTRL_START | MEASURE);
      reg_write(ADDR_HEIGHT, 8200);
      expect_command_error("height 8200", CTRL_START | MEASURE);
      reg_write(ADDR_HEIGHT, 16);
      expect_command_error("pass 0", CTRL_START);
      reg_write(ADDR_MAP_MIN, 32'h0008_0000);
      reg_read(ADDR_MAP_MIN, value);
      check_equal("MAP_MIN sign extension", value, 32'hFFF8_0000);
      check_registers("after the refused commands");

      // writes while busy are ignored, START sets CMD_ERR, the pass carries on
      configure(MEASURE);
      start_pass(MEASURE);
      repeat (20) @(posedge pix_clk);
      reg_write(ADDR_WIDTH, 128);
      reg_write(ADDR_HEIGHT, 8);
      reg_write(ADDR_MAP_MIN, 32'h1234);
      reg_write(ADDR_MAP_MAX, 32'h5678);
      reg_write(ADDR_CTRL, CTRL_START | ENCODE);
      wait_done(MEASURE, done);
      if (!done) begin
        finish_run();
      end
      model_results(MEASURE, 5'h0);
      repeat (8) @(posedge pix_clk);
      stop_streams();
      pass_armed = 1'b0;
      check_registers("after writes during a measure pass");
      reg_write(ADDR_STATUS, 32'h6);

      // framing errors, one stream at a time, then all at once
      for (int variant = 0; variant < 8; variant++) begin
        clear_injections();
        case (variant)
          0: hdr_drop_tuser = 1;
          1: hdr_extra_tuser = beats / 2 + 1;
          2: hdr_moved_tlast = 3 * beats_per_line;
          3: sdr_drop_tuser = 1;
          4: sdr_extra_tuser = 5;
          5: sdr_moved_tlast = beats - 1;
          6: map_in_moved_tlast = 0;
          default: begin
            hdr_drop_tuser = 1;
            hdr_moved_tlast = beats_per_line;
            sdr_extra_tuser = beats - 1;
            sdr_moved_tlast = 0;
            map_in_moved_tlast = map_beats - 2;
          end
        endcase
        if (variant < 6) begin
          configure(MEASURE);
          run_pass(MEASURE, $sformatf(", framing variant %0d", variant));
        end else begin
          configure(VERIFY);
          run_pass(VERIFY, $sformatf(", framing variant %0d", variant));
        end
      end
      clear_injections();

      // a clean pass clears the error bits
      configure(MEASURE);
      run_pass(MEASURE, ", clean after framing errors");

      // the largest frame starts, and a pixel reset drops it
      reg_write(ADDR_WIDTH, 8192);
      reg_write(ADDR_HEIGHT, 8192);
      width = 8192;
      height = 8192;
      beats = 4 * 8192 * 8192;
      set_gaps(100);
      start_pass(MEASURE);
      repeat (100) @(posedge pix_clk);
      reg_read(ADDR_STATUS, value);
      check_equal("8192 x 8192 pass started, STATUS", value, model[2]);
      apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
      model_abort();
      repeat (12) @(posedge reg_clk);
      check_registers("after a pixel reset in the 8192 x 8192 pass");
      set_gaps(0);
      load_case("min_4x4");
      run_case("min_4x4", MEASURE, pass_rate);
    endtask

    // Resets at random phases in mid traffic, each alone and both, with a pass after each.
    // Half of the pixel resets are followed by START and a beat in the first cycle.
    task test_reset_traffic();
      string cases [3];
      cases[0] = "w64";
      cases[1] = "small_64x16";
      cases[2] = "min_4x4";
      for (int iteration = 0; iteration < 9; iteration++) begin
        int kind;
        int pass;
        int at_beat;
        bit immediate;
        logic [31:0] value;
        bit done;
        kind = iteration % 3;
        pass = 1 + random_below(3);
        immediate = random_below(2) == 1;
        load_case(cases[random_below(2)]);
        clear_injections();
        hdr_gap_pct = random_below(40);
        sdr_gap_pct = random_below(40);
        map_in_gap_pct = random_below(40);
        map_out_gap_pct = random_below(60);
        configure(pass);
        start_pass(pass);
        at_beat = 1 + random_below(beats - 2);
        $display("reset %s in %s %s at beat %0d", reset_name(kind), case_name, pass_name(pass), at_beat);
        wait (hdr_index >= at_beat || sdr_index >= at_beat);
        #(random_below(pix_period_ps));
        if (kind == 0) begin
          if (immediate) begin
            fork
              apply_reset(1'b1, 1'b0, pix_reset_min_ps() + random_below(pix_period_ps * 8), 0);
              begin
                // beats still move on the first two edges of the reset, so the new
                // frame is offered only once the ports have closed
                wait (pix_rst_n === 1'b0);
                repeat (2) @(posedge pix_clk);
                arm_streams(pass);
              end
            join
            model_abort();
            pass_armed = 1'b1;
            reg_write(ADDR_CTRL, CTRL_START | pass);
            $display("START written %0d ps after pix_rst_n rose", access_ack_ps - pix_reset_high_ps);
            wait_done(pass, done);
            if (!done) begin
              finish_run();
            end
            model_results(pass, 5'h0);
            if (pass == ENCODE) begin
              wait (map_out_index >= map_beats);
            end
            repeat (8) @(posedge pix_clk);
            stop_streams();
            pass_armed = 1'b0;
            check_registers("pass started in the first cycle after pix_rst_n", 1'b1);
          end else begin
            apply_reset(1'b1, 1'b0, pix_reset_min_ps() + random_below(pix_period_ps * 8), 0);
            model_abort();
            repeat (6) @(posedge reg_clk);
            check_registers("after pix_rst_n in mid traffic");
          end
        end else if (kind == 1) begin
          fork
            apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps() + random_below(REG_PERIOD_PS * 4));
            begin
              wait (reg_rst_n === 1'b0);
              model_reset();
              wait (reg_rst_n === 1'b1);
              first_access_after_reg_reset();
            end
          join
          wait_done(pass, done, 1'b0);
          if (!done) begin
            finish_run();
          end
          model_results(pass, 5'h0);
          if (pass == ENCODE) begin
            wait (map_out_index >= map_beats);
          end
          repeat (8) @(posedge pix_clk);
          stop_streams();
          pass_armed = 1'b0;
          check_registers("after reg_rst_n in mid traffic");
        end else begin
          apply_reset(1'b1, 1'b1, pix_reset_min_ps(), reg_reset_min_ps());
          model_reset();
          first_access_after_reg_reset();
          check_registers("after both resets in mid traffic");
        end
        clear_injections();
        set_gaps(random_below(30));
        load_case(cases[random_below(3)]);
        configure(VERIFY);
        run_pass(VERIFY, ", after the reset");
      end
    endtask

    // Random traffic stopped at a random cycle, then a reset at its minimum length, in
    // the sequences of two seeds. Every register must read its reset value, and encode
    // and verify must run clean.
    task test_reset_start();
      for (int sequence_seed = seed; sequence_seed <= seed + 1; sequence_seed++) begin
        seed_generators(sequence_seed);
        $display("reset_start: sequence of seed %0d", sequence_seed);
        for (int iteration = 0; iteration < 6; iteration++) begin
          int kind;
          int pass;
          int stop_cycle;
          bit done;
          kind = iteration % 3;
          pass = 1 + random_below(3);
          load_case(random_below(2) == 1 ? "small_64x16" : "w64");
          clear_injections();
          set_gaps(random_below(50));
          configure(pass);
          start_pass(pass);
          stop_cycle = random_below(2 * beats + 200);
          repeat (stop_cycle) @(posedge pix_clk);
          @(negedge pix_clk);
          streams_paused = 1'b1;
          repeat (random_below(40)) @(posedge pix_clk);
          if (last_seen) begin
            wait_done(pass, done);
            model_results(pass, 5'h0);
          end
          $display("reset %s at minimum length, %s %s stopped after %0d cycles", reset_name(kind), case_name, pass_name(pass), stop_cycle);
          #(random_below(pix_period_ps));
          if (kind == 0) begin
            apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
            if (model_busy()) begin
              model_abort();
            end
            repeat (6) @(posedge reg_clk);
            check_registers("after pix_rst_n from a random state");
          end else if (kind == 1) begin
            apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
            model_reset();
            first_access_after_reg_reset();
            check_registers("after reg_rst_n from a random state");
            if (!last_seen) begin
              @(negedge pix_clk);
              streams_paused = 1'b0;
              wait_done(pass, done, 1'b0);
              if (!done) begin
                finish_run();
              end
              model_results(pass, 5'h0);
              if (pass == ENCODE) begin
                wait (map_out_index >= map_beats);
              end
              repeat (8) @(posedge pix_clk);
              check_registers("the pass in flight after reg_rst_n", 1'b1);
            end
          end else begin
            apply_reset(1'b1, 1'b1, pix_reset_min_ps(), reg_reset_min_ps());
            model_reset();
            first_access_after_reg_reset();
            check_registers("after both resets from a random state");
          end
          stop_streams();
          pass_armed = 1'b0;
          @(negedge pix_clk);
          streams_paused = 1'b0;
          set_gaps(0);
          configure(ENCODE);
          run_pass(ENCODE, ", after the reset");
          run_pass(VERIFY, ", after the reset");
        end
      end
    endtask

    // Results after a reset in a crossing: whole old or whole new, never a mix
    task check_whole(input string where, input bit pix, input bit may_be_new, input bit may_be_old);
      logic [31:0] value [32];
      logic [31:0] status;
      bit is_new;
      bit is_old;
      reg_read(ADDR_STATUS, status);
      for (int i = 6; i < 32; i++) begin
        if (i < 10 || i >= 16) begin
          reg_read(12'(i * 4), value[i]);
        end
      end
      is_new = 1'b1;
      is_old = 1'b1;
      for (int i = 6; i < 32; i++) begin
        if (i < 10 || i >= 16) begin
          if (value[i] !== model[i]) begin
            is_new = 1'b0;
          end
          if (value[i] !== saved_model[i]) begin
            is_old = 1'b0;
          end
        end
      end
      if (status[STATUS_BUSY]) begin
        fail($sformatf("%s: BUSY still high, STATUS %08h", where, status));
      end
      if (is_new && may_be_new && status[STATUS_DONE] && !status[STATUS_ABORT]) begin
        $display("%s: new results", where);
        return;
      end
      if (is_old && may_be_old && !status[STATUS_DONE] && (status[STATUS_ABORT] == pix)) begin
        $display("%s: old results", where);
        return;
      end
      fail($sformatf("%s: STATUS %08h with results %s%s (new allowed %b, old allowed %b); PIXELS %0d new %0d old %0d",
                     where, status, is_new ? "new" : "", is_old ? "old" : (is_new ? "" : "torn"), may_be_new, may_be_old,
                     value[9], model[9], saved_model[9]));
      for (int i = 6; i < 32; i++) begin
        if ((i < 10 || i >= 16) && value[i] !== model[i] && value[i] !== saved_model[i]) begin
          $display("  %s read %08h, new %08h, old %08h", register_name(i), value[i], model[i], saved_model[i]);
        end
      end
    endtask

    // Each reset alone swept across the START crossing and the results crossing
    task test_reset_crossing();
      string cases [2];
      cases[0] = "min_4x4";
      cases[1] = "w64";
      set_gaps(0);

      // START crossing: reset from the request's first edge over six reg_clk cycles
      for (int step = 0; step < 36; step++) begin
        bit pix;
        longint offset;
        bit done;
        logic [31:0] value;
        bit ok;
        pix = step % 2 == 0;
        offset = longint'(step / 2) * REG_PERIOD_PS / 3 + random_below(REG_PERIOD_PS / 3);
        load_case("min_4x4");
        configure(MEASURE);
        reg_write(ADDR_STATUS, 32'hE);
        arm_streams(MEASURE);
        pass_maybe = 1'b1;
        fork
          cfg_access(1'b1, ADDR_CTRL, CTRL_START | MEASURE, value, ok);
          begin
            @(posedge reg_clk);
            #(offset);
            if (pix) begin
              apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
            end else begin
              apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
            end
          end
        join
        if (pix) begin
          // A START written after the onset edge runs once the reset ends. One written
          // on or before it, or still crossing, is dropped.
          int edge_index;
          edge_index = reg_edge_number(pix_reset_low_ps, access_ack_ps);
          arm_streams(MEASURE);
          model_write(ADDR_CTRL, CTRL_START | MEASURE);
          repeat (8) @(posedge reg_clk);
          reg_read(ADDR_STATUS, value);
          if (value[STATUS_BUSY] && edge_index <= onset_edge_earliest(pix_reset_low_ps)) begin
            fail($sformatf("START on reg_clk edge %0d after pix_rst_n fell, onset on edge %0d, was kept: STATUS %08h",
                           edge_index, onset_edge(pix_reset_low_ps), value));
          end
          if (!value[STATUS_BUSY] && edge_index > onset_edge(pix_reset_low_ps)) begin
            fail($sformatf("START on reg_clk edge %0d after pix_rst_n fell, onset on edge %0d, was dropped: STATUS %08h",
                           edge_index, onset_edge(pix_reset_low_ps), value));
          end
          if (value[STATUS_BUSY] && edge_index > onset_edge_earliest(pix_reset_low_ps)) begin
            wait_done(MEASURE, done);
            model_results(MEASURE, 5'h0);
            check_registers($sformatf("START written %0d ps into pix_rst_n that ran after it", access_ack_ps - pix_reset_low_ps), 1'b1);
          $display("pix_rst_n %0d ps after a START request: ran after the reset", offset);
          end else begin
            model_abort();
            check_equal($sformatf("pix_rst_n %0d ps after a START request, STATUS", offset), value, model[2]);
            if (hdr_index != 0) begin
              fail($sformatf("pix_rst_n %0d ps after a START request: %0d beats taken after the reset", offset, hdr_index));
            end
            $display("pix_rst_n %0d ps after a START request: dropped", offset);
          end
          pass_maybe = 1'b0;
          reg_write(ADDR_STATUS, 32'hA);
        end else begin
          // taken whole by the pixel side, so its results arrive, or dropped whole
          model_reset();
          first_access_after_reg_reset();
          repeat (100) @(posedge pix_clk);
          if (hdr_index != 0) begin
            wait_done(MEASURE, done, 1'b0);
            model_results(MEASURE, 5'h0);
            pass_maybe = 1'b0;
            check_registers($sformatf("reg_rst_n %0d ps after a START request that ran", offset), 1'b1);
            $display("reg_rst_n %0d ps after a START request: ran", offset);
          end else begin
            pass_maybe = 1'b0;
            check_registers($sformatf("reg_rst_n %0d ps after a START request that was dropped", offset));
            $display("reg_rst_n %0d ps after a START request: dropped", offset);
          end
        end
        stop_streams();
        configure(MEASURE);
        run_pass(MEASURE, ", after a reset in the START crossing");
      end

      // Results crossing: reset from a few pixel cycles before the pixel side completes.
      // The logic enters reset three edges after the pin falls, so the sweep starts
      // seven cycles before the request.
      for (int step = 0; step < 36; step++) begin
        bit pix;
        int pass;
        int target;
        longint offset;
        longint early_ps;
        bit done;
        pix = step % 2 == 0;
        pass = (step / 2) % 2 == 0 ? MEASURE : VERIFY;
        target = (step / 4) % 2;
        offset = longint'(done_cycles(pass) > 7 ? done_cycles(pass) - 7 : 0) * pix_period_ps
                 + longint'(step / 4) * (8 * pix_period_ps + 6 * REG_PERIOD_PS) / 8 + random_below(pix_period_ps);

        // old results from the other case, so that old and new differ
        load_case(cases[1 - target]);
        configure(pass);
        run_pass(pass, ", before a reset in the results crossing");
        load_case(cases[target]);
        configure(pass);
        start_pass(pass);
        wait (last_seen);
        early_ps = last_beat_ps + longint'(done_cycles(pass)) * pix_period_ps;
        #(last_beat_ps + offset - $time);
        if (pix) begin
          saved_model = model;
          saved_model[2][STATUS_BUSY] = 1'b0;
          saved_model[2][STATUS_ABORT] = 1'b1;
          model_results(pass, 5'h0);
          apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
          repeat (8) @(posedge reg_clk);

          // new results need the request raised by the last edge before the pixel logic
          // is reset (edge 3), old ones an onset before the load
          check_whole($sformatf("pix_rst_n %0d ps after the last beat of %s %s", offset, case_name, pass_name(pass)), 1'b1,
                      early_ps <= pix_edge_after(pix_reset_low_ps, 3), pix_reset_low_ps < early_ps + 4 * REG_PERIOD_PS);
        end else begin
          apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
          model_reset();
          saved_model = model;
          model_results(pass, 5'h0);
          first_access_after_reg_reset();
          repeat (12) @(posedge reg_clk);

          // A load before the pin falls is acknowledged and then cleared with the
          // registers. A load from edge 1 of the reset on gets no acknowledge, or waits
          // for the reset to end, and the results land after the reset.
          check_whole($sformatf("reg_rst_n %0d ps after the last beat of %s %s", offset, case_name, pass_name(pass)), 1'b0,
                      early_ps + 4 * REG_PERIOD_PS > reg_reset_low_ps, early_ps < reg_reset_low_ps);
        end
        stop_streams();
        pass_armed = 1'b0;

        // both sides back to a known state
        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
        model_reset();
        first_access_after_reg_reset();
      end

      // START written on each reg_clk edge after pix_rst_n falls, in a reset held well
      // past the onset edge. Up to the onset the command is dropped with ABORT and must
      // never run. After it the command waits and runs once the reset ends.
      for (int step = 0; step < 16; step++) begin
        int delay;
        int edge_index;
        int onset;
        int onset_earliest;
        longint low_ps;
        longint fall_ps;
        logic [31:0] value;
        bit ok;
        bit done;
        delay = step % 8;
        edge_index = 0;
        onset = 0;
        onset_earliest = 0;
        load_case("min_4x4");
        configure(MEASURE);
        reg_write(ADDR_STATUS, 32'hE);
        @(negedge pix_clk);
        hdr_index = 0;
        sdr_index = 0;
        low_ps = longint'(16) * REG_PERIOD_PS + random_below(REG_PERIOD_PS);

        // a random phase against reg_clk, so that the onset falls on both possible edges
        #(random_below(REG_PERIOD_PS));
        fork
          apply_reset(1'b1, 1'b0, low_ps, 0);
          begin
            wait (pix_rst_n === 1'b0);
            fall_ps = $time;
            onset = onset_edge(fall_ps);
            onset_earliest = onset_edge_earliest(fall_ps);
            repeat (delay) @(posedge reg_clk);
            cfg_access(1'b1, ADDR_CTRL, CTRL_START | MEASURE, value, ok);
            if (!ok) begin
              fail("START during pix_rst_n was not acknowledged");
            end
            edge_index = reg_edge_number(fall_ps, access_ack_ps);
            model_write(ADDR_CTRL, CTRL_START | MEASURE);
            if (edge_index <= onset_earliest) begin
              model_abort();
            end else begin
              arm_streams(MEASURE);
              pass_armed = edge_index > onset;
              pass_maybe = edge_index <= onset;
            end
            reg_read(ADDR_STATUS, value);
            if (pix_rst_n !== 1'b0) begin
              fail($sformatf("START on reg_clk edge %0d after pix_rst_n fell: reset over before STATUS was read", edge_index));
            end else if (edge_index > onset_earliest && edge_index <= onset) begin
              if (value != model[2] && value != ((model[2] & ~32'h1) | 32'h8)) begin
                fail($sformatf("START on reg_clk edge %0d after pix_rst_n fell, onset on edge %0d or %0d: STATUS %08h",
                               edge_index, onset_earliest, onset, value));
              end
            end else begin
              check_equal($sformatf("START on reg_clk edge %0d after pix_rst_n fell, onset on edge %0d, STATUS in reset",
                                    edge_index, onset), value, model[2]);
            end
          end
        join

        // the reset is over: a kept command runs, a dropped one must stay dropped
        repeat (200) @(posedge pix_clk);
        reg_read(ADDR_STATUS, value);
        if (value[STATUS_BUSY] || value[STATUS_DONE]) begin
          if (edge_index <= onset_earliest) begin
            fail($sformatf("START on reg_clk edge %0d after pix_rst_n fell, onset on edge %0d, ran after the reset: STATUS %08h",
                           edge_index, onset, value));
          end
          wait_done(MEASURE, done);
          if (!done) begin
            finish_run();
          end
          model_results(MEASURE, 5'h0);
          repeat (8) @(posedge pix_clk);
          check_registers($sformatf("START on reg_clk edge %0d after pix_rst_n fell, run after the reset", edge_index), 1'b1);
          $display("START on reg_clk edge %0d after pix_rst_n fell, onset on edge %0d: ran after the reset", edge_index, onset);
        end else begin
          if (edge_index > onset) begin
            fail($sformatf("START on reg_clk edge %0d after pix_rst_n fell, onset on edge %0d, was dropped: STATUS %08h",
                           edge_index, onset, value));
          end
          if (edge_index > onset_earliest) begin
            model_abort();
          end
          check_equal($sformatf("START on reg_clk edge %0d after pix_rst_n fell, STATUS after the reset", edge_index), value, model[2]);
          if (hdr_index != 0 || sdr_index != 0) begin
            fail($sformatf("START on reg_clk edge %0d after pix_rst_n fell: %0d beats taken", edge_index, hdr_index));
          end
          $display("START on reg_clk edge %0d after pix_rst_n fell, onset on edge %0d: dropped", edge_index, onset);
        end
        stop_streams();
        pass_armed = 1'b0;
        pass_maybe = 1'b0;
        reg_write(ADDR_STATUS, 32'hA);
        configure(MEASURE);
        run_pass(MEASURE, ", after a START in a pixel reset");
      end
      check_registers("after the crossing sweeps");
    endtask

    // Verify passes whose map comes late or stops in the middle of the frame. Each line
    // must wait for its map rows, and the results stay exact.
    task test_map_late();
      string cases [3];
      cases[0] = "workload";
      cases[1] = "wide_8192";
      cases[2] = "tall_4x";
      set_gaps(0);
      foreach (cases[i]) begin
        load_case(cases[i]);
        for (int variant = 0; variant < 3; variant++) begin
          string label;
          int held;
          int row;
          clear_injections();
          map_row_check = 1'b1;
          if (variant < 2) begin
            map_in_delay = variant == 0 ? 300 : 3000;
            held = map_in_delay;
            label = $sformatf(", map_in %0d cycles after the pixels", map_in_delay);
          end else begin
            // halfway into the row that the middle line needs
            row = (height + 5) >> 3;
            if (row > height / 4 - 1) begin
              row = height / 4 - 1;
            end
            map_in_pause_at = row * map_beats_per_row + map_beats_per_row / 2;
            map_in_pause_cycles = 5000;
            held = map_in_pause_cycles;
            label = $sformatf(", map_in paused in row %0d", row);
          end
          configure(VERIFY);
          run_pass(VERIFY, label);
          $display("%s verify%s: pixel inputs stalled %0d cycles, %0d HDR and %0d SDR beats taken before their map rows",
                   case_name, label, pixel_stalls, hdr_rows_early, sdr_rows_early);
          if (pixel_stalls < held / 2) begin
            fail($sformatf("%s verify%s: pixels stalled only %0d cycles, so the late map was not waited for", case_name, label, pixel_stalls));
          end
        end
      end
      clear_injections();
      check_registers("after the late maps");
    endtask

    // One encode pass with the sink held and the pixel streams holding back the last
    // beat. The sink is let go 300 cycles after that beat is taken, or when nothing has
    // moved for 1,000 cycles, which is a failure.
    task frame_end_pass(input int delay, input bit hold_by_map, output int still_out);
      string label;
      clear_injections();
      if (hold_by_map) begin
        map_out_hold_map_from = map_beats - 8;
      end else begin
        map_out_hold_from = 0;
      end
      last_beat_delay = delay;
      label = $sformatf(", map_out held, last beat %0d cycles late", delay);
      fork
        run_pass(ENCODE, label);
        begin
          bit stuck;
          stuck = 1'b0;
          wait (pass_armed);
          while (!last_seen && !stuck) begin
            @(posedge pix_clk);
            stuck = pix_cycle - last_progress_cycle > 1000;
          end
          if (stuck) begin
            fail($sformatf("%s encode%s: no transfer for 1000 cycles with map_out held; hdr %0d sdr %0d of %0d beats, map_out %0d of %0d",
                           case_name, label, hdr_index, sdr_index, beats, map_out_index, map_beats));
          end else begin
            repeat (300) @(posedge pix_clk);
          end
          @(negedge pix_clk);
          map_out_hold_release = 1'b1;
        end
      join
      still_out = map_beats - map_out_at_last;
      if (pixel_stalls != 0 || last_beat_waits != 0) begin
        fail($sformatf("%s encode%s: pixel inputs waited %0d cycles, %0d of them on the last beat, while the rest of the map fit",
                       case_name, label, pixel_stalls, last_beat_waits));
      end
    endtask

    // The sweep of one case, with the last beat held back by 0 to 39 cycles in the given steps
    task sweep_frame_end(input string name, input bit hold_by_map, input int step);
      int still_out;
      int fewest;
      int most;
      int passes;
      string how;
      how = "from the first beat";
      if (hold_by_map) begin
        how = "for the last 8 map beats";
      end
      load_case(name);
      configure(ENCODE);
      fewest = map_beats;
      most = 0;
      passes = 0;
      for (int delay = 0; delay < 40; delay += step) begin
        frame_end_pass(delay, hold_by_map, still_out);
        fewest = still_out < fewest ? still_out : fewest;
        most = still_out > most ? still_out : most;
        passes++;
      end
      $display("frame_end_sweep: %s, sink held %s, %0d passes: %0d to %0d of %0d map beats still in the block at the last beat",
               case_name, how, passes, fewest, most, map_beats);
    endtask

    // Encode frames whose last beat comes 0 to 39 cycles late while the sink holds map_out.
    // The last beat must never wait, and DONE must keep its fixed count.
    task test_frame_end_sweep();
      set_gaps(0);

      // the whole map of w68 fits the FIFO
      sweep_frame_end("w68", 1'b0, 1);

      // six of the eight map beats of small_64x16 wait in the FIFO at the last beat, above
      // its stall level
      sweep_frame_end("small_64x16", 1'b0, 1);

      // The last eight map beats of wide_8192 are all made in the last line, so the FIFO
      // fills to the top as the frame ends. Its passes are long, so only four delays.
      sweep_frame_end("wide_8192", 1'b1, 13);
      clear_injections();
      check_registers("after the frame-end sweep");
    endtask

    // STATUS.DONE against the phase of reg_clk. Each pass starts its pixel streams on the
    // pix_clk edge that puts the last beat nearest a target phase, and the targets step
    // by one 32nd of a reg_clk period, starting half a step after a reg_clk edge. STATUS reads are three reg_clk cycles apart, so
    // every phase runs three times with the reads one cycle further on each time, and
    // together they sample every reg_clk edge after the last beat.
    task test_status_phase();
      longint earliest [4];
      longint latest [4];
      longint quiet [4];
      int pinned [4];
      longint phase [$];
      longint gap;
      longint widest;
      load_case("min_4x4");
      set_gaps(0);
      for (int pass = MEASURE; pass <= VERIFY; pass++) begin
        earliest[pass] = 64'h7FFF_FFFF_FFFF;
        latest[pass] = 0;
        quiet[pass] = 0;
        pinned[pass] = 0;
      end
      for (int k = 0; k < STATUS_PHASES; k++) begin
        longint target;
        target = (longint'(2 * k + 1) * REG_PERIOD_PS) / (2 * STATUS_PHASES);
        for (int pass = MEASURE; pass <= VERIFY; pass++) begin
          longint first_done;
          longint last_quiet;
          first_done = 64'h7FFF_FFFF_FFFF;
          last_quiet = 0;
          for (int poll_class = 0; poll_class < 3; poll_class++) begin
            longint seen;
            clear_injections();
            pixel_start_cycle = 64'h7FFF_FFFF_FFFF;
            configure(pass);
            run_pass(pass, $sformatf(", reg_clk phase %0d of %0d", k, STATUS_PHASES), target, poll_class);
            if (read_count < 2 || read_count >= MAX_READS || read_value[read_count - 2][STATUS_DONE]) begin
              fail($sformatf("status_phase: %s phase %0d has no read without DONE before the first with it", pass_name(pass), k));
              continue;
            end
            seen = read_ack_ps[read_count - 1] - last_beat_ps;
            first_done = seen < first_done ? seen : first_done;
            seen = read_seen_ps[read_count - 2] - last_beat_ps;
            last_quiet = seen > last_quiet ? seen : last_quiet;
            if (pass == MEASURE && poll_class == 0) begin
              phase.push_back((last_beat_ps - reg_origin_ps) % REG_PERIOD_PS);
            end
          end

          // Reads one reg_clk cycle apart pin the edge on which DONE arrived. The three
          // runs land a few picoseconds apart, so the test allows for that.
          if (first_done - last_quiet > REG_PERIOD_PS - REG_PERIOD_PS / STATUS_PHASES
              && first_done - last_quiet < REG_PERIOD_PS + REG_PERIOD_PS / STATUS_PHASES) begin
            pinned[pass]++;
          end
          earliest[pass] = first_done < earliest[pass] ? first_done : earliest[pass];
          latest[pass] = first_done > latest[pass] ? first_done : latest[pass];
          quiet[pass] = last_quiet > quiet[pass] ? last_quiet : quiet[pass];
        end
      end

      // the phases reached must cover the period evenly
      phase.sort();
      widest = phase[0] + REG_PERIOD_PS - phase[phase.size() - 1];
      for (int i = 1; i < phase.size(); i++) begin
        gap = phase[i] - phase[i - 1];
        widest = gap > widest ? gap : widest;
      end
      $display("status_phase: last beats at %0d phases of reg_clk, widest gap %0d ps", phase.size(), widest);
      if (widest > 2 * REG_PERIOD_PS / STATUS_PHASES) begin
        fail($sformatf("status_phase: reg_clk phases of the last beat leave a gap of %0d ps", widest));
      end
      for (int pass = MEASURE; pass <= VERIFY; pass++) begin
        longint low_ps;
        longint bound_ps;
        low_ps = longint'(done_cycles(pass)) * pix_period_ps;
        bound_ps = low_ps + 4 * REG_PERIOD_PS;
        $display("status_phase: %s DONE seen from %0d to %0d ps after the last beat, bound %0d ps (never before %0d ps; latest read without DONE %0d ps; arrival edge pinned in %0d of %0d phases)",
                 pass_name(pass), earliest[pass], latest[pass], bound_ps, low_ps, quiet[pass], pinned[pass], STATUS_PHASES);
        if (earliest[pass] < low_ps || quiet[pass] > bound_ps) begin
          fail($sformatf("status_phase: %s DONE outside %0d to %0d ps after the last beat", pass_name(pass), low_ps, bound_ps));
        end
      end
      clear_injections();
      check_registers("after the status phase sweep");
    endtask

    // Once the ports of the pass are open, hold the pixel sources so that a frame taken at
    // one beat a cycle ends nearest the target phase of reg_clk, then start the STATUS
    // reads in the given one of three reg_clk cycles counted from that last beat. Four
    // pix_clk cycles are 13 ps longer than one reg_clk cycle, so 300 cycles reach every
    // phase.
    task align_last_beat(input longint target, input int poll_class);
      longint next_edge;
      longint best;
      longint last_ps;
      longint first_after_last;
      int chosen;
      int wait_cycles;
      wait (hdr_tready === 1'b1);
      @(negedge pix_clk);
      next_edge = pix_edge_after($time, 1);
      best = REG_PERIOD_PS;
      chosen = 0;
      for (int delay = 0; delay < 300; delay++) begin
        longint distance;
        distance = (next_edge + longint'(delay + beats) * pix_period_ps - reg_origin_ps - target) % REG_PERIOD_PS;
        distance = distance < 0 ? distance + REG_PERIOD_PS : distance;
        if (distance > REG_PERIOD_PS / 2) begin
          distance = REG_PERIOD_PS - distance;
        end
        if (distance < best) begin
          best = distance;
          chosen = delay;
        end
      end
      pixel_start_cycle = pix_cycle + 1 + chosen;
      last_ps = next_edge + longint'(chosen + beats) * pix_period_ps;

      // The first read is seen on the second reg_clk edge after the wait. Reads are
      // classed by the count of reg_clk edges from the first edge after the last beat.
      first_after_last = (reg_edge_after(last_ps, 1) - reg_origin_ps) / REG_PERIOD_PS;
      wait_cycles = 0;
      for (int m = 0; m < 3; m++) begin
        longint edge_index;
        edge_index = (reg_edge_after($time, m + 2) - reg_origin_ps) / REG_PERIOD_PS;
        if (((edge_index - first_after_last) % 3 + 3) % 3 == poll_class) begin
          wait_cycles = m;
        end
      end
      repeat (wait_cycles) @(posedge reg_clk);
    endtask


    // Map-out FIFO at a new pass

    // The sink takes one beat on the given pix_clk edge, counted as pix_cycle counts
    // them, and is otherwise held as map_out_force says
    task pop_at(input longint cycle);
      map_out_pop_cycle = cycle;
      while (pix_cycle < cycle) begin
        @(posedge pix_clk);
      end
      @(negedge pix_clk);
    endtask

    task pop_beats(input int count);
      for (int i = 0; i < count; i++) begin
        @(negedge pix_clk);
        pop_at(pix_cycle + 2);
      end
    endtask

    // STATUS read for MAP_HELD alone, which cfg_access checks against map_out_tvalid
    task read_map_held(output bit held);
      logic [31:0] value;
      reg_read(ADDR_STATUS, value);
      held = map_held_seen;
    endtask

    task expect_map_held(input string where, input bit want);
      bit held;
      read_map_held(held);
      if (held !== want) begin
        fail($sformatf("%s: MAP_HELD reads %b, expected %b", where, held, want));
      end
    endtask

    // Poll MAP_HELD until it reads 0, at most 40 reads
    task wait_map_free(input string where);
      bit held;
      int reads;
      reads = 0;
      do begin
        read_map_held(held);
        reads++;
      end while (held && reads < 40);
      if (held) begin
        fail($sformatf("%s: MAP_HELD still reads 1 after %0d reads, map_out_tvalid %b", where, reads, map_out_tvalid));
      end
    endtask

    // Encode of a case with the sink held from the first beat, so that its whole map
    // waits in the FIFO at DONE, then the sink takes the given number of beats
    task fill_map_fifo(input string name, input int taken);
      load_case(name);
      clear_injections();
      set_gaps(0);
      configure(ENCODE);
      map_out_force = 0;
      run_pass(ENCODE, ", sink held", -1, 0, 1'b1);
      if (map_out_index != 0 || map_beats > 8) begin
        fail($sformatf("%s encode with the sink held: %0d map beats taken, %0d made", case_name, map_out_index, map_beats));
      end
      pop_beats(taken);
    endtask

    // Beats of the earlier map seen in all, against those the rules allow
    task expect_old_beats(input string where, input int want, input int allowed = -1);
      allowed = allowed < 0 ? want : allowed;
      repeat (4) @(posedge pix_clk);
      if (old_index != want || old_limit != allowed) begin
        fail($sformatf("%s: %0d beats of the earlier map seen and %0d allowed, expected %0d and %0d", where, old_index, old_limit,
                       want, allowed));
      end
      if (want == allowed && map_out_tvalid === 1'b1 && !(pass_armed && pass_kind == ENCODE)) begin
        fail($sformatf("%s: map_out_tvalid still high with %0d beats of the earlier map seen", where, old_index));
      end
    endtask

    // An encode START that MAP_HELD must refuse: CMD_ERR, BUSY stays low and no pixel
    // port opens
    task expect_encode_refused(input string where);
      logic [31:0] value;
      reg_write(ADDR_STATUS, 32'h4);
      reg_write(ADDR_CTRL, CTRL_START | ENCODE);
      if (model_busy()) begin
        fail($sformatf("%s: MAP_HELD did not read 1 on the edge of the encode START", where));
        finish_run();
      end
      repeat (60) @(posedge pix_clk);
      reg_read(ADDR_STATUS, value);
      check_equal({where, ", STATUS after the refused encode START"}, value, model[2]);
      if (!value[STATUS_CMD_ERR] || value[STATUS_BUSY]) begin
        fail($sformatf("%s: STATUS %08h, expected CMD_ERR without BUSY", where, value));
      end
      reg_write(ADDR_STATUS, 32'h4);
    endtask

    // A command taken on the edge of a single pop, and up to several edges on either
    // side. The sink holds a photo's whole map, takes 0 to 2 beats, then one more on
    // an edge that steps across the take of a measure command. The take edge is found
    // from the rise of hdr_tready. Beats taken before the take edge, plus at most the
    // one in the output register there, may leave; with the pop before the take edge
    // that is the beat moved up by the pop, on or after it the popped beat alone.
    task test_map_drop_edge();
      int covered [int];
      int distance;
      int trial;
      int last_target;
      int misses;
      distance = 8;
      trial = 0;
      last_target = 99;
      misses = 0;
      while (trial < 30 && (trial < 9 || covered.size() < 5)) begin
        int prior;
        int target;
        int offset;
        longint request_cycle;
        longint pop_cycle;
        int relative;
        int want;
        string where;

        // the next edge still missing from -2 to 2, then one either side
        target = 3 - trial % 7;
        for (int candidate = 2; candidate >= -2; candidate--) begin
          if (!covered.exists(candidate)) begin
            target = candidate;
          end
        end
        // The distance from the request to the take edge moves with the phase of the
        // clocks, so a target missed before is aimed one edge either side in turn.
        misses = target == last_target ? misses + 1 : 0;
        last_target = target;
        prior = trial % 3;
        offset = distance + target + (misses % 3 == 1 ? -1 : misses % 3 == 2 ? 1 : 0);
        offset = offset < 2 ? 2 : offset;
        fill_map_fifo("small_64x16", prior);
        load_case("w64");
        configure(MEASURE);
        map_out_force = 0;
        pop_cycle = -1;
        fork
          run_pass(MEASURE, $sformatf(", one pop %0d cycles after the START request", offset));
          begin
            wait (cfg_req === 1'b1 && pass_armed);
            @(negedge pix_clk);
            request_cycle = pix_cycle;
            pop_cycle = pix_cycle + offset;
            pop_at(pop_cycle);
            wait (ready_seen);
            @(negedge pix_clk);
            map_out_force = 1;
          end
        join
        distance = int'(command_cycle - request_cycle);
        relative = int'(pop_cycle - command_cycle);
        want = prior + (relative < 0 ? 2 : 1);
        where = $sformatf("measure command %0d edges after a pop, %0d beats taken before", -relative, prior);
        $display("map_drop_edge: pop %0d edges after the take edge, %0d beats taken before: %0d of 8 beats of the earlier map seen",
                 relative, prior, old_index);
        expect_old_beats(where, want);
        expect_map_held(where, 1'b0);
        if (relative >= -2 && relative <= 2) begin
          covered[relative] = 1;
        end

        // the next map leaves whole and alone
        map_out_force = -1;
        run_pass(ENCODE, ", after a drop on a pop");
        trial++;
      end
      for (int relative = -2; relative <= 2; relative++) begin
        if (!covered.exists(relative)) begin
          fail($sformatf("map_drop_edge: no command was taken %0d edges from a pop", relative));
        end
      end
    endtask

    // A photo's encode pass ends with its whole map held by the sink. The next photo's
    // measure START is accepted and drops all but the presented beat. The sink is let go
    // during the measure pass, after it, after a refused encode START, or a few reg_clk
    // cycles either side of the encode START. While MAP_HELD reads 1 an encode START is
    // refused with CMD_ERR, and the next map must be exact with no stale beat ahead of it.
    task test_map_held();
      int refusals_seen;
      int acceptances_seen;
      refusals_seen = 0;
      acceptances_seen = 0;
      for (int variant = 0; variant < 3; variant++) begin
        string where;
        int prior;
        prior = variant == 2 ? 3 : 0;
        fill_map_fifo("small_64x16", prior);
        where = $sformatf("map_held variant %0d", variant);
        expect_map_held({where, ", after DONE with the map held"}, 1'b1);
        reg_write(ADDR_STATUS, 32'h40);
        expect_map_held({where, ", after a write of 1 to MAP_HELD"}, 1'b1);

        load_case("w64");
        configure(MEASURE);
        if (variant == 0) begin
          // let go in the measure pass
          fork
            run_pass(MEASURE, ", sink let go in the pass");
            begin
              wait (ready_seen);
              repeat (50) @(posedge pix_clk);
              @(negedge pix_clk);
              map_out_force = 1;
            end
          join
          expect_old_beats({where, ", sink let go in the measure pass"}, prior + 1);
          wait_map_free(where);
        end else begin
          run_pass(MEASURE, ", sink held");
          expect_map_held({where, ", after the measure pass with the sink held"}, 1'b1);
          configure(ENCODE);
          if (variant == 1) begin
            expect_encode_refused(where);
            @(negedge pix_clk);
            map_out_force = 1;
            wait_map_free(where);
          end else if (variant == 2) begin
            @(negedge pix_clk);
            map_out_force = 1;
            wait_map_free(where);
          end
          expect_old_beats(where, prior + 1);
        end

        // the next photo's map
        map_out_force = -1;
        configure(ENCODE);
        run_pass(ENCODE, ", after the held beat left");
        run_pass(VERIFY, ", after the held beat left");
      end

      // The sink takes the held beat from three reg_clk cycles before to three after the
      // request of the encode START. A refused START is written again once MAP_HELD
      // reads 0, and the map that follows must be exact.
      for (int lead = -3; lead <= 3; lead++) begin
        string where;
        int refused;
        fill_map_fifo("small_64x16", 0);
        where = $sformatf("map_held, held beat taken %0d reg_clk cycles after the encode START request", lead);
        load_case("w64");
        configure(MEASURE);
        run_pass(MEASURE, ", sink held");
        configure(ENCODE);
        map_out_force = 0;
        refused = encode_refusals;
        if (lead < 0) begin
          @(negedge pix_clk);
          pop_at(pix_cycle + 2);
          map_out_force = -1;
          repeat (-lead) @(posedge reg_clk);
          run_pass(ENCODE, ", held beat taken before the START", -1, 0, 1'b0, 1'b1);
        end else begin
          fork
            run_pass(ENCODE, ", held beat taken after the START request", -1, 0, 1'b0, 1'b1);
            begin
              wait (pass_armed && cfg_req === 1'b1 && cfg_addr == ADDR_CTRL);
              repeat (lead) @(posedge reg_clk);
              @(negedge pix_clk);
              pop_at(pix_cycle + 2);
              map_out_force = -1;
            end
          join
        end
        map_out_force = -1;
        $display("%s: START %s", where, encode_refusals > refused ? "refused, then written again" : "accepted");
        if (encode_refusals > refused) begin
          refusals_seen++;
        end else begin
          acceptances_seen++;
        end
        expect_old_beats(where, 1);
        run_pass(VERIFY, ", after the held beat left");
      end
      if (refusals_seen == 0 || acceptances_seen == 0) begin
        fail($sformatf("map_held: around the encode START, %0d refusals and %0d acceptances; both were to be seen", refusals_seen, acceptances_seen));
      end
    endtask

    // The sink holds map_out low from the last map row of the workload's encode pass
    // until 300 cycles after its last pixel beat. The verify START follows DONE at once,
    // so the command is taken with the last row still waiting, and every beat must
    // still leave. In the second round the sink takes only three beats in the verify
    // pass, and the next photo's measure START drops all but the presented one.
    task test_map_verify_tail();
      for (int round = 0; round < 2; round++) begin
        string where;
        int waiting;
        int verify_taken;
        where = $sformatf("map_verify_tail round %0d", round);
        load_case("workload");
        clear_injections();
        set_gaps(0);
        configure(ENCODE);
        map_out_force = -1;
        map_out_hold_map_from = map_beats - map_beats_per_row;
        waiting = -1;
        verify_taken = -1;
        fork
          begin
            bit done;
            start_pass(ENCODE);
            wait_done(ENCODE, done);
            if (!done) begin
              finish_run();
            end
            model_results(ENCODE, 5'h0);
            run_pass(VERIFY, ", verify START at DONE of the encode pass");
          end
          begin
            wait (pass_armed && pass_kind == ENCODE);
            wait (last_seen);
            repeat (300) @(posedge pix_clk);
            @(negedge pix_clk);
            if (!(pass_armed && pass_kind == VERIFY && ready_seen)) begin
              fail($sformatf("%s: verify command not yet taken 300 cycles after the last encode beat", where));
            end
            waiting = old_limit - old_index;
            if (round == 0) begin
              map_out_force = 1;
            end else begin
              map_out_force = 0;
              pop_beats(3);
            end
            verify_taken = old_index;
          end
        join
        $display("%s: %0d of %0d map beats still waiting when the sink was let go in the verify pass, %0d seen in all",
                 where, waiting, old_limit, old_index);
        if (waiting < 7) begin
          fail($sformatf("%s: only %0d map beats waited for the verify pass", where, waiting));
        end
        if (round == 0) begin
          expect_old_beats(where, complete_beats);
        end else begin
          expect_old_beats({where, ", three beats taken in the verify pass"}, complete_beats - waiting + 3, complete_beats);

          // the next photo: its measure command drops the rest but the presented beat
          load_case("w64");
          configure(MEASURE);
          run_pass(MEASURE, ", beats of the last photo waiting");
          map_out_force = 1;
          expect_old_beats({where, ", after the next measure pass"}, complete_beats - waiting + 4);
          wait_map_free(where);
          map_out_force = -1;
          configure(ENCODE);
          run_pass(ENCODE, ", after the last photo's beats");
        end
        map_out_force = -1;
        clear_injections();
      end
    endtask

    // Pixel resets with a held beat and near a command's take edge, and commands back
    // to back with a beat held
    task test_map_drop_reset();
      logic [31:0] value;

      // held beat present: in the measure pass, and once it has ended
      for (int variant = 0; variant < 2; variant++) begin
        string where;
        where = $sformatf("map_drop_reset variant %0d", variant);
        fill_map_fifo("small_64x16", 1);
        load_case("w64");
        configure(MEASURE);
        if (variant == 0) begin
          start_pass(MEASURE);
          wait (hdr_index >= beats / 2);
          #(random_below(pix_period_ps));
          apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
          model_abort();
        end else begin
          run_pass(MEASURE, ", sink held");
          @(negedge pix_clk);
          #(random_below(pix_period_ps));
          apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
        end
        pass_armed = 1'b0;
        stop_streams();
        map_out_force = 1;
        repeat (6) @(posedge reg_clk);
        check_registers({where, ", after pix_rst_n with a held beat"});
        expect_map_held(where, 1'b0);
        expect_old_beats(where, old_index);
        if (old_index > 2) begin
          fail($sformatf("%s: %0d beats of the earlier map seen, at most 2", where, old_index));
        end
        reg_write(ADDR_STATUS, 32'hA);
        map_out_force = -1;
        configure(ENCODE);
        run_pass(ENCODE, ", after pix_rst_n with a held beat");
      end

      // pix_rst_n falls 0 to 19 pix_clk cycles after the measure START request, across
      // the take edge, with the sink held or always ready. The command or its pass is
      // dropped with ABORT either way, and nothing of the earlier map leaves after the
      // reset.
      for (int step = 0; step < 20; step++) begin
        string where;
        int seen;
        where = $sformatf("pix_rst_n %0d pix_clk cycles after a measure START request", step);
        fill_map_fifo("small_64x16", 0);
        load_case("w64");
        configure(MEASURE);
        reg_write(ADDR_STATUS, 32'hE);
        map_out_force = step % 2;
        fork
          start_pass(MEASURE);
          begin
            wait (pass_armed && cfg_req === 1'b1 && cfg_addr == ADDR_CTRL);
            repeat (step) @(posedge pix_clk);
            #(random_below(pix_period_ps));
            apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
          end
        join
        model_abort();
        pass_armed = 1'b0;
        stop_streams();
        seen = old_index;
        map_out_force = 1;
        repeat (8) @(posedge reg_clk);
        reg_read(ADDR_STATUS, value);
        check_equal({where, ", STATUS"}, value, model[2]);
        expect_map_held(where, 1'b0);
        expect_old_beats(where, seen);
        $display("%s: command %s, %0d beats of the earlier map seen", where, ready_seen ? "taken" : "dropped", seen);
        reg_write(ADDR_STATUS, 32'hA);
        map_out_force = -1;
        configure(ENCODE);
        run_pass(ENCODE, ", after pix_rst_n near a command");
      end

      // measure, verify and measure again with a beat held, then the sink is let go
      fill_map_fifo("small_64x16", 2);
      load_case("w64");
      configure(MEASURE);
      run_pass(MEASURE, ", back to back, sink held");
      expect_old_beats("after the first measure command", 2, 3);
      configure(VERIFY);
      run_pass(VERIFY, ", back to back, sink held");
      configure(MEASURE);
      run_pass(MEASURE, ", back to back again, sink held");
      expect_map_held("after measure, verify and measure with a beat held", 1'b1);
      @(negedge pix_clk);
      map_out_force = 1;
      expect_old_beats("back-to-back commands, sink let go", 3);
      wait_map_free("back-to-back commands");
      map_out_force = -1;
      configure(ENCODE);
      run_pass(ENCODE, ", after back-to-back commands");
      run_pass(VERIFY, ", after back-to-back commands");
      check_registers("after the pixel resets and back-to-back commands");
    endtask


    // MAP_HELD after a register-side reset. The reset sets it to 1, and it reads the FIFO
    // again from the third edge after the register side leaves reset, so the first
    // access after the reset sees MAP_HELD set whether a beat is held or not. Accesses
    // run back to back, three cycles apart, from the first cycle after the reset and
    // from three and four cycles later, so that together they reach every edge up to
    // the first sample of map_out_tvalid and beyond it. An access is placed on the
    // reg_clk edge that raises cfg_ack, counted from the pin's rise.
    task test_map_held_reg_reset();
      logic [31:0] value;
      bit ok;

      // STATUS reads back to back, nothing held and then a beat held
      for (int trial = 0; trial < 6; trial++) begin
        string where;
        bit held;
        int delay;
        int access_edge;
        held = trial >= 3;
        delay = trial % 3 == 0 ? 0 : trial % 3 + 2;
        where = $sformatf("STATUS read %0d cycles after reg_rst_n, %s", delay, held ? "a beat held" : "nothing held");
        if (held && delay == 0) begin
          fill_map_fifo("small_64x16", 0);
        end
        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
        model_reset();
        repeat (delay) @(posedge reg_clk);
        for (int read = 0; read < 3; read++) begin
          cfg_access(1'b0, ADDR_STATUS, 32'h0, value, ok, 6);
          if (!ok) begin
            fail({where, ": not served"});
          end
          access_edge = reg_edge_number(reg_reset_high_ps, access_ack_ps);
          check_equal($sformatf("%s, STATUS with cfg_ack on reg_clk edge %0d after the pin rose", where, access_edge), value, model[2]);
          $display("%s: MAP_HELD %b with cfg_ack on reg_clk edge %0d after the pin rose", where, map_held_seen, access_edge);
          if (read == 0 && delay == 0 && map_held_seen !== 1'b1) begin
            fail($sformatf("%s: STATUS %08h on the first access, expected 00000040", where, value | (32'(map_held_seen) << STATUS_MAP_HELD)));
          end
        end
        repeat (4) @(posedge reg_clk);
        expect_map_held({where, ", four cycles later"}, held);
      end
      map_out_force = 1;
      wait_map_free("after the STATUS reads behind reg_rst_n");
      map_out_force = -1;

      // Photo A's encode pass ends with its map held by the sink, and photo B's measure
      // pass drops all but the presented beat. With nothing running, reg_rst_n is pulsed
      // at its minimum length, and an encode START is then the first access, from the
      // first cycle or three or four cycles later, and is written twice more back to
      // back. Every one
      // must be refused with CMD_ERR. Once the sink has taken the held beat, B's encode
      // and verify must be exact, with no beat of A ahead of B's map.
      for (int trial = 0; trial < 3; trial++) begin
        string where;
        int delay;
        delay = trial == 0 ? 0 : trial + 2;
        where = $sformatf("encode START %0d cycles after reg_rst_n, a beat of the earlier pass held", delay);
        fill_map_fifo("small_64x16", 0);
        load_case("w64");
        configure(MEASURE);
        run_pass(MEASURE, ", sink held");
        expect_old_beats({where, ", after the measure pass"}, 0, 1);
        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
        model_reset();
        repeat (delay) @(posedge reg_clk);
        for (int write = 0; write < 3; write++) begin
          bit [1:0] allowed;
          int access_edge;
          cfg_access(1'b1, ADDR_CTRL, CTRL_START | ENCODE, value, ok, 6);
          if (!ok) begin
            fail({where, ": not served"});
          end
          access_edge = reg_edge_number(reg_reset_high_ps, access_ack_ps);
          allowed = map_held_allowed(access_ack_ps);
          if (allowed != 2'b10) begin
            fail($sformatf("%s: MAP_HELD may read 0 with cfg_ack on reg_clk edge %0d after the pin rose (allowed %b)", where, access_edge, allowed));
          end
          map_held_at_write = 1'b1;
          model_write(ADDR_CTRL, CTRL_START | ENCODE);
          $display("%s: START with cfg_ack on reg_clk edge %0d after the pin rose", where, access_edge);
        end
        reg_read(ADDR_STATUS, value);
        if (value[STATUS_BUSY] || !value[STATUS_CMD_ERR] || !map_held_seen) begin
          fail($sformatf("%s: STATUS %08h after the three START writes, expected 00000044 (CMD_ERR and MAP_HELD): the encode pass starts behind the held beat",
                         where, value | (32'(map_held_seen) << STATUS_MAP_HELD)));
          finish_run();
        end
        check_equal({where, ", STATUS after the refused START writes"}, value, model[2]);
        repeat (60) @(posedge pix_clk);
        reg_read(ADDR_STATUS, value);
        check_equal({where, ", STATUS 60 pix_clk cycles later"}, value, model[2]);
        reg_write(ADDR_STATUS, 32'h4);

        // B's map once the held beat has left
        @(negedge pix_clk);
        map_out_force = 1;
        expect_old_beats({where, ", sink let go"}, 1);
        wait_map_free(where);
        map_out_force = -1;
        configure(ENCODE);
        run_pass(ENCODE, ", after the held beat left");
        run_pass(VERIFY, ", after the held beat left");
      end

      // An encode START as the first access after reg_rst_n with nothing held is refused
      // as well. Once MAP_HELD reads 0 the default 64 x 64 frame starts, and a pixel
      // reset then drops it.
      apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
      model_reset();
      cfg_access(1'b1, ADDR_CTRL, CTRL_START | ENCODE, value, ok, 6);
      if (!ok) begin
        fail("encode START as the first access after reg_rst_n: not served");
      end
      if (map_held_allowed(access_ack_ps) != 2'b10) begin
        fail($sformatf("encode START as the first access after reg_rst_n: MAP_HELD may read 0 with cfg_ack on reg_clk edge %0d after the pin rose",
                       reg_edge_number(reg_reset_high_ps, access_ack_ps)));
      end
      map_held_at_write = 1'b1;
      model_write(ADDR_CTRL, CTRL_START | ENCODE);
      reg_read(ADDR_STATUS, value);
      check_equal("encode START as the first access after reg_rst_n, nothing held, STATUS", value, model[2]);
      wait_map_free("encode START as the first access after reg_rst_n, nothing held");
      reg_write(ADDR_STATUS, 32'h4);
      reg_write(ADDR_CTRL, CTRL_START | ENCODE);
      if (!model_busy()) begin
        fail("encode START after MAP_HELD read 0 behind reg_rst_n: refused");
      end
      apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
      model_abort();
      repeat (6) @(posedge reg_clk);
      check_registers("after the encode START behind reg_rst_n");
      reg_write(ADDR_STATUS, 32'hE);
      load_case("w64");
      run_case("w64", MEASURE, pass_rate);
    endtask

    // BUSY and the START refusal while the pixel side holds a pass

    // A START written so that cfg_ack rises on the reg_clk edge at ack_ps, with the latency
    // of the last write. The edge it landed on is in write_ack_ps.
    task start_on_edge(input int pass, input longint ack_ps);
      longint raise_ps;
      raise_ps = ack_ps - longint'(write_latency - 1) * REG_PERIOD_PS;
      if (raise_ps - REG_PERIOD_PS / 2 > $time) begin
        #(raise_ps - REG_PERIOD_PS / 2 - $time);
      end
      reg_write(ADDR_CTRL, CTRL_START | pass);
    endtask

    // A START just written with the register side idle, against the flag as sampled on
    // edge A - 2 alone. told is 1 when that sample decides the outcome.
    task check_start_exact(input string where, input int pass, output bit told);
      bit [1:0] exact;
      bit refused;
      told = 1'b0;
      if (pass == ENCODE && map_held_allowed(write_ack_ps, 1'b1) != 2'b01) begin
        return;
      end
      exact = pass_held_allowed(write_ack_ps, 1'b1);
      refused = !model_busy();
      if (exact == 2'b10 && !refused) begin
        fail($sformatf("%s: START on reg_clk edge %0d after reg_rst_n rose accepted, with the pass flag set on edge %0d",
                       where, reg_edge_number(reg_reset_high_ps, write_ack_ps), reg_edge_number(reg_reset_high_ps, write_ack_ps) - 2));
      end
      if (exact == 2'b01 && refused) begin
        fail($sformatf("%s: START on reg_clk edge %0d after reg_rst_n rose refused, with the pass flag clear on edge %0d",
                       where, reg_edge_number(reg_reset_high_ps, write_ack_ps), reg_edge_number(reg_reset_high_ps, write_ack_ps) - 2));
      end
      told = exact != 2'b11;
    endtask

    // STATUS against the model while a refused START leaves the register side idle. The
    // results of a pass that outlived reg_rst_n may land between two reads.
    task check_refused(input string where, input int pass);
      logic [31:0] value;
      reg_read(ADDR_STATUS, value);
      if (value[STATUS_DONE] && !model[2][STATUS_DONE]) begin
        model_results(pass, 5'h0);
        model[2][STATUS_CMD_ERR] = 1'b1;
      end
      check_equal({where, ", STATUS after a refused START"}, value, model[2]);
      reg_write(ADDR_STATUS, 32'h4);
    endtask

    // After the START that follows a pass that outlived reg_rst_n, the old pass's results
    // land with BUSY held by the new pass. DONE stays set only when they land on the edge
    // of that START or later, which the interface bounds by 4 reg_clk cycles after the
    // send edge. DONE is cleared before the new pass can end.
    task old_results_behind(input string where, input int pass, input longint start_ps, input longint send_ps);
      logic [31:0] value;
      repeat (8) @(posedge reg_clk);
      reg_read(ADDR_STATUS, value);
      model_results(pass, 5'h0);
      model[2][STATUS_BUSY] = 1'b1;
      if (start_ps > send_ps + 4 * REG_PERIOD_PS || !value[STATUS_DONE]) begin
        model[2][STATUS_DONE] = 1'b0;
      end
      check_equal({where, ", STATUS with the old pass's results in and the new pass running"}, value, model[2]);
      reg_read(ADDR_PIXELS, value);
      check_equal({where, ", PIXELS of the old pass"}, value, model[model_index(ADDR_PIXELS)]);
      if (pass == VERIFY) begin
        reg_read(ADDR_MAX_ERROR, value);
        check_equal({where, ", MAX_ERROR of the old pass"}, value, model[model_index(ADDR_MAX_ERROR)]);
        for (int i = 0; i < 16; i++) begin
          reg_read(ADDR_HIST + 12'(4 * i), value);
          check_equal($sformatf("%s, HIST[%0d] of the old pass", where, i), value, model[16 + i]);
        end
      end
      reg_write(ADDR_STATUS, 32'h2);
    endtask

    // A START raised on the next reg_clk edge whatever reg_rst_n does, since an access can
    // still complete on edges 1 and 2 of that reset. ok is 1 when cfg_ack rose.
    task start_through_reset(input int pass, output bit ok);
      ok = 1'b0;
      @(posedge reg_clk);
      cfg_req <= 1'b1;
      cfg_we <= 1'b1;
      cfg_addr <= ADDR_CTRL;
      cfg_wdata <= CTRL_START | pass;
      for (int waited = 1; waited <= 2 && !ok; waited++) begin
        @(posedge reg_clk);
        if (cfg_ack === 1'b1) begin
          ok = 1'b1;
          access_ack_ps = $time - REG_PERIOD_PS;
        end
      end
      cfg_req <= 1'b0;
      cfg_we <= 1'b0;
    endtask

    // The tail of run_pass for a pass started elsewhere
    task complete_pass(input int pass, input string where);
      bit done;
      longint limit;
      logic [31:0] value;
      wait_done(pass, done);
      if (!done) begin
        finish_run();
      end
      model_results(pass, 5'h0);
      if (pass == ENCODE) begin
        limit = pix_cycle + 20 * map_beats + 5000;
        while (map_out_index < map_beats && pix_cycle < limit) begin
          @(posedge pix_clk);
        end
      end
      repeat (8) @(posedge pix_clk);
      stop_streams();
      pass_armed = 1'b0;
      pass_maybe = 1'b0;
      if (hdr_index != beats || sdr_index != beats) begin
        fail($sformatf("%s: %0d HDR and %0d SDR beats taken, expected %0d", where, hdr_index, sdr_index, beats));
      end
      if (pass == ENCODE && map_out_index != map_beats) begin
        fail($sformatf("%s: %0d map_out beats, expected %0d", where, map_out_index, map_beats));
      end
      if (pass == VERIFY && map_in_index != map_beats) begin
        fail($sformatf("%s: %0d map_in beats taken, expected %0d", where, map_in_index, map_beats));
      end
      check_registers(where, 1'b1);
      reg_write(ADDR_STATUS, 32'h2);
      reg_read(ADDR_STATUS, value);
      check_equal({where, ", STATUS after clearing DONE"}, value, model[2]);
    endtask

    // The next pass's streams, armed once the old pass has taken its last beat and before
    // any START can start the new one. An old encode pass's map is kept for its last beats.
    task arm_next_pass(input int pass);
      @(negedge pix_clk);
      @(negedge pix_clk);
      if (pass_kind == ENCODE) begin
        keep_map();
      end
      arm_streams(pass);
      pass_armed = 1'b1;
      pass_maybe = 1'b0;
    endtask

    // One pass of the current case that outlives reg_rst_n. BUSY must read 1 and every
    // START of the same pass be refused with CMD_ERR while it runs. The frame's last beat
    // is placed so that a reg_clk edge lies half a pix_clk cycle before the edge that sends
    // the results (after = 0) or half a cycle after it, and a START is aimed at the second
    // reg_clk edge after that one: refused in the first case, accepted in the second. The
    // old results must land whole and the new pass must be exact. correction carries the
    // last beat's distance from its aim to the next trial of the same pass.
    task outlived_pass_trial(input int pass, input string where, input bit after, inout longint correction,
                             inout int flag_refusals, inout int refused_near, inout int accepted_near);
      longint target;
      longint send_ps;
      longint edge_ps;
      longint aim_ps;
      bit told;
      int writes;
      configure(pass);
      start_pass(pass);
      target = ((after ? -pix_period_ps / 2 : pix_period_ps / 2) - (done_cycles(pass) - 1) * pix_period_ps - correction) % REG_PERIOD_PS;
      target = target < 0 ? target + REG_PERIOD_PS : target;
      align_last_beat(target, 0);
      wait (hdr_index >= beats / 4);
      #(random_below(pix_period_ps));
      apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
      model_reset();

      // Refused while the pass runs, from the first access on. The writes stop 48 beats
      // before the frame ends, since one round of writes and reads must not delay the
      // START aimed at the send edge.
      writes = 0;
      while (!last_seen && beats - hdr_index > 48) begin
        reg_write(ADDR_CTRL, CTRL_START | pass, writes == 0 ? 6 : 3);
        writes++;
        if (model_busy()) begin
          fail($sformatf("%s: %s START %0d after reg_rst_n accepted while the pass runs", where, pass_name(pass), writes));
        end
        if ((pass != ENCODE || map_held_allowed(write_ack_ps) == 2'b01) && pass_held_allowed(write_ack_ps) == 2'b10) begin
          flag_refusals++;
        end
        if (last_seen) begin
          break;
        end
        check_refused(where, pass);
        if (!pass_held_seen && !last_seen) begin
          fail($sformatf("%s: BUSY read 0 while the %s pass that outlived reg_rst_n runs", where, pass_name(pass)));
        end
        if (writes == 1) begin
          configure(pass);
        end
      end

      // the START at the send edge. The alignment assumes a beat on every cycle from
      // the first, so the last beat's distance from its aim is taken off the next trial's.
      wait (flag_send_ps >= 0);
      send_ps = flag_send_ps;
      correction = (last_beat_ps - reg_origin_ps - target) % REG_PERIOD_PS;
      edge_ps = reg_edge_after(send_ps, after ? 1 : 0);
      arm_next_pass(pass);
      aim_ps = edge_ps + 2 * REG_PERIOD_PS;
      start_on_edge(pass, aim_ps);
      check_start_exact(where, pass, told);
      $display("%s: %0d STARTs refused in the pass, reg_clk edge %0d ps %s the send edge, START aimed at %0d ps after the send edge landed %0d ps after it: %s",
               where, writes, after ? edge_ps - send_ps : send_ps - edge_ps, after ? "after" : "before", aim_ps - send_ps,
               write_ack_ps - send_ps, model_busy() ? "accepted" : "refused");
      if (told && write_ack_ps == aim_ps && (after ? edge_ps - send_ps : send_ps - edge_ps) < pix_period_ps) begin
        if (after) begin
          accepted_near++;
        end else begin
          refused_near++;
        end
      end
      while (!model_busy() && writes < 60) begin
        check_refused(where, pass);
        reg_write(ADDR_CTRL, CTRL_START | pass);
        check_start_exact(where, pass, told);
        writes++;
      end
      if (!model_busy()) begin
        fail($sformatf("%s: %s START still refused after the pass ended", where, pass_name(pass)));
        finish_run();
      end
      old_results_behind(where, pass, write_ack_ps, send_ps);
      complete_pass(pass, {where, ", the pass after"});
    endtask

    // reg_rst_n in mid-encode of small_64x16 with the sink always ready, so the map-out
    // FIFO is empty, in eight trials. Then the photo's measure and encode, and four verify
    // trials on its map, which load MAP_MIN and MAP_MAX again after each reset as software
    // does for a stored map.
    task test_pass_held_reg_reset();
      int flag_refusals;
      int refused_near;
      int accepted_near;
      longint correction;
      flag_refusals = 0;
      refused_near = 0;
      accepted_near = 0;
      correction = 0;
      set_gaps(0);
      clear_injections();
      map_out_force = -1;
      for (int trial = 0; trial < 8; trial++) begin
        load_case("small_64x16");
        outlived_pass_trial(ENCODE, $sformatf("pass_held_reg_reset trial %0d", trial), trial % 2 == 1, correction,
                            flag_refusals, refused_near, accepted_near);
      end
      $display("pass_held_reg_reset: %0d STARTs refused by the pass flag alone, %0d refused and %0d accepted half a cycle from the send edge",
               flag_refusals, refused_near, accepted_near);
      if (flag_refusals == 0 || refused_near == 0 || accepted_near == 0) begin
        fail("pass_held_reg_reset: a START refused by the pass flag alone, and one on each side of the send edge, were all to be seen");
      end

      // verify
      flag_refusals = 0;
      refused_near = 0;
      accepted_near = 0;
      correction = 0;
      load_case("small_64x16");
      configure(MEASURE);
      run_pass(MEASURE, ", before the verify trials");
      configure(ENCODE);
      run_pass(ENCODE, ", before the verify trials");
      for (int trial = 0; trial < 4; trial++) begin
        outlived_pass_trial(VERIFY, $sformatf("pass_held_reg_reset verify trial %0d", trial), trial % 2 == 1, correction,
                            flag_refusals, refused_near, accepted_near);
      end
      $display("pass_held_reg_reset: verify: %0d STARTs refused by the pass flag alone, %0d refused and %0d accepted half a cycle from the send edge",
               flag_refusals, refused_near, accepted_near);
      if (flag_refusals == 0 || refused_near == 0 || accepted_near == 0) begin
        fail("pass_held_reg_reset: in the verify trials, a START refused by the pass flag alone, and one on each side of the send edge, were all to be seen");
      end
    endtask

    // reg_rst_n at its minimum length, falling from one reg_clk cycle before an encode
    // START's request (the START then completes on edge 1 or 2 of the reset) to past the
    // rise of hdr_tready, one pix_clk cycle later every other step. The START lands on
    // the first reg_clk edge after a measure pass's results, so its take waits for the
    // results crossing's handshake. After the reset an encode START is the first access,
    // raised in the first cycle (even steps) or four cycles later, so that it also meets
    // the synchronizer's first sample of the flag, and it is written again until it is
    // accepted. While the pass that the first START began runs, every one must be refused
    // with CMD_ERR and BUSY must read 1. Each START is also checked against the flag
    // sampled on edge A - 2 alone.
    task test_pass_held_sweep();
      int ran;
      int told_count;
      int steps;
      bit past_ready;
      ran = 0;
      told_count = 0;
      steps = 0;
      past_ready = 1'b0;
      set_gaps(0);
      clear_injections();
      map_out_force = -1;
      for (int step = 0; step < 160 && !past_ready; step++) begin
        string where;
        int delay;
        longint offset;
        longint request_ps;
        longint load_ps;
        longint send_ps;
        logic [31:0] value;
        bit ok;
        bit old_ran;
        bit armed;
        bit told;
        bit results_again;
        int landing_pass;
        int writes;
        delay = step % 2 == 0 ? 0 : 4;
        offset = longint'(step / 2) * pix_period_ps + random_below(pix_period_ps) - REG_PERIOD_PS;
        where = $sformatf("pass_held_sweep, reg_rst_n %0d ps after the encode START request, first START raised %0d cycles late", offset, delay);
        load_case("small_64x16");
        configure(MEASURE);
        start_pass(MEASURE);

        // The register file loads the results on the edge after the synchronized request
        // rises, and the START lands on the next one, the first with BUSY low, while the
        // results crossing still completes its handshake.
        wait (last_seen);
        load_ps = reg_edge_after(last_beat_ps + longint'(DONE_CYCLES_MEASURE) * pix_period_ps, 1) + 2 * REG_PERIOD_PS;
        @(negedge pix_clk);
        arm_streams(ENCODE);
        pass_armed = 1'b0;
        pass_maybe = 1'b1;
        request_ps = load_ps - longint'(write_latency - 2) * REG_PERIOD_PS;
        #(request_ps - 2 * REG_PERIOD_PS - $time);
        model_results(MEASURE, 5'h0);
        fork
          begin
            #(request_ps - REG_PERIOD_PS / 2 - $time);
            start_through_reset(ENCODE, ok);
            if (ok) begin
              map_held_at_write = 1'b0;
              pass_held_at_write = 1'b0;
              model_write(ADDR_CTRL, CTRL_START | ENCODE);
            end
          end
          begin
            #(request_ps + offset - $time);
            apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
          end
        join

        // A START whose cfg_ack the reset hid never reached the pixel side. A load of the
        // measure results on edge 1 or later of the reset is cleared with the registers
        // and loads again after it, so those results may land while the STARTs below run.
        results_again = reg_reset_low_ps < load_ps;
        landing_pass = results_again ? MEASURE : ENCODE;
        model_reset();
        past_ready = flag_take_ps > request_ps && reg_reset_low_ps > flag_take_ps + TAKE_TO_READY_DIVIDED * pix_period_ps;
        repeat (delay) @(posedge reg_clk);

        writes = 0;
        armed = 1'b0;
        forever begin
          reg_write(ADDR_CTRL, CTRL_START | ENCODE, writes == 0 ? 6 : 3);
          writes++;
          check_start_exact(where, ENCODE, told);
          told_count += told;
          if (model_busy() || writes >= 80) begin
            break;
          end
          check_refused(where, landing_pass);
          if (writes == 1) begin
            configure(ENCODE);
          end
          old_ran = flag_take_ps > request_ps;
          if (old_ran && !armed && !last_seen && !pass_held_seen) begin
            fail($sformatf("%s: BUSY read 0 while the encode pass that outlived reg_rst_n runs", where));
          end
          if (old_ran && last_seen && !armed) begin
            arm_next_pass(ENCODE);
            armed = 1'b1;
          end
        end
        old_ran = flag_take_ps > request_ps;
        send_ps = flag_send_ps;
        $display("%s: old pass %s, START accepted on reg_clk edge %0d after reg_rst_n rose, after %0d writes",
                 where, old_ran ? "ran" : "dropped", reg_edge_number(reg_reset_high_ps, write_ack_ps), writes);
        if (old_ran && !ok) begin
          fail($sformatf("%s: the START whose cfg_ack the reset hid started a pass", where));
        end
        if (!model_busy()) begin
          fail($sformatf("%s: encode START still refused after %0d writes", where, writes));
          finish_run();
        end
        if (old_ran) begin
          ran++;
          if (!armed) begin
            fail($sformatf("%s: START accepted before the old pass took its last beat", where));
            finish_run();
          end
          old_results_behind(where, ENCODE, write_ack_ps, send_ps);
          complete_pass(ENCODE, {where, ", the pass after"});
        end else if (writes > 1) begin
          pass_armed = 1'b1;
          pass_maybe = 1'b0;
          complete_pass(ENCODE, {where, ", the pass after"});
        end else begin
          // accepted as the first access, so it runs on the reset configuration and a
          // pixel reset drops it
          apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
          model_abort();
          stop_streams();
          pass_maybe = 1'b0;
          repeat (6) @(posedge reg_clk);
          reg_read(ADDR_STATUS, value);

          // The measure results that load again after the reset stand. The START clears
          // their DONE unless they land on its edge or later, which the ports cannot tell.
          if (results_again) begin
            model_results(MEASURE, 5'h0);
            model[2][STATUS_DONE] = value[STATUS_DONE];
            model[2][STATUS_ABORT] = 1'b1;
          end
          check_equal({where, ", STATUS after a pixel reset drops the pass"}, value, model[2]);
          reg_write(ADDR_STATUS, 32'hE);
        end
        steps++;
      end
      $display("pass_held_sweep: %0d steps, the old pass ran in %0d, %0d STARTs told by the flag on edge A - 2", steps, ran, told_count);
      if (!past_ready || ran == 0) begin
        fail($sformatf("pass_held_sweep: %0d steps did not reach the rise of hdr_tready, or no old pass ran", steps));
      end
    endtask

    // With no pass running, reg_rst_n at its minimum length. A configuration write as the
    // first access, raised in the first cycle after the pin rises and three and four
    // cycles later, so that it lands on each edge up to the synchronizer's first sample
    // of the flag, must take effect: the WIDTH of w68 is read back and the measure pass
    // that follows runs on it. A START as the first access from the first cycle must be refused with
    // CMD_ERR, because the pass flag reads 1 in the register reset, and one written once
    // BUSY reads 0 must run.
    task test_pass_held_config();
      logic [31:0] value;
      bit ok;
      set_gaps(0);
      clear_injections();
      map_out_force = -1;
      for (int trial = 0; trial < 3; trial++) begin
        string where;
        load_case("w68");
        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
        model_reset();
        repeat (trial == 0 ? 0 : trial + 2) @(posedge reg_clk);
        cfg_access(1'b1, ADDR_WIDTH, width, value, ok, 6);
        where = $sformatf("WIDTH written as the first access, cfg_ack on reg_clk edge %0d after reg_rst_n rose",
                          reg_edge_number(reg_reset_high_ps, access_ack_ps));
        if (!ok) begin
          fail({where, ": not served"});
        end
        model_write(ADDR_WIDTH, width);
        reg_read(ADDR_WIDTH, value);
        check_equal({where, ", WIDTH"}, value, width);
        $display("%s: WIDTH reads %0d", where, value);
        reg_write(ADDR_HEIGHT, height);
        check_registers(where);
        run_pass(MEASURE, {", ", where});
      end

      for (int trial = 0; trial < 2; trial++) begin
        string where;
        int pass;
        pass = trial == 0 ? MEASURE : VERIFY;
        load_case("w68");
        configure(pass);
        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
        model_reset();

        // the streams stand ready, so that a START taken by mistake shows in STATUS
        arm_streams(pass);
        pass_maybe = 1'b1;
        reg_write(ADDR_CTRL, CTRL_START | pass, 6);
        where = $sformatf("%s START as the first access, cfg_ack on reg_clk edge %0d after reg_rst_n rose", pass_name(pass),
                          reg_edge_number(reg_reset_high_ps, write_ack_ps));
        if (pass_held_allowed(write_ack_ps) != 2'b10) begin
          fail({where, ": the pass flag may read 0 there"});
        end
        repeat (60) @(posedge pix_clk);
        reg_read(ADDR_STATUS, value);
        check_equal({where, ", STATUS"}, value, model[2]);
        if (!value[STATUS_CMD_ERR] || ready_seen) begin
          fail({where, ": accepted"});
        end
        $display("%s: STATUS %08h", where, value);
        stop_streams();
        pass_maybe = 1'b0;
        reg_write(ADDR_STATUS, 32'h4);
        configure(pass);
        run_pass(pass, {", after ", where});
      end
    endtask

    // Two pixel resets a few pix_clk cycles apart, with a measure START accepted after the
    // onset of the first and still waiting in the crossing when it ends. The register side
    // may take the two pulses as one, so the pixel side must not take the command in the
    // gap. Where no reg_clk edge falls between the edges on which the pixel logic leaves
    // reset and enters it again, the register side cannot have seen the gap and the pass
    // must run after the second reset. From a gap of two reg_clk cycles it must see both
    // pulses and drop the START with ABORT. Between the two either outcome is allowed, but
    // BUSY must fall within a bounded time in every trial.
    task pix_reset_pair_sweep();
      int missed_hits;
      load_case("min_4x4");
      stop_streams();
      configure(MEASURE);
      reg_write(ADDR_STATUS, 32'hE);
      missed_hits = 0;
      for (int gap = 1; gap <= PAIR_GAPS; gap++) begin
        int ran;
        int dropped;
        int stuck;
        int missed;
        int phases;
        bit [PAIR_PHASES_SHORT-1:0] phases_done;
        ran = 0;
        dropped = 0;
        stuck = 0;
        missed = 0;
        phases = longint'(gap) * pix_period_ps < 2 * REG_PERIOD_PS ? PAIR_PHASES_SHORT : PAIR_PHASES_LONG;
        phases_done = '0;
        for (int trial = 0; trial < phases; trial++) begin
          string where;
          longint leave_ps;
          longint reenter_ps;
          longint first_ps;
          longint rise_ps;
          longint fall_ps;
          longint second_ps;
          longint end_ps;
          longint lead_ps;
          longint deadline_ps;
          bit may_see;
          bit must_run;
          bit must_drop;
          int phase;
          int edge_index;
          logic [31:0] value;

          // MAP_MIN and MAP_MAX cleared, so that a pass must write its own
          reg_write(ADDR_MAP_MIN, 32'h0);
          reg_write(ADDR_MAP_MAX, 32'h0);

          // The pix_clk edge on which the pixel logic leaves the first reset is the first
          // whose next reg_clk edge lies in a phase bin not yet taken for this gap
          leave_ps = pix_edge_after($time + 13 * REG_PERIOD_PS + 3 * pix_period_ps, 1);
          phase = -1;
          for (int candidate = 0; candidate < 400 && phase < 0; candidate++) begin
            lead_ps = reg_edge_after(leave_ps, 1) - leave_ps;
            if (lead_ps < REG_PERIOD_PS && !phases_done[lead_ps * phases / REG_PERIOD_PS]) begin
              phase = int'(lead_ps * phases / REG_PERIOD_PS);
            end else begin
              leave_ps += pix_period_ps;
            end
          end
          if (phase < 0) begin
            fail($sformatf("pass_held_pix_reset: no pix_clk edge found for the %0d phase bins left", phases - trial));
            finish_run();
          end
          phases_done[phase] = 1'b1;
          reenter_ps = leave_ps + longint'(gap) * pix_period_ps;
          first_ps = reg_edge_after(leave_ps - 1, 1);
          may_see = first_ps <= reenter_ps;
          must_run = !may_see;
          must_drop = longint'(gap) * pix_period_ps >= 2 * REG_PERIOD_PS;
          if (must_run) begin
            missed++;
          end
          where = $sformatf("pass_held_pix_reset, two pixel resets %0d pix_clk cycles apart, next reg_clk edge %0d ps after the pixel logic leaves the first",
                            gap, lead_ps);

          // First reset. The START is accepted after its onset, so the pin is held for 12
          // reg_clk cycles, until the START's request waits in the crossing.
          rise_ps = off_edges(leave_ps - 3 * pix_period_ps + pix_period_ps / 2);
          fall_ps = off_edges(rise_ps - 12 * REG_PERIOD_PS);
          @(negedge pix_clk);
          hdr_index = 0;
          sdr_index = 0;
          #(fall_ps - $time);
          pix_rst_n = 1'b0;
          pass_maybe = 1'b1;
          start_on_edge(MEASURE, reg_edge_after(pix_edge_after(fall_ps, 3), 4));
          edge_index = reg_edge_number(fall_ps, write_ack_ps);
          if (edge_index <= onset_edge(fall_ps)) begin
            fail($sformatf("%s: START on reg_clk edge %0d after pix_rst_n fell, not after the onset on edge %0d", where, edge_index,
                           onset_edge(fall_ps)));
          end
          reg_read(ADDR_STATUS, value);
          check_equal({where, ", STATUS with the START waiting in the first reset"}, value, model[2]);
          if ($time >= rise_ps) begin
            fail({where, ": first reset over before the START was seen waiting"});
          end else begin
            #(rise_ps - $time);
          end

          // gap, second reset at its minimum, then the frame
          pix_rst_n = 1'b1;
          second_ps = off_edges(rise_ps + longint'(gap) * pix_period_ps);
          #(second_ps - $time);
          pix_rst_n = 1'b0;
          end_ps = off_edges(second_ps + pix_reset_min_ps());

          // A pass taken in the gap can still take a beat on edges 1 and 2 of the reset,
          // so the frame is offered only once the ports have closed
          #(pix_edge_after(second_ps, 3) - $time);
          arm_streams(MEASURE);
          pass_maybe = 1'b1;
          #(end_ps - $time);
          pix_rst_n = 1'b1;

          // BUSY must fall, with DONE or ABORT
          deadline_ps = end_ps + 200 * pix_period_ps;
          do begin
            reg_read(ADDR_STATUS, value);
          end while (value[STATUS_BUSY] && $time < deadline_ps);
          if (value[STATUS_BUSY]) begin
            stuck++;
            fail($sformatf("%s: STATUS %08h 200 pix_clk cycles after the second reset, BUSY stuck with no DONE or ABORT", where, value));

            // a register-side reset clears it, so that the sweep goes on
            stop_streams();
            pass_maybe = 1'b0;
            apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
            model_reset();
            first_access_after_reg_reset();
            repeat (4) @(posedge reg_clk);
            configure(MEASURE);
            continue;
          end
          if (value[STATUS_DONE] && !value[STATUS_ABORT]) begin
            ran++;
            if (must_drop) begin
              fail($sformatf("%s: the START ran, but the register side must see a gap of two reg_clk cycles and drop it", where));
            end
            model_results(MEASURE, 5'h0);
            check_equal({where, ", STATUS of the pass run after the second reset"}, value, model[2]);
            if (hdr_index != beats || sdr_index != beats) begin
              fail($sformatf("%s: %0d HDR and %0d SDR beats taken, expected %0d", where, hdr_index, sdr_index, beats));
            end
          end else begin
            dropped++;
            if (must_run) begin
              fail($sformatf("%s: STATUS %08h, the START was dropped although no reg_clk edge fell in the gap", where, value));
            end
            model_abort();
            check_equal({where, ", STATUS of the dropped START"}, value, model[2]);
            if ($time < end_ps + 60 * pix_period_ps) begin
              #(end_ps + 60 * pix_period_ps - $time);
            end
            if (hdr_index != 0 || sdr_index != 0) begin
              fail($sformatf("%s: the dropped START took %0d beats", where, hdr_index));
            end
          end
          reg_read(ADDR_MAP_MIN, value);
          check_equal({where, ", MAP_MIN"}, value, model[model_index(ADDR_MAP_MIN)]);
          reg_read(ADDR_MAP_MAX, value);
          check_equal({where, ", MAP_MAX"}, value, model[model_index(ADDR_MAP_MAX)]);
          reg_read(ADDR_PIXELS, value);
          check_equal({where, ", PIXELS"}, value, model[model_index(ADDR_PIXELS)]);
          stop_streams();
          pass_maybe = 1'b0;
          reg_write(ADDR_STATUS, 32'hE);
        end
        if (gap >= 3) begin
          missed_hits += missed;
        end
        $display("pass_held_pix_reset: two pixel resets %0d pix_clk cycles apart: ran %0d, dropped %0d, BUSY stuck %0d, %0d of %0d phases with no reg_clk edge in the gap",
                 gap, ran, dropped, stuck, missed, phases);

        // a later START runs as usual
        configure(MEASURE);
        run_pass(MEASURE, $sformatf(", after two pixel resets %0d pix_clk cycles apart", gap));
      end

      // A take in the gap needs a few pix_clk cycles, so the sweep must hold gaps of
      // three cycles or more that no reg_clk edge sees
      if (missed_hits == 0) begin
        fail("pass_held_pix_reset: no trial with a gap of 3 pix_clk cycles or more fell between two reg_clk edges");
      end
    endtask

    // A measure pass outlives reg_rst_n, and a START aimed at the second reg_clk edge after
    // the send edge, the first whose sample of the flag reads 0, is accepted on the edge
    // that loads the old results or one edge before it. It then waits in the crossing
    // behind them. pix_rst_n falls half a pix_clk cycle after its acknowledge and 0 to 5
    // cycles later, so that the pixel logic enters reset before it can take the command.
    // A read before the onset edge must see BUSY and DONE, and after it the old results
    // stand with DONE while the START is dropped with ABORT and without CMD_ERR. The
    // frame is offered after the reset and no beat may be taken. The next START must run
    // exactly.
    task waiting_start_pix_reset();
      int before_load;
      longint correction;
      before_load = 0;
      correction = 0;
      for (int trial = 0; trial < 6; trial++) begin
        string where;
        longint lead_ps;
        longint target;
        longint send_ps;
        longint aim_ps;
        longint read_ps;
        longint onset_ps;
        bit told;
        bit ok;
        logic [31:0] value;
        logic [31:0] waiting;
        where = $sformatf("pass_held_pix_reset, START waiting behind an outlived pass, pix_rst_n %0d pix_clk cycles after its acknowledge", trial);
        load_case("small_64x16");
        configure(MEASURE);
        start_pass(MEASURE);

        // The first reg_clk edge after the send edge comes half a pix_clk cycle after it,
        // before the results' request rises, or one and a half cycles after it, so that
        // the START lands one edge before the load or on it
        lead_ps = trial % 2 == 0 ? pix_period_ps / 2 : 3 * pix_period_ps / 2;
        target = (-lead_ps - (done_cycles(MEASURE) - 1) * pix_period_ps - correction) % REG_PERIOD_PS;
        target = target < 0 ? target + REG_PERIOD_PS : target;
        align_last_beat(target, 0);
        wait (hdr_index >= beats / 4);
        #(random_below(pix_period_ps));
        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
        model_reset();
        cfg_access(1'b0, ADDR_STATUS, 32'h0, value, ok, 6);
        repeat (3) @(posedge reg_clk);
        reg_read(ADDR_STATUS, value);
        check_equal({where, ", STATUS after reg_rst_n in a measure pass"}, value, model[2]);
        if (!pass_held_seen) begin
          fail({where, ": BUSY read 0 while the measure pass that outlived reg_rst_n runs"});
        end
        configure(MEASURE);

        wait (flag_send_ps >= 0);
        send_ps = flag_send_ps;
        correction = (last_beat_ps - reg_origin_ps - target) % REG_PERIOD_PS;
        aim_ps = reg_edge_after(send_ps, 1) + 2 * REG_PERIOD_PS;
        if (aim_ps - send_ps < 2 * REG_PERIOD_PS + pix_period_ps) begin
          before_load++;
        end
        read_ps = -1;
        fork
          begin
            longint raise_ps;
            raise_ps = aim_ps - longint'(write_latency - 1) * REG_PERIOD_PS;
            if (raise_ps - REG_PERIOD_PS / 2 > $time) begin
              #(raise_ps - REG_PERIOD_PS / 2 - $time);
            end
            cfg_access(1'b1, ADDR_CTRL, CTRL_START | MEASURE, value, ok);
            if (!ok) begin
              fail({where, ": START not acknowledged"});
            end
            write_ack_ps = access_ack_ps;
            map_held_at_write = 1'b0;
            pass_held_at_write = pass_held_allowed(write_ack_ps) == 2'b10;
            model_write(ADDR_CTRL, CTRL_START | MEASURE);
            reg_read(ADDR_STATUS, waiting);
            read_ps = access_ack_ps;
          end
          begin
            #(aim_ps + pix_period_ps / 2 + longint'(trial) * pix_period_ps - $time);
            apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
          end
        join
        check_start_exact(where, MEASURE, told);
        onset_ps = reg_edge_after(pix_edge_after(pix_reset_low_ps, 3), 3);
        if ((pix_edge_after(pix_reset_low_ps, 3) - reg_origin_ps) % REG_PERIOD_PS == 0) begin
          onset_ps -= REG_PERIOD_PS;
        end
        $display("%s: START on the reg_clk edge %0d ps after the send edge, STATUS read %0d and onset %0d reg_clk edges after it",
                 where, write_ack_ps - send_ps, (read_ps - write_ack_ps) / REG_PERIOD_PS, (onset_ps - write_ack_ps) / REG_PERIOD_PS);
        if (write_ack_ps != aim_ps || !model_busy()) begin
          fail($sformatf("%s: START %s %0d ps after the send edge, aimed at %0d ps", where, model_busy() ? "accepted" : "refused",
                         write_ack_ps - send_ps, aim_ps - send_ps));
          finish_run();
        end

        // Up to the onset the START waits behind the old results. A read on the onset
        // edge still returns the values from before it.
        model_results(MEASURE, 5'h0);
        model[2][STATUS_BUSY] = 1'b1;
        if (read_ps > onset_ps) begin
          fail({where, ": STATUS read after the onset edge, so the waiting START was not seen"});
        end
        check_equal({where, ", STATUS with the START waiting before the onset edge"}, waiting, model[2]);

        // after it the START is dropped and the old results stand
        model_abort();
        arm_streams(MEASURE);
        pass_maybe = 1'b1;
        repeat (200) @(posedge pix_clk);
        if (hdr_index != 0 || sdr_index != 0) begin
          fail($sformatf("%s: the dropped START ran after the reset and took %0d HDR beats", where, hdr_index));
        end
        check_registers({where, ", after the pixel reset"}, 1'b1);
        stop_streams();
        pass_maybe = 1'b0;
        reg_write(ADDR_STATUS, 32'hE);
        run_pass(MEASURE, {", after ", where});
      end
      $display("pass_held_pix_reset: %0d of 6 waiting STARTs one reg_clk edge before the results' load, the others on it", before_load);
      if (before_load == 0 || before_load == 6) begin
        fail("pass_held_pix_reset: a waiting START one edge before the results' load and one on it were both to be seen");
      end
    endtask

    // A measure pass outlives reg_rst_n, so BUSY reads 1 from the pass flag alone. Then a
    // pixel reset falls where the register side's first sample after the pixel logic
    // enters reset (edge 3) comes before the flag clears on edge 4 (even trials) or after
    // it (odd ones), and a START is aimed at the onset edge. There it must leave BUSY
    // low, set ABORT and not set CMD_ERR, as the interface's rule for a START on the onset
    // edge says. The last four trials aim one edge before the onset, where the START
    // must be refused with CMD_ERR, and one edge after it, where it must raise BUSY and
    // run once the reset ends.
    task test_pass_held_pix_reset();
      int on_onset [2];
      on_onset = '{0, 0};
      set_gaps(0);
      clear_injections();
      map_out_force = -1;
      for (int trial = 0; trial < 16; trial++) begin
        string where;
        bit early;
        int aim;
        longint entry_ps;
        longint fall_ps;
        longint low_ps;
        longint lead_ps;
        int onset;
        int onset_earliest;
        int edge_index;
        logic [31:0] value;
        bit ok;
        bit kept;
        early = trial % 2 == 0;
        aim = trial < 12 ? 0 : trial < 14 ? -1 : 1;
        load_case("small_64x16");
        configure(MEASURE);
        start_pass(MEASURE);
        wait (hdr_index >= beats / 4);
        #(random_below(pix_period_ps));
        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
        model_reset();
        cfg_access(1'b0, ADDR_STATUS, 32'h0, value, ok, 6);
        repeat (3) @(posedge reg_clk);
        reg_read(ADDR_STATUS, value);
        check_equal($sformatf("pass_held_pix_reset trial %0d: STATUS after reg_rst_n in a measure pass", trial), value, model[2]);
        if (!pass_held_seen) begin
          fail($sformatf("pass_held_pix_reset trial %0d: BUSY read 0 while the measure pass that outlived reg_rst_n runs", trial));
        end
        configure(MEASURE);

        // the pixel logic enters reset on a pix_clk edge whose next reg_clk edge comes
        // before or after the one that clears the flag
        entry_ps = pix_edge_after($time, 8);
        for (int candidate = 0; candidate < 32; candidate++) begin
          longint gap;
          gap = reg_edge_after(entry_ps, 1) - entry_ps;
          if (early ? gap > 50 && gap < pix_period_ps - 50 : gap > pix_period_ps + 50 && gap < REG_PERIOD_PS - 50) begin
            break;
          end
          entry_ps += pix_period_ps;
        end
        lead_ps = reg_edge_after(entry_ps, 1) - entry_ps;
        #(entry_ps - 3 * pix_period_ps + pix_period_ps / 2 - 1 - $time);
        low_ps = longint'(16) * REG_PERIOD_PS + random_below(REG_PERIOD_PS);
        edge_index = 0;
        onset = 0;
        onset_earliest = 0;
        kept = 1'b0;
        fork
          apply_reset(1'b1, 1'b0, low_ps, 0);
          begin
            longint onset_ps;
            longint raise_ps;
            wait (pix_rst_n === 1'b0);
            fall_ps = $time;
            onset = onset_edge(fall_ps);
            onset_earliest = onset_edge_earliest(fall_ps);
            onset_ps = reg_edge_after(pix_edge_after(fall_ps, 3), 3 + aim);
            raise_ps = onset_ps - longint'(write_latency - 1) * REG_PERIOD_PS;
            if (raise_ps - REG_PERIOD_PS / 2 > $time) begin
              #(raise_ps - REG_PERIOD_PS / 2 - $time);
            end
            cfg_access(1'b1, ADDR_CTRL, CTRL_START | MEASURE, value, ok);
            if (!ok) begin
              fail("pass_held_pix_reset: START in the pixel reset not acknowledged");
            end
            edge_index = reg_edge_number(fall_ps, access_ack_ps);
            map_held_at_write = 1'b0;
            pass_held_at_write = pass_held_allowed(access_ack_ps) == 2'b10;
            model_write(ADDR_CTRL, CTRL_START | MEASURE);
            @(negedge pix_clk);
            hdr_index = 0;
            sdr_index = 0;
            if (model_busy() && edge_index <= onset_earliest) begin
              model_abort();
            end else if (model_busy()) begin
              kept = 1'b1;
              arm_streams(MEASURE);
              pass_armed = edge_index > onset;
              pass_maybe = edge_index <= onset;
            end
          end
        join
        where = $sformatf("pass_held_pix_reset trial %0d, first reg_clk edge %0d ps after the pixel logic entered reset, START on edge %0d after pix_rst_n fell, onset on edge %0d",
                          trial, lead_ps, edge_index, onset);
        $display("%s: %s", where, edge_index < onset_earliest ? "before the onset" : edge_index <= onset ? "on the onset" : "after the onset");
        if (edge_index == onset && onset_earliest == onset) begin
          on_onset[early]++;
        end

        // A refused START before the onset sets no ABORT, since the register side did not
        // start the pass that the pixel reset drops
        repeat (4) @(posedge reg_clk);
        reg_read(ADDR_STATUS, value);
        if (edge_index > onset_earliest && edge_index <= onset && value == ((model[2] & ~32'h1) | 32'h8)) begin
          model_abort();
          kept = 1'b0;
        end
        check_equal({where, ", STATUS"}, value, model[2]);
        if (edge_index == onset && onset_earliest == onset && (value[STATUS_BUSY] || !value[STATUS_ABORT] || value[STATUS_CMD_ERR])) begin
          fail($sformatf("%s: STATUS %08h, a START on the onset edge must leave BUSY low and set ABORT without CMD_ERR", where, value));
        end
        if (kept) begin
          complete_pass(MEASURE, {where, ", run after the reset"});
        end else begin
          stop_streams();
          pass_armed = 1'b0;
          pass_maybe = 1'b0;
          repeat (200) @(posedge pix_clk);
          reg_read(ADDR_STATUS, value);
          check_equal({where, ", STATUS after the reset"}, value, model[2]);
          if (hdr_index != 0 && edge_index <= onset_earliest) begin
            fail($sformatf("%s: a dropped START ran after the reset", where));
          end
        end
        reg_write(ADDR_STATUS, 32'hE);
      end
      $display("pass_held_pix_reset: START on the onset edge with the flag still set at the first sample %0d times, with it clear %0d times",
               on_onset[1], on_onset[0]);
      if (on_onset[0] == 0 || on_onset[1] == 0) begin
        fail("pass_held_pix_reset: a START on the onset edge was to be seen with the flag set and clear at the register side's first sample");
      end
      waiting_start_pix_reset();
      pix_reset_pair_sweep();
      load_case("w64");
      run_case("w64", MEASURE, pass_rate);
    endtask

    // Register-side reset against a START, the results crossing and an encode pass

    // A START from a requester that holds cfg_req until cfg_ack, first sampled on edge 1,
    // 2 or 3 of reg_rst_n, with the pixel side idle and min_4x4 configured. The pin falls
    // in the first half of the cycle before edge 1 and the request is raised half a cycle
    // before its edge. Sampled on edge 1, the START is acknowledged in the reset and its
    // pass runs when fed, with BUSY read as 1 through the pass flag until it ends. Sampled
    // on edge 2 or 3, its cfg_ack is hidden and it must not reach the pixel side. The held
    // request is then the first access after the reset, where the flag still reads 1 and
    // refuses it, and a START written again must run exactly one pass.
    task test_reg_reset_start_edge();
      set_gaps(0);
      clear_injections();
      map_out_force = -1;
      for (int trial = 0; trial < 6; trial++) begin
        string where;
        int sample_edge;
        longint edge_ps;
        longint fall_ps;
        longint raise_ps;
        longint ready_ps;
        int ack_edge;
        bit served;
        bit done;
        logic [31:0] value;
        sample_edge = 1 + (trial + 1) % 3;
        load_case("min_4x4");
        configure(MEASURE);
        reg_write(ADDR_STATUS, 32'hE);

        // streams armed but paused, so that a take shows only as a rise of the readies
        arm_streams(MEASURE);
        streams_paused = 1'b1;
        pass_maybe = 1'b1;

        @(posedge reg_clk);
        edge_ps = $time;
        fall_ps = edge_ps + 20 + random_below(REG_PERIOD_PS / 2 - 40);
        raise_ps = edge_ps + longint'(sample_edge - 1) * REG_PERIOD_PS + REG_PERIOD_PS / 2;
        served = 1'b0;
        fork
          begin
            #(fall_ps - $time);
            apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
          end
          begin
            #(raise_ps - $time);
            cfg_req = 1'b1;
            cfg_we = 1'b1;
            cfg_addr = ADDR_CTRL;
            cfg_wdata = CTRL_START | MEASURE;
            for (int edges = 0; edges < 40 && !served; edges++) begin
              @(posedge reg_clk);
              if (cfg_ack === 1'b1) begin
                served = 1'b1;
                access_ack_ps = $time - REG_PERIOD_PS;
                cfg_req <= 1'b0;
                cfg_we <= 1'b0;
              end
            end
          end
        join
        model_reset();
        where = $sformatf("START first sampled on reg_clk edge %0d of reg_rst_n", reg_edge_number(reg_reset_low_ps, reg_edge_after(raise_ps, 1)));
        if (reg_edge_number(reg_reset_low_ps, reg_edge_after(raise_ps, 1)) != sample_edge) begin
          fail($sformatf("%s: aimed at edge %0d", where, sample_edge));
        end
        if (sample_edge > 1 && ready_seen) begin
          string when;
          ready_ps = pix_origin_ps + (command_cycle + TAKE_TO_READY_MEASURE) * pix_period_ps;
          when = "after the pin rose";
          if (ready_ps < reg_reset_high_ps) begin
            when = "with the pin still low";
          end
          fail($sformatf("%s: hdr_tready rose for it %0d ps after reg_rst_n fell, %s", where, ready_ps - reg_reset_low_ps, when));
        end
        if (!served) begin
          fail({where, ": the held request was never acknowledged"});
          finish_run();
        end

        if (sample_edge == 1) begin
          // acknowledged in the reset, then held by the pixel side until it is fed
          if (access_ack_ps != reg_edge_after(reg_reset_low_ps, 1)) begin
            fail($sformatf("%s: cfg_ack rose %0d ps after reg_rst_n fell, expected on edge 1", where, access_ack_ps - reg_reset_low_ps));
          end
          flag_pending_ps = access_ack_ps;
          first_access_after_reg_reset();
          repeat (8) @(posedge reg_clk);
          for (int read = 0; read < 3; read++) begin
            reg_read(ADDR_STATUS, value);
            check_equal({where, ", STATUS with the pass not yet fed"}, value, model[2]);
            if (!pass_held_seen) begin
              fail({where, ": BUSY read 0 while the pass that the START began waits for its pixels"});
            end
          end
          if (!ready_seen) begin
            fail({where, ": the pass did not start"});
            finish_run();
          end

          // a second START is refused while that pass is held
          reg_write(ADDR_CTRL, CTRL_START | MEASURE);
          if (model_busy()) begin
            fail({where, ": the pass flag may read 0 for the second START"});
          end
          check_refused({where, ", second START"}, MEASURE);

          @(negedge pix_clk);
          pass_armed = 1'b1;
          pass_maybe = 1'b0;
          streams_paused = 1'b0;
          wait_done(MEASURE, done, 1'b0);
          if (!done) begin
            finish_run();
          end
          if (pass_held_seen) begin
            fail({where, ": BUSY read 1 with DONE"});
          end
          model_results(MEASURE, 5'h0);
          repeat (8) @(posedge pix_clk);
          stop_streams();
          pass_armed = 1'b0;
          if (hdr_index != beats || sdr_index != beats) begin
            fail($sformatf("%s: %0d HDR and %0d SDR beats taken, expected %0d", where, hdr_index, sdr_index, beats));
          end
          check_registers({where, ", pass fed after the reset"}, 1'b1);
          reg_write(ADDR_STATUS, 32'h2);
          $display("%s: cfg_ack in the reset, the pass ran once fed", where);
        end else begin
          // hidden in the reset and served once it ends, as the first access
          ack_edge = reg_edge_number(reg_reset_high_ps, access_ack_ps);
          if (access_ack_ps < reg_reset_high_ps) begin
            fail({where, ": the held request acknowledged in the reset"});
          end else if (ack_edge < 4 || ack_edge > 5) begin
            fail($sformatf("%s: the held request acknowledged on reg_clk edge %0d after the pin rose, expected 4 or 5 as the first access",
                           where, ack_edge));
          end
          if (pass_held_allowed(access_ack_ps) != 2'b10) begin
            fail($sformatf("%s: the pass flag may read 0 on reg_clk edge %0d after the pin rose", where, ack_edge));
          end
          map_held_at_write = 1'b0;
          pass_held_at_write = 1'b1;
          model_write(ADDR_CTRL, CTRL_START | MEASURE);
          repeat (60) @(posedge pix_clk);
          reg_read(ADDR_STATUS, value);
          check_equal({where, ", STATUS after the held request was served"}, value, model[2]);
          if (ready_seen) begin
            fail({where, ": hdr_tready rose after the held request was served"});
          end
          $display("%s: no cfg_ack in the reset, served on reg_clk edge %0d after the pin rose: STATUS %08h", where, ack_edge, value);
          stop_streams();
          pass_maybe = 1'b0;
          streams_paused = 1'b0;
          reg_write(ADDR_STATUS, 32'h4);
          configure(MEASURE);
          run_pass(MEASURE, {", START written again after ", where});
          repeat (100) @(posedge pix_clk);
        end
        check_registers({where, ", at the end"});
      end
    endtask

    // Results whose load falls on each of edges 1 to 6 of reg_rst_n, in a min_4x4 pass of
    // each kind. The results request rises DONE_CYCLES_* pix_clk edges after the later of
    // the two last beats, and the register file loads the results on the third reg_clk
    // edge after that, so the load edge follows from the last beat. The pin falls a
    // quarter to three quarters of a cycle before the edge that is to be edge 1, and the
    // edge that the load then lands on is counted again from the pin's time. A request
    // in the time step of a reg_clk edge leaves the load edge open, and the trial is
    // repeated. After the reset the results must land whole, with DONE and BUSY low.
    task test_reg_reset_results_edge();
      int hits [4][7];
      set_gaps(0);
      clear_injections();
      map_out_force = -1;
      for (int pass = MEASURE; pass <= VERIFY; pass++) begin
        for (int target = 1; target <= 6; target++) begin
          hits[pass][target] = 0;
          for (int attempt = 0; attempt < 3 && hits[pass][target] == 0; attempt++) begin
            string where;
            longint request_ps;
            longint load_ps;
            longint fall_ps;
            longint deadline_ps;
            int load_edge;
            bit known;
            logic [31:0] value;
            load_case("min_4x4");
            configure(pass);
            start_pass(pass);
            wait (last_seen);
            request_ps = last_beat_ps + longint'(done_cycles(pass)) * pix_period_ps;
            load_ps = reg_edge_after(request_ps, 3);
            known = (request_ps - reg_origin_ps) % REG_PERIOD_PS != 0;
            fall_ps = load_ps - longint'(target) * REG_PERIOD_PS + REG_PERIOD_PS / 4 + random_below(REG_PERIOD_PS / 2);
            if (fall_ps <= $time) begin
              fail($sformatf("reg_reset_results_edge: the last beat came too late to place edge %0d", target));
              finish_run();
            end
            #(fall_ps - $time);
            apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
            model_reset();
            load_edge = reg_edge_number(reg_reset_low_ps, load_ps);
            where = $sformatf("%s %s, results loaded on reg_clk edge %0d of reg_rst_n", case_name, pass_name(pass), load_edge);
            if (!known) begin
              where = {where, " or the one before"};
            end
            if (known && load_edge == target) begin
              hits[pass][target]++;
            end
            first_access_after_reg_reset();

            // STATUS reads 0 until the results land, then DONE with BUSY low
            deadline_ps = reg_reset_high_ps + 30 * REG_PERIOD_PS;
            do begin
              reg_read(ADDR_STATUS, value);
              if (!value[STATUS_DONE] && value != 32'h0) begin
                fail($sformatf("%s: STATUS %08h before the results", where, value));
              end
            end while (!value[STATUS_DONE] && $time < deadline_ps);
            model_results(pass, 5'h0);
            if (!value[STATUS_DONE]) begin
              logic [31:0] pixels;
              reg_read(ADDR_PIXELS, pixels);
              fail($sformatf("%s: no DONE 30 reg_clk cycles after the pin rose, STATUS %08h and PIXELS %0d (expected %0d): the results were lost",
                             where, value, pixels, model[model_index(ADDR_PIXELS)]));
              model_reset();
            end else if (pass_held_seen) begin
              fail($sformatf("%s: BUSY read 1 with DONE", where));
            end
            check_equal({where, ", STATUS"}, value, model[2]);
            if (pass == ENCODE) begin
              for (int cycle = 0; cycle < 2000 && map_out_index < map_beats; cycle++) begin
                @(posedge pix_clk);
              end
            end
            repeat (8) @(posedge pix_clk);
            stop_streams();
            pass_armed = 1'b0;
            if (hdr_index != beats || sdr_index != beats || (pass == ENCODE && map_out_index != map_beats)
                || (pass == VERIFY && map_in_index != map_beats)) begin
              fail($sformatf("%s: beats taken hdr %0d sdr %0d of %0d, map_out %0d map_in %0d of %0d", where, hdr_index, sdr_index, beats,
                             map_out_index, map_in_index, map_beats));
            end
            check_registers(where);
            if (value[STATUS_DONE]) begin
              $display("%s: results in after the reset", where);
            end
            reg_write(ADDR_STATUS, 32'h2);
          end
        end
      end
      for (int pass = MEASURE; pass <= VERIFY; pass++) begin
        for (int target = 1; target <= 6; target++) begin
          if (hits[pass][target] == 0) begin
            fail($sformatf("reg_reset_results_edge: no %s pass loaded its results on reg_clk edge %0d of reg_rst_n", pass_name(pass), target));
          end
        end
      end
    endtask

    // reg_rst_n 100 to 600 cycles into the encode pass of the workload, with the sink
    // taking map beats on half the cycles at random, so that the FIFO is often empty.
    // After the reset an encode START is written, and written again after each refusal.
    // The sink holds map_out_tready low from the old frame's last beat until the new
    // command is taken, or until the old pass's results are in, since MAP_HELD then
    // refuses the START until the held beats have left. Every START must be refused
    // while the old pass runs, and no beat of the old map may leave after the new
    // command is taken.
    task test_reg_reset_encode_start();
      logic [31:0] value;
      int into;
      int writes;
      int refusals;
      int flag_refusals;
      int held_refusals;
      bit next_armed;
      bit old_last_taken;
      bit old_done;
      bit released_at_take;
      string release_note;
      set_gaps(0);
      clear_injections();
      map_out_force = -1;
      load_case("workload");
      configure(MEASURE);
      run_pass(MEASURE);
      configure(ENCODE);
      map_out_gap_pct = 50;
      start_pass(ENCODE);
      wait (ready_seen);
      into = 100 + random_below(501);
      repeat (into) @(posedge pix_clk);
      #(random_below(pix_period_ps));
      apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
      model_reset();
      $display("reg_reset_encode_start: reg_rst_n %0d cycles into the encode pass, at beat %0d of %0d", into, hdr_index, beats);
      next_armed = 1'b0;
      old_last_taken = 1'b0;
      old_done = 1'b0;
      released_at_take = 1'b0;
      writes = 0;
      refusals = 0;
      flag_refusals = 0;
      held_refusals = 0;
      fork
        // the sink
        begin
          wait (last_seen);
          @(negedge pix_clk);
          map_out_force = 0;
          old_last_taken = 1'b1;
          arm_next_pass(ENCODE);
          next_armed = 1'b1;
          wait (ready_seen || old_done);
          @(negedge pix_clk);
          released_at_take = ready_seen;
          map_out_force = -1;
        end

        // the START, until it is accepted
        begin
          while (!model_busy() && writes < 1000) begin
            bit taken;
            string where;
            reg_write(ADDR_CTRL, CTRL_START | ENCODE, writes == 0 ? 6 : 3);
            writes++;
            where = $sformatf("reg_reset_encode_start, encode START %0d on reg_clk edge %0d after reg_rst_n rose", writes,
                              reg_edge_number(reg_reset_high_ps, write_ack_ps));
            busy_check_off = 1'b1;
            reg_read(ADDR_STATUS, value);
            busy_check_off = 1'b0;
            taken = !value[STATUS_CMD_ERR];
            if (taken && !model_busy()) begin
              string state;
              state = "still holds its results";
              if (!old_last_taken) begin
                state = "still takes its pixels";
              end
              fail($sformatf("%s: accepted while the old pass %s", where, state));
              model[2][STATUS_BUSY] = 1'b1;
              model[2][STATUS_CMD_ERR] = 1'b0;
              flag_pending_ps = write_ack_ps;
            end else if (!taken && model_busy()) begin
              fail($sformatf("%s: refused where neither the pass flag nor MAP_HELD can read 1, STATUS %08h", where, value));
              finish_run();
            end
            if (model_busy()) begin
              $display("%s: accepted after %0d refusals", where, refusals);
              break;
            end
            refusals++;
            if (pass_held_allowed(write_ack_ps) == 2'b10) begin
              flag_refusals++;
            end else if (map_held_allowed(write_ack_ps) == 2'b10) begin
              held_refusals++;
            end
            check_refused(where, ENCODE);
            if (writes == 1) begin
              configure(ENCODE);
            end
            if (model[2][STATUS_DONE] && !old_done) begin
              old_done = 1'b1;
              reg_read(ADDR_PIXELS, value);
              check_equal({where, ", PIXELS of the old pass"}, value, model[model_index(ADDR_PIXELS)]);
            end
          end
          if (!model_busy()) begin
            fail($sformatf("reg_reset_encode_start: encode START still refused after %0d writes", writes));
            finish_run();
          end

          // the new command's take, found from the rise of hdr_tready
          for (int cycle = 0; !(next_armed && ready_seen); cycle++) begin
            @(posedge pix_clk);
            if (cycle > 40000) begin
              fail("reg_reset_encode_start: the new encode pass did not start");
              finish_run();
            end
          end
        end
      join
      release_note = "once the old results were in";
      if (released_at_take) begin
        release_note = "at the new take";
      end
      $display("reg_reset_encode_start: %0d STARTs refused, %0d with the pass flag set and %0d with MAP_HELD alone, sink let go %s",
               refusals, flag_refusals, held_refusals, release_note);
      if (flag_refusals == 0) begin
        fail("reg_reset_encode_start: no START was refused by the pass flag");
      end

      // no beat of the old map after the take
      repeat (200) @(posedge pix_clk);
      for (int i = 0; i < old_index; i++) begin
        if (old_take_cycle[i] >= command_cycle) begin
          fail($sformatf("reg_reset_encode_start: beat %0d of the old map left on cycle %0d, after the new encode command was taken on cycle %0d, ahead of the new map",
                         i, old_take_cycle[i], command_cycle));
        end
      end
      if (errors != 0) begin
        finish_run();
      end
      complete_pass(ENCODE, "reg_reset_encode_start, the new encode pass");
      check_registers("reg_reset_encode_start, at the end");
    endtask

  endclass

  gmc_tb_procedures run;

  // The pass flag rises on the take edge, found from the rise of hdr_tready. It falls on
  // the edge that hands the results to the crossing, one edge before the crossing
  // raises its request (DONE_CYCLES_* - 1 after the frame's last beat), or on edge 4 of
  // a pixel reset. An accepted START leaves it open until its take is known, and one
  // that no take follows within 150 cycles was dropped.
  always @(negedge pix_clk) begin
    longint cleared_ps;
    if (ready_seen && command_cycle > flag_take_cycle) begin
      flag_prev_take_ps = flag_take_ps;
      flag_prev_send_ps = flag_send_ps;
      flag_take_cycle = command_cycle;
      flag_take_ps = pix_origin_ps + (command_cycle - 1) * pix_period_ps;
      flag_send_ps = -1;
      flag_pending_ps = -1;
    end
    if (ready_seen && command_cycle == flag_take_cycle && last_seen && flag_send_ps < 0) begin
      flag_send_ps = pix_origin_ps + (last_beat_cycle + done_cycles(pass_kind) - 2) * pix_period_ps;
    end
    if (pix_low_edges >= 3) begin
      cleared_ps = run.pix_edge_after(pix_reset_low_ps, 4);
      if (flag_take_ps >= 0 && flag_take_ps < cleared_ps && (flag_send_ps < 0 || flag_send_ps > cleared_ps)) begin
        flag_send_ps = cleared_ps;
      end
      flag_pending_ps = -1;
    end
    if (flag_pending_ps >= 0 && pix_rst_n === 1'b1 && (flag_take_ps < 0 || flag_send_ps >= 0)
        && $time > flag_pending_ps + 150 * pix_period_ps && $time > pix_reset_high_ps + 150 * pix_period_ps) begin
      flag_pending_ps = -1;
    end
  end

  // Watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) begin
      limit_ns = 2000000;
    end
    #(limit_ns * 1000);
    fail($sformatf("watchdog: run not finished after %0d ns", limit_ns));
    finish_run();
  end

  // Main sequence
  initial begin
    run = new();
    errors = 0;
    pix_cycle = 0;
    power_on_done = 1'b0;
    pix_reset_tail = 0;
    reg_reset_tail = 0;
    pix_low_edges = 0;
    reg_low_edges = 0;
    reg_reset_high_ps = 0;
    pix_reset_high_ps = 0;
    req_seen = 1'b0;
    prev_ack = 1'b0;
    pass_armed = 1'b0;
    pass_maybe = 1'b0;
    pass_kind = 0;
    hdr_active = 1'b0;
    sdr_active = 1'b0;
    map_in_active = 1'b0;
    map_out_active = 1'b0;
    streams_paused = 1'b0;
    hdr_index = 0;
    sdr_index = 0;
    map_in_index = 0;
    map_out_index = 0;
    beats = 0;
    map_beats = 0;
    beats_per_line = 1;
    map_beats_per_row = 1;
    out_prev_waiting = 1'b0;
    last_seen = 1'b0;
    rate_report = 1'b0;
    encode_stalls = 0;
    map_out_period = 0;
    old_index = 0;
    old_limit = 0;
    old_beats_per_row = 1;
    old_drop_pending = 1'b0;
    map_complete = 1'b0;
    ready_seen = 1'b0;
    command_cycle = -1;
    map_out_force = -1;
    map_out_pop_cycle = -1;
    held_reset_edges = 0;
    map_held_seen = 1'b0;
    map_held_at_write = 1'b0;
    encode_refusals = 0;
    flag_take_cycle = -1;
    flag_take_ps = -1;
    flag_send_ps = -1;
    flag_prev_take_ps = -1;
    flag_prev_send_ps = -1;
    flag_pending_ps = -1;
    pass_held_at_write = 1'b0;
    pass_held_seen = 1'b0;
    busy_check_off = 1'b0;
    write_latency = 2;
    for (int i = 0; i < HELD_SAMPLES; i++) begin
      held_edge[i] = -1;
    end
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    pixel_offer_cycle = -1;
    hdr_last_wait_until = -1;
    sdr_last_wait_until = -1;
    map_in_pause_until = -1;
    run.clear_injections();
    run.set_gaps(0);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_generators(seed);
    run.model_reset();

    pix_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    hdr_tvalid = 1'b0;
    hdr_tdata = '0;
    hdr_tuser = 1'b0;
    hdr_tlast = 1'b0;
    sdr_tvalid = 1'b0;
    sdr_tdata = '0;
    sdr_tuser = 1'b0;
    sdr_tlast = 1'b0;
    map_in_tvalid = 1'b0;
    map_in_tdata = '0;
    map_in_tlast = 1'b0;
    map_out_tready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Power-on: both resets at their minimum length from whatever state the simulator
    // chose. The handshake outputs may be unknown until the second edge of their clock,
    // and the edge checks above hold them low from the third.
    fork
      begin
        #(off_edges(run.pix_reset_min_ps() + 1) - $time);
        pix_rst_n = 1'b1;
      end
      begin
        #(off_edges(run.reg_reset_min_ps() + 2) - $time);
        reg_rst_n = 1'b1;
      end
    join
    power_on_done = 1'b1;
    run.first_access_after_reg_reset();

    case (test_name)
      "workload": run.test_workload();
      "stalls": run.test_stalls();
      "quant": run.test_quant();
      "frame_end": begin
        run.test_frame_end();
        run.test_mid_frame_hold();
        run.test_frame_end_sweep();
      end
      "limits": run.test_limits();
      "narrow": run.test_narrow();
      "framing": run.test_framing();
      "reset_traffic": run.test_reset_traffic();
      "reset_start": run.test_reset_start();
      "reset_crossing": run.test_reset_crossing();
      "map_late": run.test_map_late();
      "frame_end_sweep": run.test_frame_end_sweep();
      "status_phase": run.test_status_phase();
      "map_drop_edge": run.test_map_drop_edge();
      "map_held": run.test_map_held();
      "map_verify_tail": run.test_map_verify_tail();
      "map_drop_reset": run.test_map_drop_reset();
      "map_held_reg_reset": run.test_map_held_reg_reset();
      "pass_held_reg_reset": run.test_pass_held_reg_reset();
      "pass_held_sweep": run.test_pass_held_sweep();
      "pass_held_config": run.test_pass_held_config();
      "pass_held_pix_reset": run.test_pass_held_pix_reset();
      "reg_reset_start_edge": run.test_reg_reset_start_edge();
      "reg_reset_results_edge": run.test_reg_reset_results_edge();
      "reg_reset_encode_start": run.test_reg_reset_encode_start();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
