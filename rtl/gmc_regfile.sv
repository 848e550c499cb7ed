// Register file on the register clock. It answers each request with a one-cycle
// acknowledge, keeps the pass configuration and status, sends a command to the
// pixel side on an accepted START, and loads a pass's results on the one edge at
// which they arrive from the status crossing.
module gmc_regfile #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // register port
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [9:0]       cfg_word,
  input  logic [19:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  // pixel side seen from this clock
  input  logic             pix_reset_seen,
  input  logic             map_held,
  input  logic             pass_held,

  // command
  output logic             cmd_send,
  output logic [1:0]       cmd_pass,
  output logic [13:0]      cmd_width,
  output logic [13:0]      cmd_height,
  output logic [19:0]      cmd_map_min,
  output logic [19:0]      cmd_map_max,
  input  logic             cmd_taken,

  // results
  input  logic             result_load,
  input  logic [1:0]       result_pass,
  input  logic [4:0]       result_errors,
  input  logic [26:0]      result_pixels,
  input  logic [19:0]      result_min,
  input  logic [19:0]      result_max,
  input  logic [23:0]      result_max_error,
  input  logic [16*27-1:0] result_hist
);

  localparam logic [31:0] BLOCK_ID = 32'h474D_4300 + LANES;
  localparam logic [13:0] SIZE_LIMIT = 14'd8192;
  localparam logic [13:0] SIZE_RESET = 14'd64;

  // word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_WIDTH = 10'h004;
  localparam logic [9:0] WORD_HEIGHT = 10'h005;
  localparam logic [9:0] WORD_MAP_MIN = 10'h006;
  localparam logic [9:0] WORD_MAP_MAX = 10'h007;
  localparam logic [9:0] WORD_MAX_ERROR = 10'h008;
  localparam logic [9:0] WORD_PIXELS = 10'h009;
  localparam logic [5:0] WORD_HIST_BLOCK = 6'h01;

  logic        ack_q;
  logic [31:0] rdata_q;
  logic [1:0]  pass_q;
  logic [13:0] width_q;
  logic [13:0] height_q;
  logic [19:0] map_min_q;
  logic [19:0] map_max_q;
  logic        busy_q;
  logic        done_q;
  logic        cmd_err_q;
  logic        abort_q;
  logic        cmd_pending_q;
  logic [1:0]  result_pass_q;
  logic [4:0]  errors_q;
  logic [23:0] max_error_q;
  logic [26:0] pixels_q;
  logic [26:0] hist_q [16];

  // access decode
  logic       access;
  logic       write;
  logic       config_write;
  logic       status_write;

  assign access = cfg_req & ~ack_q;
  assign write = access & cfg_we;
  assign config_write = write & ~busy_q;
  assign status_write = write & (cfg_word == WORD_STATUS);

  // START checks
  logic width_ok;
  logic height_ok;
  logic start_write;
  logic start_held;
  logic start_accept;
  logic start_refuse;

  assign width_ok = (width_q[1:0] == 2'd0) && (width_q != 14'd0) && (width_q <= SIZE_LIMIT);
  assign height_ok = (height_q[1:0] == 2'd0) && (height_q != 14'd0) && (height_q <= SIZE_LIMIT);
  assign start_write = write & (cfg_word == WORD_CTRL) & cfg_wdata[8];
  // An encode pass may not start behind a map beat of an earlier pass that the sink
  // has not taken yet.
  assign start_held = (cfg_wdata[1:0] == gmc_pkg::PASS_ENCODE) & map_held;
  // No START may be taken while the pixel side still holds a pass, as after a
  // register-side reset in mid-pass. Configuration writes are not gated by it.
  assign start_accept = start_write & ~busy_q & ~pass_held & (cfg_wdata[1:0] != 2'd0) & width_ok & height_ok & ~start_held;
  assign start_refuse = start_write & ~start_accept;

  // acknowledge and read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (cfg_word)
      WORD_ID: read_data = BLOCK_ID;
      WORD_CTRL: read_data[1:0] = pass_q;
      WORD_STATUS: read_data = {19'd0, errors_q, 1'b0, map_held, result_pass_q, abort_q, cmd_err_q, done_q, busy_q | pass_held};
      WORD_WIDTH: read_data[13:0] = width_q;
      WORD_HEIGHT: read_data[13:0] = height_q;
      WORD_MAP_MIN: read_data = {{12{map_min_q[19]}}, map_min_q};
      WORD_MAP_MAX: read_data = {{12{map_max_q[19]}}, map_max_q};
      WORD_MAX_ERROR: read_data[23:0] = max_error_q;
      WORD_PIXELS: read_data[26:0] = pixels_q;
      default: begin
        if (cfg_word[9:4] == WORD_HIST_BLOCK) begin
          read_data[26:0] = hist_q[cfg_word[3:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= access;
    end
  end

  // Read data needs no reset because the top forces it to zero while the
  // acknowledge is low.
  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= cfg_we ? 32'd0 : read_data;
    end
  end

  assign cfg_ack = ack_q;
  assign cfg_rdata = rdata_q;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q <= 2'd0;
      width_q <= SIZE_RESET;
      height_q <= SIZE_RESET;
      map_min_q <= '0;
      map_max_q <= '0;
    end else begin
      if (config_write && cfg_word == WORD_CTRL) begin
        pass_q <= cfg_wdata[1:0];
      end
      if (config_write && cfg_word == WORD_WIDTH) begin
        width_q <= cfg_wdata[13:0];
      end
      if (config_write && cfg_word == WORD_HEIGHT) begin
        height_q <= cfg_wdata[13:0];
      end
      if (config_write && cfg_word == WORD_MAP_MIN) begin
        map_min_q <= cfg_wdata[19:0];
      end
      if (config_write && cfg_word == WORD_MAP_MAX) begin
        map_max_q <= cfg_wdata[19:0];
      end

      // The measured range replaces a write on the same edge. That can only
      // happen after a register-side reset, when BUSY no longer guards it.
      if (result_load && result_pass == gmc_pkg::PASS_MEASURE) begin
        map_min_q <= result_min;
        map_max_q <= result_max;
      end
    end
  end

  // command
  assign cmd_send = start_accept;
  assign cmd_pass = cfg_wdata[1:0];
  assign cmd_width = width_q;
  assign cmd_height = height_q;
  assign cmd_map_min = map_min_q;
  assign cmd_map_max = map_max_q;

  // BUSY stays up for results that arrive while a command still waits for the
  // pixel side. They belong to a pass that outlived a register-side reset.
  logic busy_next;
  logic pass_lost;

  always_comb begin
    busy_next = busy_q;
    if (result_load && !cmd_pending_q) begin
      busy_next = 1'b0;
    end
    if (start_accept) begin
      busy_next = 1'b1;
    end
  end

  assign pass_lost = pix_reset_seen & busy_next;

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      cmd_err_q <= 1'b0;
      abort_q <= 1'b0;
      cmd_pending_q <= 1'b0;
    end else begin
      busy_q <= busy_next & ~pass_lost;

      // write one to clear
      if (status_write) begin
        done_q <= done_q & ~cfg_wdata[1];
        cmd_err_q <= cmd_err_q & ~cfg_wdata[2];
        abort_q <= abort_q & ~cfg_wdata[3];
      end

      if (start_refuse) begin
        cmd_err_q <= 1'b1;
      end
      if (start_accept) begin
        done_q <= 1'b0;
        abort_q <= 1'b0;
      end
      if (result_load) begin
        done_q <= 1'b1;
      end
      if (pass_lost) begin
        abort_q <= 1'b1;
      end

      if (start_accept) begin
        cmd_pending_q <= 1'b1;
      end else if (cmd_taken || pix_reset_seen) begin
        cmd_pending_q <= 1'b0;
      end
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pass_q <= 2'd0;
      errors_q <= '0;
      pixels_q <= '0;
      max_error_q <= '0;
      for (int i = 0; i < 16; i++) begin
        hist_q[i] <= '0;
      end
    end else if (result_load) begin
      result_pass_q <= result_pass;
      errors_q <= result_errors;
      pixels_q <= result_pixels;
      if (result_pass == gmc_pkg::PASS_VERIFY) begin
        max_error_q <= result_max_error;
        for (int i = 0; i < 16; i++) begin
          hist_q[i] <= result_hist[27*i +: 27];
        end
      end
    end
  end

endmodule
