// Self-checking top-level testbench of gmc, driven from the generated cases
module gmc_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LANES = 2;

  // Pass timing constants of the RTL
  localparam int DONE_CYCLES_MEASURE = 24;
  localparam int DONE_CYCLES_ENCODE = 28;
  localparam int DONE_CYCLES_VERIFY = 20;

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

  gmc dut (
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
      if (map_out_tvalid === 1'b1 && !((pass_armed || pass_maybe) && pass_kind == ENCODE && map_out_index < map_beats)) begin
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
    if (out_fire) begin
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
    if (map_out_active && !hold_now && !chance(map_out_rng, map_out_gap_pct)) begin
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

    task reg_write(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit ok;
      cfg_access(1'b1, addr, data, unused, ok);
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
            model[2][STATUS_DONE] = 1'b0;
            model[2][STATUS_ABORT] = 1'b0;
            model[1] = {30'h0, data[1:0]};
            ctrl_known = 1'b1;
            if (data[1:0] != 0 && size_ok(model[4]) && size_ok(model[5])) begin
              model[2][STATUS_BUSY] = 1'b1;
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
      dir = {"tests/cases/", name, "/"};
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
    task run_pass(input int pass, input string label = "", input longint phase_target = -1, input int poll_class = 0);
      bit done;
      longint limit;
      string where;
      logic [31:0] value;
      where = $sformatf("%s %s%s", case_name, pass_name(pass), label);
      start_pass(pass);
      if (phase_target >= 0) begin
        align_last_beat(phase_target, poll_class);
      end
      wait_done(pass, done);
      if (!done) begin
        finish_run();
      end
      model_results(pass, expected_frame_errors(pass));

      // map beats may still be leaving
      if (pass == ENCODE) begin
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
      if (pass == ENCODE && map_out_index != map_beats) begin
        fail($sformatf("%s: %0d map_out beats, expected %0d", where, map_out_index, map_beats));
      end
      pass_rate = real'(width * height) / real'(last_beat_cycle - first_beat_cycle + 1);
      pass_armed = 1'b0;

      check_registers(where, 1'b1);
      reg_write(ADDR_STATUS, 32'h2);
      reg_read(ADDR_STATUS, value);
      check_equal({where, ", STATUS after clearing DONE"}, value, model[2]);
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
      run_case("workload", MEASURE, rate);
      $display("FIGURE pixels_per_cycle %0.4f", rate);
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

    // Frame sizes at the limits
    task test_limits();
      real rate;
      set_gaps(0);
      run_case("wide_8192", MEASURE, rate);
      run_case("tall_4x", MEASURE, rate);
      run_case("min_4x4", MEASURE, rate);
      check_registers("after the size limits");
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

          // a load up to edge 3 of the reset is cleared with the registers, a later one
          // waits and lands after the reset
          check_whole($sformatf("reg_rst_n %0d ps after the last beat of %s %s", offset, case_name, pass_name(pass)), 1'b0,
                      reg_edge_after(reg_reset_low_ps, 4) <= early_ps + 4 * REG_PERIOD_PS, early_ps < reg_edge_after(reg_reset_low_ps, 3));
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

  endclass

  gmc_tb_procedures run;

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
        run.test_frame_end_sweep();
      end
      "limits": run.test_limits();
      "framing": run.test_framing();
      "reset_traffic": run.test_reset_traffic();
      "reset_start": run.test_reset_start();
      "reset_crossing": run.test_reset_crossing();
      "map_late": run.test_map_late();
      "frame_end_sweep": run.test_frame_end_sweep();
      "status_phase": run.test_status_phase();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
