// Body of the gmc tops: the pixel units, the pass control and the register file,
// joined with their resets and clock-domain crossings.

  // resets
  logic pix_rst_sync_n;
  logic pix_ports_open;
  logic reg_rst_sync_n;
  logic reg_ports_open;

  gmc_reset_sync u_pix_reset_sync (
    .clk         (pix_clk),
    .rst_async_n (pix_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (pix_rst_sync_n),
    .ports_open  (pix_ports_open)
  );

  gmc_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .rst_async_n (reg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (reg_rst_sync_n),
    .ports_open  (reg_ports_open)
  );

  // The register side follows the pixel reset through this synchronizer. It is
  // never reset, so a START in the first cycle after a register-side reset does
  // not see a stale "pixel side in reset".
  logic pix_running_reg;

  gmc_sync u_pix_reset_to_reg (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (pix_rst_sync_n),
    .q     (pix_running_reg)
  );

  // Only the onset of a pixel reset drops a pass or a command. A START written
  // later, while the pixel side is still in reset, waits in the crossing and runs
  // once that reset ends.
  logic pix_running_reg_q;
  logic pix_reset_seen;

  always_ff @(posedge reg_clk) begin
    pix_running_reg_q <= pix_running_reg;
  end

  assign pix_reset_seen = pix_running_reg_q & ~pix_running_reg;

  // register file
  logic        regfile_ack;
  logic [31:0] regfile_rdata;
  logic        cmd_send;
  logic [1:0]  cmd_send_pass;
  logic [13:0] cmd_send_width;
  logic [13:0] cmd_send_height;
  logic [19:0] cmd_send_map_min;
  logic [19:0] cmd_send_map_max;
  logic        cmd_taken;
  logic        result_load;
  logic [1:0]  result_pass;
  logic [4:0]  result_errors;
  logic [26:0] result_pixels;
  logic [19:0] result_min;
  logic [19:0] result_max;
  logic [23:0] result_max_error;
  logic [431:0] result_hist;
  logic        map_held;
  logic        pass_held;
  logic        pass_held_reg;

  gmc_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk              (reg_clk),
    .rst_n            (reg_rst_sync_n),
    .cfg_req          (cfg_req),
    .cfg_we           (cfg_we),
    .cfg_word         (cfg_addr[11:2]),
    .cfg_wdata        (cfg_wdata[19:0]),
    .cfg_ack          (regfile_ack),
    .cfg_rdata        (regfile_rdata),
    .pix_reset_seen   (pix_reset_seen),
    .map_held         (map_held),
    .pass_held        (pass_held_reg & pix_running_reg),
    .cmd_send         (cmd_send),
    .cmd_pass         (cmd_send_pass),
    .cmd_width        (cmd_send_width),
    .cmd_height       (cmd_send_height),
    .cmd_map_min      (cmd_send_map_min),
    .cmd_map_max      (cmd_send_map_max),
    .cmd_taken        (cmd_taken),
    .result_load      (result_load),
    .result_pass      (result_pass),
    .result_errors    (result_errors),
    .result_pixels    (result_pixels),
    .result_min       (result_min),
    .result_max       (result_max),
    .result_max_error (result_max_error),
    .result_hist      (result_hist)
  );

  // The acknowledge is closed one edge before the register file is reset.
  assign cfg_ack = regfile_ack & reg_ports_open;
  assign cfg_rdata = cfg_ack ? regfile_rdata : 32'd0;

  // command crossing
  logic        cmd_ready;
  logic        cmd_take;
  logic [1:0]  cmd_pass;
  logic [13:0] cmd_width;
  logic [13:0] cmd_height;
  logic [19:0] cmd_map_min;
  logic [19:0] cmd_map_max;

  gmc_cmd_cross u_cmd_cross (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_sync_n),
    .reg_open     (reg_ports_open),
    .send         (cmd_send),
    .cancel       (pix_reset_seen),
    .send_pass    (cmd_send_pass),
    .send_width   (cmd_send_width),
    .send_height  (cmd_send_height),
    .send_map_min (cmd_send_map_min),
    .send_map_max (cmd_send_map_max),
    .taken        (cmd_taken),
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_sync_n),
    .ready        (cmd_ready),
    .take         (cmd_take),
    .pass         (cmd_pass),
    .width        (cmd_width),
    .height       (cmd_height),
    .map_min      (cmd_map_min),
    .map_max      (cmd_map_max)
  );

  // pass control
  logic        status_busy;
  logic        status_send;
  logic [1:0]  pass;
  logic [13:0] width;
  logic [13:0] height;
  logic [19:0] map_min;
  logic [19:0] map_range;
  logic [31:0] recip;
  logic [20:0] step;
  logic        pass_start;
  logic        pass_active;
  logic        last_accepted;
  logic        stall;
  logic        encode_done;
  logic        verify_done;
  logic        pipe_en;

  gmc_pass_ctrl u_pass_ctrl (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .cmd_ready     (cmd_ready),
    .cmd_take      (cmd_take),
    .cmd_pass      (cmd_pass),
    .cmd_width     (cmd_width),
    .cmd_height    (cmd_height),
    .cmd_map_min   (cmd_map_min),
    .cmd_map_max   (cmd_map_max),
    .status_busy   (status_busy),
    .status_send   (status_send),
    .pass          (pass),
    .width         (width),
    .height        (height),
    .map_min       (map_min),
    .map_range     (map_range),
    .recip         (recip),
    .step          (step),
    .pass_start    (pass_start),
    .pass_active   (pass_active),
    .pass_held     (pass_held),
    .last_accepted (last_accepted),
    .stall         (stall),
    .encode_done   (encode_done),
    .verify_done   (verify_done),
    .pipe_en       (pipe_en)
  );

  // Enable roots, one for each unit instance input so that each feeds only its
  // own tree. They are held high in reset so that the whole tree opens and the
  // stage registers see the synchronous reset.
  (* keep *) logic           en_root_input_q;
  (* keep *) logic [LANES:0] en_root_front_q;
  (* keep *) logic           en_root_encode_q;
  (* keep *) logic           en_root_verify_q;

  always_ff @(posedge pix_clk) begin
    en_root_input_q <= pipe_en | ~pix_rst_sync_n;
    en_root_front_q <= {(LANES + 1){pipe_en | ~pix_rst_sync_n}};
    en_root_encode_q <= pipe_en | ~pix_rst_sync_n;
    en_root_verify_q <= pipe_en | ~pix_rst_sync_n;
  end

  // input
  logic                hdr_ready;
  logic                sdr_ready;
  logic                s0_valid;
  logic [48*LANES-1:0] s0_hdr;
  logic [36*LANES-1:0] s0_sdr;
  logic [LANES-1:0]    s0_lane_valid;
  logic                s0_eol;
  logic                s0_eof;
  logic [11:0]         rows_loaded;
  logic                guard_ok;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                frame_taken;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]          frame_errors;
  logic [26:0]         pixel_count;

  gmc_input #(
    .LANES (LANES)
  ) u_input (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .en_root       (en_root_input_q),
    .pass          (pass),
    .pass_start    (pass_start),
    .pass_active   (pass_active),
    .width         (width),
    .height        (height),
    .rows_loaded   (rows_loaded),
    .guard_ok      (guard_ok),
    .hdr_tvalid    (hdr_tvalid),
    .hdr_ready     (hdr_ready),
    .hdr_tdata     (hdr_tdata),
    .hdr_tuser     (hdr_tuser),
    .hdr_tlast     (hdr_tlast),
    .sdr_tvalid    (sdr_tvalid),
    .sdr_ready     (sdr_ready),
    .sdr_tdata     (sdr_tdata),
    .sdr_tuser     (sdr_tuser),
    .sdr_tlast     (sdr_tlast),
    .s0_valid      (s0_valid),
    .s0_hdr        (s0_hdr),
    .s0_sdr        (s0_sdr),
    .s0_lane_valid (s0_lane_valid),
    .s0_eol        (s0_eol),
    .s0_eof        (s0_eof),
    .last_accepted (last_accepted),
    .frame_taken   (frame_taken),
    .frame_errors  (frame_errors),
    .pixel_count   (pixel_count)
  );

  // A registered ready alone would still complete a handshake on the first edge
  // of a reset, so each one is closed by the synchronizer one edge before the reset.
  assign hdr_tready = hdr_ready & pix_ports_open;
  assign sdr_tready = sdr_ready & pix_ports_open;

  // front
  logic                y_valid;
  logic [17*LANES-1:0] y_hdr;
  logic [13*LANES-1:0] y_sdr;
  logic [LANES-1:0]    y_lane_valid;
  logic                y_eol;
  logic                y_eof;
  logic                g_valid;
  logic [16*LANES-1:0] g_gain;
  logic [LANES-1:0]    g_lane_valid;
  logic                g_eol;
  logic                g_eof;

  logic [LANES-1:0]    lane_gain_clk;

  gmc_front #(
    .LANES (LANES)
  ) u_front (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .test_enable   (scan_en),
    .pass          (pass),
    .pass_start    (pass_start),
    .pass_active   (pass_active),
    .en_root       (en_root_front_q),
    .gain_clk      (lane_gain_clk),
    .s0_valid      (s0_valid),
    .s0_hdr        (s0_hdr),
    .s0_sdr        (s0_sdr),
    .s0_lane_valid (s0_lane_valid),
    .s0_eol        (s0_eol),
    .s0_eof        (s0_eof),
    .y_valid       (y_valid),
    .y_hdr         (y_hdr),
    .y_sdr         (y_sdr),
    .y_lane_valid  (y_lane_valid),
    .y_eol         (y_eol),
    .y_eof         (y_eof),
    .g_valid       (g_valid),
    .g_gain        (g_gain),
    .g_lane_valid  (g_lane_valid),
    .g_eol         (g_eol),
    .g_eof         (g_eof)
  );

  // Lane gates against the pass control. The checks read the pass controller's
  // outputs here rather than the inputs of u_front, so a wrong pass input to the
  // front is caught. The reset flag is read only by assertions.
  logic pix_reset_once_q = 1'b0;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_sync_n) begin
      pix_reset_once_q <= 1'b1;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_check
    logic toggle_q = 1'b0;
    logic toggle_last_q = 1'b0;
    logic edge_due_q = 1'b0;

    always_ff @(posedge lane_gain_clk[k]) begin
      if (pix_reset_once_q && !scan_en) begin
        gain_clock_stopped: assert (!pix_rst_sync_n || pass_start || !(pass_active && pass == gmc_pkg::PASS_VERIFY));
      end
    end

    // The gain clock must also rise on every pass start and every edge in reset,
    // which the toggle on the gated clock shows one free edge later.
    always_ff @(posedge lane_gain_clk[k]) begin
      toggle_q <= ~toggle_q;
    end

    always_ff @(posedge pix_clk) begin
      toggle_last_q <= toggle_q;
      edge_due_q <= pix_reset_once_q && !scan_en && (pass_start || !pix_rst_sync_n);
    end

    always_ff @(posedge pix_clk) begin
      if (edge_due_q) begin
        gain_clock_running: assert (toggle_q != toggle_last_q);
      end
    end
  end

  // Latency bound. These registers feed only the assertion: they follow the enable
  // through the same root, middle and leaf depth and shift the stage-0 valid bit on
  // every enabled edge, so the gain must leave the front exactly seven enabled cycles
  // after stage 0, and reach the accumulator input register on the eighth.
  localparam int GAIN_STAGE = 7;

  logic                  latency_middle_q;
  logic                  latency_leaf_q;
  logic [GAIN_STAGE-1:0] latency_history_q;

  always_ff @(posedge pix_clk) begin
    latency_middle_q <= en_root_front_q[LANES];
    latency_leaf_q <= latency_middle_q;
  end

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_sync_n) begin
      latency_history_q <= '0;
    end else if (latency_leaf_q) begin
      latency_history_q <= {latency_history_q[GAIN_STAGE-2:0], s0_valid};
    end
  end

  always_ff @(posedge pix_clk) begin
    if (pix_reset_once_q && pix_rst_sync_n) begin
      gain_latency: assert (g_valid == latency_history_q[GAIN_STAGE-1]);
    end
  end

  // Nothing may stall once the frame's last beat is in.
  always_ff @(posedge pix_clk) begin
    if (pix_reset_once_q && pix_rst_sync_n && pass_active && last_accepted) begin
      no_stall_after_last: assert (latency_leaf_q);
    end
  end

  // encode
  // A measure or encode command drops the map beats of an earlier pass on the edge
  // that takes it. A verify command keeps them, since the tail of the same photo's
  // map can still be leaving.
  logic        map_out_valid;
  logic        map_drop;
  logic [19:0] stat_min;
  logic [19:0] stat_max;

  assign map_drop = cmd_take & (cmd_pass != gmc_pkg::PASS_VERIFY);

  gmc_encode #(
    .LANES (LANES)
  ) u_encode (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .en_root        (en_root_encode_q),
    .test_enable    (scan_en),
    .pass           (pass),
    .pass_start     (pass_start),
    .map_drop       (map_drop),
    .pass_active    (pass_active),
    .width          (width),
    .height         (height),
    .map_min        (map_min),
    .map_range      (map_range),
    .recip          (recip),
    .g_valid        (g_valid),
    .g_gain         (g_gain),
    .g_lane_valid   (g_lane_valid),
    .g_eol          (g_eol),
    .g_eof          (g_eof),
    .map_out_tvalid (map_out_valid),
    .map_out_tready (map_out_tready),
    .map_out_tdata  (map_out_tdata),
    .map_out_tlast  (map_out_tlast),
    .stall          (stall),
    .guard_ok       (guard_ok),
    .stat_min       (stat_min),
    .stat_max       (stat_max),
    .frame_done     (encode_done)
  );

  assign map_out_tvalid = map_out_valid & pix_ports_open;

  // map beat held, seen from the register clock
  // It reads as held while the register side is in reset and until its first samples
  // arrive, so that an encode START in the first edges after that reset is refused.
  gmc_sync #(
    .RESET_VALUE (1'b1)
  ) u_map_held_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (map_out_valid),
    .q     (map_held)
  );

  // pass held by the pixel side, seen from the register clock
  // Like map_held, it reads as held while the register side is in reset and until
  // its first samples arrive, so that a START in the first edges after that reset
  // is refused. It is masked from the onset of a pixel reset for as long as the
  // register side sees that reset, since the pixel side has then dropped its pass
  // and the held flag can reach this side an edge after the reset does.
  gmc_sync #(
    .RESET_VALUE (1'b1)
  ) u_pass_held_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (pass_held),
    .q     (pass_held_reg)
  );

  // verify
  logic         map_in_ready;
  logic         map_in_eol_err;
  logic [23:0]  max_error;
  logic [431:0] hist;

  gmc_verify #(
    .LANES (LANES)
  ) u_verify (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .en_root        (en_root_verify_q),
    .test_enable    (scan_en),
    .pass           (pass),
    .pass_start     (pass_start),
    .pass_active    (pass_active),
    .width          (width),
    .height         (height),
    .map_min        (map_min),
    .step           (step),
    .s0_valid       (s0_valid),
    .s0_lane_valid  (s0_lane_valid),
    .s0_eol         (s0_eol),
    .s0_eof         (s0_eof),
    .y_valid        (y_valid),
    .y_hdr          (y_hdr),
    .y_sdr          (y_sdr),
    .y_lane_valid   (y_lane_valid),
    .y_eol          (y_eol),
    .y_eof          (y_eof),
    .map_in_tvalid  (map_in_tvalid),
    .map_in_ready   (map_in_ready),
    .map_in_tdata   (map_in_tdata),
    .map_in_tlast   (map_in_tlast),
    .rows_loaded    (rows_loaded),
    .map_in_eol_err (map_in_eol_err),
    .max_error      (max_error),
    .hist           (hist),
    .frame_done     (verify_done)
  );

  assign map_in_tready = map_in_ready & pix_ports_open;

  // The map-in framing flag is cleared only by a verify pass, so other passes
  // report it as 0.
  logic map_in_error;

  assign map_in_error = map_in_eol_err & (pass == gmc_pkg::PASS_VERIFY);

  // results crossing
  gmc_status_cross u_status_cross (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_sync_n),
    .send           (status_send),
    .send_pass      (pass),
    .send_errors    ({map_in_error, frame_errors}),
    .send_pixels    (pixel_count),
    .send_min       (stat_min),
    .send_max       (stat_max),
    .send_max_error (max_error),
    .send_hist      (hist),
    .busy           (status_busy),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .reg_open       (reg_ports_open),
    .load           (result_load),
    .pass           (result_pass),
    .errors         (result_errors),
    .pixels         (result_pixels),
    .min            (result_min),
    .max            (result_max),
    .max_error      (result_max_error),
    .hist           (result_hist)
  );

  // The chains are stitched after placement, which rewires these outputs.
  assign scan_out = 8'd0;
