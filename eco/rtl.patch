--- a/rtl/gmc_body.svh
+++ b/rtl/gmc_body.svh
@@ -65,6 +65,7 @@
   logic [19:0] result_max;
   logic [23:0] result_max_error;
   logic [431:0] result_hist;
+  logic        map_held;
 
   gmc_regfile #(
     .LANES (LANES)
@@ -78,6 +79,7 @@
     .cfg_ack          (regfile_ack),
     .cfg_rdata        (regfile_rdata),
     .pix_reset_seen   (pix_reset_seen),
+    .map_held         (map_held),
     .cmd_send         (cmd_send),
     .cmd_pass         (cmd_send_pass),
     .cmd_width        (cmd_send_width),
@@ -323,10 +325,16 @@
   end
 
   // encode
+  // A measure or encode command drops the map beats of an earlier pass on the edge
+  // that takes it. A verify command keeps them, since the tail of the same photo's
+  // map can still be leaving.
   logic        map_out_valid;
+  logic        map_drop;
   logic [19:0] stat_min;
   logic [19:0] stat_max;
 
+  assign map_drop = cmd_take & (cmd_pass != gmc_pkg::PASS_VERIFY);
+
   gmc_encode #(
     .LANES (LANES)
   ) u_encode (
@@ -336,6 +344,7 @@
     .test_enable    (scan_en),
     .pass           (pass),
     .pass_start     (pass_start),
+    .map_drop       (map_drop),
     .pass_active    (pass_active),
     .width          (width),
     .height         (height),
@@ -360,6 +369,18 @@
 
   assign map_out_tvalid = map_out_valid & pix_ports_open;
 
+  // map beat held, seen from the register clock
+  // It reads as held while the register side is in reset and until its first samples
+  // arrive, so that an encode START in the first edges after that reset is refused.
+  gmc_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_map_held_sync (
+    .clk   (reg_clk),
+    .rst_n (reg_rst_sync_n),
+    .d     (map_out_valid),
+    .q     (map_held)
+  );
+
   // verify
   logic         map_in_ready;
   logic         map_in_eol_err;
--- a/rtl/gmc_encode.sv
+++ b/rtl/gmc_encode.sv
@@ -8,6 +8,7 @@
   input  logic                test_enable,
   input  logic [1:0]          pass,
   input  logic                pass_start,
+  input  logic                map_drop,
   input  logic                pass_active,
   input  logic [13:0]         width,
   input  logic [13:0]         height,
@@ -161,6 +162,7 @@
     .rst_n      (rst_n),
     .en         (en[LEAF_FIFO +: FIFO_LEAVES]),
     .pass_start (pass_start),
+    .drop       (map_drop),
     .encode     (encode),
     .width      (width),
     .height     (height),
--- a/rtl/gmc_map_fifo.sv
+++ b/rtl/gmc_map_fifo.sv
@@ -1,5 +1,7 @@
 // Map-out FIFO. The head beat sits in the output register and the rest in a
-// small ring, so the stream outputs come straight from flops.
+// small ring, so the stream outputs come straight from flops. A measure or encode
+// command drops the ring, while a beat already presented stays until the sink
+// takes it, because a raised tvalid may not be withdrawn.
 module gmc_map_fifo #(
   localparam int RING = 7,
   localparam int ENTRY_BITS = 65,
@@ -10,6 +12,7 @@
   input  logic              rst_n,
   input  logic [LEAVES-1:0] en,
   input  logic              pass_start,
+  input  logic              drop,
   input  logic              encode,
   input  logic [13:0]       width,
   input  logic [13:0]       height,
@@ -110,6 +113,9 @@
       write_q <= '0;
       read_q <= '0;
       stored_q <= '0;
+    end else if (drop) begin
+      read_q <= write_q;
+      stored_q <= '0;
     end else begin
       if (to_ring) begin
         write_q <= (write_q == 3'(RING - 1)) ? 3'd0 : write_q + 3'd1;
@@ -122,9 +128,13 @@
   end
 
   // output register
+  // On a drop the data may still load from the ring, but the valid bit keeps only a
+  // beat that the sink has not taken.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       out_valid_q <= 1'b0;
+    end else if (drop) begin
+      out_valid_q <= out_valid_q & ~tready;
     end else if (out_free) begin
       out_valid_q <= from_ring | bypass;
     end
@@ -149,12 +159,15 @@
   end
 
   // fill level and stall
+  // On a drop the stall and room flags still take the old fill level, for one edge.
+  // That is harmless: the frame-end hold of the pass before masks the stall, and the
+  // next pass start clears the room flag. It keeps the drop off their paths from tready.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       count_q <= '0;
       stall_q <= 1'b0;
     end else begin
-      count_q <= count_next;
+      count_q <= drop ? {3'd0, out_valid_q & ~tready} : count_next;
       stall_q <= count_next >= 4'(STALL_LEVEL);
     end
   end
--- a/rtl/gmc_regfile.sv
+++ b/rtl/gmc_regfile.sv
@@ -18,6 +18,7 @@
 
   // pixel side seen from this clock
   input  logic             pix_reset_seen,
+  input  logic             map_held,
 
   // command
   output logic             cmd_send,
@@ -88,13 +89,17 @@
   logic width_ok;
   logic height_ok;
   logic start_write;
+  logic start_held;
   logic start_accept;
   logic start_refuse;
 
   assign width_ok = (width_q[1:0] == 2'd0) && (width_q != 14'd0) && (width_q <= SIZE_LIMIT);
   assign height_ok = (height_q[1:0] == 2'd0) && (height_q != 14'd0) && (height_q <= SIZE_LIMIT);
   assign start_write = write & (cfg_word == WORD_CTRL) & cfg_wdata[8];
-  assign start_accept = start_write & ~busy_q & (cfg_wdata[1:0] != 2'd0) & width_ok & height_ok;
+  // An encode pass may not start behind a map beat of an earlier pass that the sink
+  // has not taken yet.
+  assign start_held = (cfg_wdata[1:0] == gmc_pkg::PASS_ENCODE) & map_held;
+  assign start_accept = start_write & ~busy_q & (cfg_wdata[1:0] != 2'd0) & width_ok & height_ok & ~start_held;
   assign start_refuse = start_write & ~start_accept;
 
   // acknowledge and read data
@@ -105,7 +110,7 @@
     case (cfg_word)
       WORD_ID: read_data = BLOCK_ID;
       WORD_CTRL: read_data[1:0] = pass_q;
-      WORD_STATUS: read_data = {19'd0, errors_q, 2'd0, result_pass_q, abort_q, cmd_err_q, done_q, busy_q};
+      WORD_STATUS: read_data = {19'd0, errors_q, 1'b0, map_held, result_pass_q, abort_q, cmd_err_q, done_q, busy_q};
       WORD_WIDTH: read_data[13:0] = width_q;
       WORD_HEIGHT: read_data[13:0] = height_q;
       WORD_MAP_MIN: read_data = {{12{map_min_q[19]}}, map_min_q};
--- a/rtl/gmc_sync.sv
+++ b/rtl/gmc_sync.sv
@@ -1,6 +1,7 @@
 // Two-flop synchronizer
 module gmc_sync #(
-  parameter int WIDTH = 1
+  parameter int               WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET_VALUE = '0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -13,8 +14,8 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      sync1_q <= '0;
-      sync2_q <= '0;
+      sync1_q <= RESET_VALUE;
+      sync2_q <= RESET_VALUE;
     end else begin
       sync1_q <= d;
       sync2_q <= sync1_q;
