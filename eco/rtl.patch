diff --git a/rtl/gmc_body.svh b/rtl/gmc_body.svh
index eee2536..70653ff 100644
--- a/rtl/gmc_body.svh
+++ b/rtl/gmc_body.svh
@@ -66,6 +66,8 @@
   logic [23:0] result_max_error;
   logic [431:0] result_hist;
   logic        map_held;
+  logic        pass_held;
+  logic        pass_held_reg;
 
   gmc_regfile #(
     .LANES (LANES)
@@ -80,6 +82,7 @@
     .cfg_rdata        (regfile_rdata),
     .pix_reset_seen   (pix_reset_seen),
     .map_held         (map_held),
+    .pass_held        (pass_held_reg & pix_running_reg),
     .cmd_send         (cmd_send),
     .cmd_pass         (cmd_send_pass),
     .cmd_width        (cmd_send_width),
@@ -171,6 +174,7 @@
     .step          (step),
     .pass_start    (pass_start),
     .pass_active   (pass_active),
+    .pass_held     (pass_held),
     .last_accepted (last_accepted),
     .stall         (stall),
     .encode_done   (encode_done),
@@ -428,6 +432,21 @@
     .q     (map_held)
   );
 
+  // pass held by the pixel side, seen from the register clock
+  // Like map_held, it reads as held while the register side is in reset and until
+  // its first samples arrive, so that a START in the first edges after that reset
+  // is refused. It is masked from the onset of a pixel reset for as long as the
+  // register side sees that reset, since the pixel side has then dropped its pass
+  // and the held flag can reach this side an edge after the reset does.
+  gmc_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_pass_held_sync (
+    .clk   (reg_clk),
+    .rst_n (reg_rst_sync_n),
+    .d     (pass_held),
+    .q     (pass_held_reg)
+  );
+
   // verify
   logic         map_in_ready;
   logic         map_in_eol_err;
diff --git a/rtl/gmc_pass_ctrl.sv b/rtl/gmc_pass_ctrl.sv
index bbf24c5..86fd447 100644
--- a/rtl/gmc_pass_ctrl.sv
+++ b/rtl/gmc_pass_ctrl.sv
@@ -31,6 +31,7 @@ module gmc_pass_ctrl (
   output logic [20:0] step,
   output logic        pass_start,
   output logic        pass_active,
+  output logic        pass_held,
 
   // pipeline
   input  logic        last_accepted,
@@ -63,6 +64,7 @@ module gmc_pass_ctrl (
   logic [20:0] step_q;
   logic        pass_start_q;
   logic        pass_active_q;
+  logic        pass_held_q;
   logic        div_start_q;
   logic [7:0]  drain_count_q;
   logic        div_done;
@@ -177,6 +179,22 @@ module gmc_pass_ctrl (
     end
   end
 
+  // The pass is held from the edge that takes a command to the edge that sends its
+  // results: the state away from idle, in a register of its own, so that the
+  // register side reads it through a synchronizer without a glitch of the state
+  // decode. pass_active rises only when the range or divide step ends.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pass_held_q <= 1'b0;
+    end else if (state_q == IDLE && cmd_take) begin
+      pass_held_q <= 1'b1;
+    end else if (status_send) begin
+      pass_held_q <= 1'b0;
+    end
+  end
+
+  assign pass_held = pass_held_q;
+
   // The map-out FIFO stalls only an encode pass, and only until the rest of the map
   // fits in it.
   assign pipe_en = ~stall | (pass_q != gmc_pkg::PASS_ENCODE);
@@ -191,6 +209,24 @@ module gmc_pass_ctrl (
   assign pass_start = pass_start_q;
   assign pass_active = pass_active_q;
 
+  // the held flag is the state away from idle
+  // The flag has no value of its own before the first reset, so the assertion waits
+  // for one, as a random start state would otherwise fire it. Read only by the
+  // assertion, so synthesis removes it.
+  logic reset_seen_q = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_seen_q && rst_n) begin
+      pass_held_state: assert (pass_held_q == (state_q != IDLE));
+    end
+  end
+
   // the drain count must cover the unit that finishes last
   always_ff @(posedge clk) begin
     if (rst_n && status_send) begin
diff --git a/rtl/gmc_regfile.sv b/rtl/gmc_regfile.sv
index 6dbfb26..932083d 100644
--- a/rtl/gmc_regfile.sv
+++ b/rtl/gmc_regfile.sv
@@ -19,6 +19,7 @@ module gmc_regfile #(
   // pixel side seen from this clock
   input  logic             pix_reset_seen,
   input  logic             map_held,
+  input  logic             pass_held,
 
   // command
   output logic             cmd_send,
@@ -99,7 +100,9 @@ module gmc_regfile #(
   // An encode pass may not start behind a map beat of an earlier pass that the sink
   // has not taken yet.
   assign start_held = (cfg_wdata[1:0] == gmc_pkg::PASS_ENCODE) & map_held;
-  assign start_accept = start_write & ~busy_q & (cfg_wdata[1:0] != 2'd0) & width_ok & height_ok & ~start_held;
+  // No START may be taken while the pixel side still holds a pass, as after a
+  // register-side reset in mid-pass. Configuration writes are not gated by it.
+  assign start_accept = start_write & ~busy_q & ~pass_held & (cfg_wdata[1:0] != 2'd0) & width_ok & height_ok & ~start_held;
   assign start_refuse = start_write & ~start_accept;
 
   // acknowledge and read data
@@ -110,7 +113,7 @@ module gmc_regfile #(
     case (cfg_word)
       WORD_ID: read_data = BLOCK_ID;
       WORD_CTRL: read_data[1:0] = pass_q;
-      WORD_STATUS: read_data = {19'd0, errors_q, 1'b0, map_held, result_pass_q, abort_q, cmd_err_q, done_q, busy_q};
+      WORD_STATUS: read_data = {19'd0, errors_q, 1'b0, map_held, result_pass_q, abort_q, cmd_err_q, done_q, busy_q | pass_held};
       WORD_WIDTH: read_data[13:0] = width_q;
       WORD_HEIGHT: read_data[13:0] = height_q;
       WORD_MAP_MIN: read_data = {{12{map_min_q[19]}}, map_min_q};
