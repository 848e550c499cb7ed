--- a/tb/gmc_tb.sv
+++ b/tb/gmc_tb.sv
@@ -284,6 +284,20 @@
   bit map_held_at_write;
   int encode_refusals;
 
+  // The pixel side's pass flag, high from the edge that takes a command to the edge that
+  // sends its results, as the register side samples it for BUSY. Times in ps, -1 unknown.
+  longint flag_take_cycle;
+  longint flag_take_ps;
+  longint flag_send_ps;
+  longint flag_prev_take_ps;
+  longint flag_prev_send_ps;
+  longint flag_pending_ps;
+  bit pass_held_at_write;
+  bit pass_held_seen;
+  bit busy_check_off;
+  longint write_ack_ps;
+  int write_latency;
+
   // register side
   bit req_seen;
   bit prev_ack;
@@ -466,13 +480,13 @@
   end
 
   // The values of MAP_HELD allowed on the reg_clk edge at at_ps, as bit 0 (may be 0)
-  // and bit 1 (may be 1)
-  function automatic bit [1:0] map_held_allowed(input longint at_ps);
+  // and bit 1 (may be 1). exact leaves out the edge that a metastable stage adds.
+  function automatic bit [1:0] map_held_allowed(input longint at_ps, input bit exact = 1'b0);
     longint edge_number;
     bit [1:0] allowed;
     edge_number = (at_ps - reg_origin_ps) / REG_PERIOD_PS;
     allowed = 2'b00;
-    for (longint back = 2; back <= 3; back++) begin
+    for (longint back = 2; back <= (exact ? 2 : 3); back++) begin
       int slot;
       slot = int'((edge_number - back) % HELD_SAMPLES);
       if (edge_number - back < 0 || held_edge[slot] != edge_number - back) begin
@@ -954,6 +968,19 @@
             end
             map_held_seen = rdata[STATUS_MAP_HELD];
             rdata[STATUS_MAP_HELD] = 1'b0;
+
+            // With the register side idle, BUSY is the pixel side's pass flag. It is
+            // checked here and cleared, so that STATUS compares with the model.
+            if (!busy_check_off && !model_busy()) begin
+              bit [1:0] term;
+              term = pass_held_allowed(access_ack_ps);
+              if (!term[rdata[STATUS_BUSY]]) begin
+                fail($sformatf("STATUS.BUSY read %b with the register side idle, but the pass flag sampled on the second and third reg_clk edges before the read was %b (1 in the register reset, 0 from the onset of a pixel reset)",
+                               rdata[STATUS_BUSY], !rdata[STATUS_BUSY]));
+              end
+              pass_held_seen = rdata[STATUS_BUSY];
+              rdata[STATUS_BUSY] = 1'b0;
+            end
           end
           access_latency = waited;
           cfg_req <= 1'b0;
@@ -973,23 +1000,57 @@
       end
     endtask
 
-    task reg_write(input logic [11:0] addr, input logic [31:0] data);
+    task reg_write(input logic [11:0] addr, input logic [31:0] data, input int max_latency = 3);
       logic [31:0] unused;
       bit ok;
-      cfg_access(1'b1, addr, data, unused, ok);
+      bit cmd_err_before;
+      cmd_err_before = model[2][STATUS_CMD_ERR];
+      cfg_access(1'b1, addr, data, unused, ok, max_latency);
+      write_ack_ps = access_ack_ps;
+      if (ok && max_latency == 3) begin
+        write_latency = access_latency;
+      end
       map_held_at_write = 1'b0;
+      pass_held_at_write = 1'b0;
       if (ok && (addr & 12'hFFC) == ADDR_CTRL && (data & CTRL_START) && data[1:0] == ENCODE && !model_busy()) begin
         bit [1:0] allowed;
         logic [31:0] status;
         allowed = map_held_allowed(access_ack_ps);
         map_held_at_write = allowed[1];
         // On the edge where the synchronizer may show either value, STATUS tells
-        if (allowed == 2'b11) begin
+        if (allowed == 2'b11 && pass_held_allowed(access_ack_ps) == 2'b01) begin
+          busy_check_off = 1'b1;
           reg_read(ADDR_STATUS, status);
+          busy_check_off = 1'b0;
           map_held_at_write = !status[STATUS_BUSY];
           $display("encode START on the reg_clk edge where MAP_HELD may read either value: %s", map_held_at_write ? "refused" : "accepted");
         end
       end
+
+      // Any START is refused while the pass flag reads 1. Where it or MAP_HELD may read
+      // either value, CMD_ERR tells, or BUSY once the flag can only read 0.
+      if (ok && (addr & 12'hFFC) == ADDR_CTRL && (data & CTRL_START) && !model_busy()) begin
+        bit [1:0] term;
+        logic [31:0] status;
+        longint write_ps;
+        write_ps = access_ack_ps;
+        term = pass_held_allowed(write_ps);
+        pass_held_at_write = term[1];
+        if (term == 2'b11 && !(data[1:0] == ENCODE && map_held_allowed(write_ps) == 2'b10)) begin
+          busy_check_off = 1'b1;
+          reg_read(ADDR_STATUS, status);
+          busy_check_off = 1'b0;
+          if (!cmd_err_before) begin
+            pass_held_at_write = status[STATUS_CMD_ERR];
+          end else if (pass_held_allowed(access_ack_ps) == 2'b01) begin
+            pass_held_at_write = !status[STATUS_BUSY];
+          end else begin
+            fail("START where the pass flag may read either value, with CMD_ERR already set: the outcome cannot be told");
+          end
+          map_held_at_write = pass_held_at_write;
+          $display("START on the reg_clk edge where the pass flag may read either value: %s", pass_held_at_write ? "refused" : "accepted");
+        end
+      end
       if (ok) begin
         model_write(addr, data);
       end else begin
@@ -1045,8 +1106,9 @@
             model[2][STATUS_ABORT] = 1'b0;
             model[1] = {30'h0, data[1:0]};
             ctrl_known = 1'b1;
-            if (data[1:0] != 0 && size_ok(model[4]) && size_ok(model[5]) && !(data[1:0] == ENCODE && map_held_at_write)) begin
+            if (data[1:0] != 0 && size_ok(model[4]) && size_ok(model[5]) && !(data[1:0] == ENCODE && map_held_at_write) && !pass_held_at_write) begin
               model[2][STATUS_BUSY] = 1'b1;
+              flag_pending_ps = access_ack_ps;
             end else begin
               model[2][STATUS_CMD_ERR] = 1'b1;
               ctrl_known = 1'b0;
@@ -1092,6 +1154,7 @@
     function void model_abort();
       model[2][STATUS_BUSY] = 1'b0;
       model[2][STATUS_ABORT] = 1'b1;
+      flag_pending_ps = -1;
     endfunction
 
     function string register_name(input int i);
@@ -1546,6 +1609,84 @@
       return int'((at_ps - first_ps) / REG_PERIOD_PS) + 1;
     endfunction
 
+    // The pass flag as seen by BUSY
+
+    // Samples from the fall of reg_rst_n to the third reg_clk edge after its rise read 1
+    function bit reg_reset_sample(input longint sample_ps);
+      if (sample_ps < reg_reset_low_ps) begin
+        return 1'b0;
+      end
+      return reg_reset_high_ps <= reg_reset_low_ps || sample_ps <= reg_edge_after(reg_reset_high_ps, 3);
+    endfunction
+
+    function bit flag_held_between(input longint sample_ps, input longint take_ps, input longint send_ps);
+      return take_ps >= 0 && sample_ps > take_ps && (send_ps < 0 || sample_ps < send_ps);
+    endfunction
+
+    // The flag as the reg_clk edge at sample_ps samples it: bit 0 may be 0, bit 1 may be 1.
+    // A pix_clk edge in the same time step may give either value.
+    function bit [1:0] pass_flag_sample(input longint sample_ps);
+      bit [1:0] value;
+      value = 2'b01;
+      if (flag_pending_ps >= 0 && sample_ps > flag_pending_ps) begin
+        value = 2'b11;
+      end
+      if (flag_held_between(sample_ps, flag_take_ps, flag_send_ps) || flag_held_between(sample_ps, flag_prev_take_ps, flag_prev_send_ps)) begin
+        value = 2'b10;
+      end
+      if ((sample_ps - pix_origin_ps) % pix_period_ps == 0
+          && (sample_ps == flag_take_ps || sample_ps == flag_send_ps || sample_ps == flag_prev_take_ps || sample_ps == flag_prev_send_ps)) begin
+        value = 2'b11;
+      end
+      return value;
+    endfunction
+
+    // The pixel reset seen on the register side masks the flag from the onset edge until a
+    // few edges after the pixel logic leaves reset: bit 0 may be unmasked, bit 1 may be
+    // masked
+    function bit [1:0] pix_reset_mask(input longint at_ps);
+      longint entry_ps;
+      longint onset_ps;
+      longint earliest_ps;
+      longint end_ps;
+      bit low;
+      low = pix_reset_high_ps <= pix_reset_low_ps;
+      entry_ps = pix_edge_after(pix_reset_low_ps, 3);
+      onset_ps = reg_edge_after(entry_ps, 3);
+      earliest_ps = (entry_ps - reg_origin_ps) % REG_PERIOD_PS == 0 ? onset_ps - REG_PERIOD_PS : onset_ps;
+      end_ps = reg_edge_after(pix_edge_after(pix_reset_high_ps, 3), 4);
+      return {at_ps >= earliest_ps && (low || at_ps <= end_ps), !(at_ps >= onset_ps && (low || at_ps < pix_reset_high_ps))};
+    endfunction
+
+    // The values of BUSY allowed with the register side idle on the reg_clk edge at at_ps,
+    // as bit 0 (may read 0) and bit 1 (may read 1). The synchronizer gives the flag as
+    // sampled on edge A - 2, or A - 3 when a stage goes metastable. The simulators have no
+    // metastable stage, so exact leaves A - 3 out.
+    function bit [1:0] pass_held_allowed(input longint at_ps, input bit exact = 1'b0);
+      bit [1:0] allowed;
+      bit [1:0] mask;
+      allowed = 2'b00;
+      for (int back = 2; back <= (exact ? 2 : 3); back++) begin
+        longint sample_ps;
+        sample_ps = at_ps - longint'(back) * REG_PERIOD_PS;
+        if (sample_ps <= 1) begin
+          allowed = 2'b11;
+        end else if (reg_reset_sample(sample_ps)) begin
+          allowed[1] = 1'b1;
+        end else begin
+          allowed |= pass_flag_sample(sample_ps);
+        end
+      end
+      mask = pix_reset_mask(at_ps);
+      if (!mask[0]) begin
+        return 2'b01;
+      end
+      if (mask[1]) begin
+        allowed[0] = 1'b1;
+      end
+      return allowed;
+    endfunction
+
     // The first register request after a reset, raised in the first cycle, is served
     task first_access_after_reg_reset();
       logic [31:0] value;
@@ -3108,7 +3249,7 @@
 
     // MAP_HELD after a register-side reset. The reset sets it to 1, and it reads the FIFO
     // again from the third edge after the register side leaves reset, so the first
-    // access after the reset sees STATUS 0x40 whether a beat is held or not. Accesses
+    // access after the reset sees MAP_HELD set whether a beat is held or not. Accesses
     // run back to back, three cycles apart, from the first cycle after the reset and
     // from three and four cycles later, so that together they reach every edge up to
     // the first sample of map_out_tvalid and beyond it. An access is placed on the
@@ -3240,132 +3381,619 @@
       reg_write(ADDR_STATUS, 32'hE);
       load_case("w64");
       run_case("w64", MEASURE, pass_rate);
-      encode_behind_reg_reset();
     endtask
 
-    // reg_rst_n in an encode pass A clears BUSY while A still runs, so the encode START
-    // of B is accepted once MAP_HELD reads 0 and waits in the crossing. The sink is held
-    // from A's last map row, so that row waits in the FIFO when B's command is taken,
-    // and the take drops all but the presented beat, which then leads B's map. B is the
-    // same frame. The first trial finds the distance from A's last pixel beat to B's
-    // take edge, and the later ones pop a single beat on that edge, until one lands on
-    // it. B's sink is then held for 3,000 cycles from region row 2, and from its last map
-    // row until 300 cycles after its last pixel beat, so that a fill level that the drop
-    // left wrong shows in B's map or as an input stall. The register side's results of
-    // A and B are not checked here.
-    task encode_behind_reg_reset();
-      int distance;
-      int misses;
-      bit on_take;
-      distance = 0;
-      misses = 0;
-      on_take = 1'b0;
-      for (int trial = 0; trial < 8 && !on_take; trial++) begin
+    // BUSY and the START refusal while the pixel side holds a pass
+
+    // A START written so that cfg_ack rises on the reg_clk edge at ack_ps, with the latency
+    // of the last write. The edge it landed on is in write_ack_ps.
+    task start_on_edge(input int pass, input longint ack_ps);
+      longint raise_ps;
+      raise_ps = ack_ps - longint'(write_latency - 1) * REG_PERIOD_PS;
+      if (raise_ps - REG_PERIOD_PS / 2 > $time) begin
+        #(raise_ps - REG_PERIOD_PS / 2 - $time);
+      end
+      reg_write(ADDR_CTRL, CTRL_START | pass);
+    endtask
+
+    // A START just written with the register side idle, against the flag as sampled on
+    // edge A - 2 alone. told is 1 when that sample decides the outcome.
+    task check_start_exact(input string where, input int pass, output bit told);
+      bit [1:0] exact;
+      bit refused;
+      told = 1'b0;
+      if (pass == ENCODE && map_held_allowed(write_ack_ps, 1'b1) != 2'b01) begin
+        return;
+      end
+      exact = pass_held_allowed(write_ack_ps, 1'b1);
+      refused = !model_busy();
+      if (exact == 2'b10 && !refused) begin
+        fail($sformatf("%s: START on reg_clk edge %0d after reg_rst_n rose accepted, with the pass flag set on edge %0d",
+                       where, reg_edge_number(reg_reset_high_ps, write_ack_ps), reg_edge_number(reg_reset_high_ps, write_ack_ps) - 2));
+      end
+      if (exact == 2'b01 && refused) begin
+        fail($sformatf("%s: START on reg_clk edge %0d after reg_rst_n rose refused, with the pass flag clear on edge %0d",
+                       where, reg_edge_number(reg_reset_high_ps, write_ack_ps), reg_edge_number(reg_reset_high_ps, write_ack_ps) - 2));
+      end
+      told = exact != 2'b11;
+    endtask
+
+    // STATUS against the model while a refused START leaves the register side idle. The
+    // results of a pass that outlived reg_rst_n may land between two reads.
+    task check_refused(input string where, input int pass);
+      logic [31:0] value;
+      reg_read(ADDR_STATUS, value);
+      if (value[STATUS_DONE] && !model[2][STATUS_DONE]) begin
+        model_results(pass, 5'h0);
+        model[2][STATUS_CMD_ERR] = 1'b1;
+      end
+      check_equal({where, ", STATUS after a refused START"}, value, model[2]);
+      reg_write(ADDR_STATUS, 32'h4);
+    endtask
+
+    // After the START that follows a pass that outlived reg_rst_n, the old pass's results
+    // land with BUSY held by the new pass. DONE stays set only when they land on the edge
+    // of that START or later, which the interface bounds by 4 reg_clk cycles after the
+    // send edge. DONE is cleared before the new pass can end.
+    task old_results_behind(input string where, input int pass, input longint start_ps, input longint send_ps);
+      logic [31:0] value;
+      repeat (8) @(posedge reg_clk);
+      reg_read(ADDR_STATUS, value);
+      model_results(pass, 5'h0);
+      model[2][STATUS_BUSY] = 1'b1;
+      if (start_ps > send_ps + 4 * REG_PERIOD_PS || !value[STATUS_DONE]) begin
+        model[2][STATUS_DONE] = 1'b0;
+      end
+      check_equal({where, ", STATUS with the old pass's results in and the new pass running"}, value, model[2]);
+      reg_read(ADDR_PIXELS, value);
+      check_equal({where, ", PIXELS of the old pass"}, value, model[model_index(ADDR_PIXELS)]);
+      reg_write(ADDR_STATUS, 32'h2);
+    endtask
+
+    // A START raised on the next reg_clk edge whatever reg_rst_n does, since an access can
+    // still complete on edges 1 and 2 of that reset. ok is 1 when cfg_ack rose.
+    task start_through_reset(input int pass, output bit ok);
+      ok = 1'b0;
+      @(posedge reg_clk);
+      cfg_req <= 1'b1;
+      cfg_we <= 1'b1;
+      cfg_addr <= ADDR_CTRL;
+      cfg_wdata <= CTRL_START | pass;
+      for (int waited = 1; waited <= 2 && !ok; waited++) begin
+        @(posedge reg_clk);
+        if (cfg_ack === 1'b1) begin
+          ok = 1'b1;
+          access_ack_ps = $time - REG_PERIOD_PS;
+        end
+      end
+      cfg_req <= 1'b0;
+      cfg_we <= 1'b0;
+    endtask
+
+    // The tail of run_pass for a pass started elsewhere
+    task complete_pass(input int pass, input string where);
+      bit done;
+      longint limit;
+      logic [31:0] value;
+      wait_done(pass, done);
+      if (!done) begin
+        finish_run();
+      end
+      model_results(pass, 5'h0);
+      if (pass == ENCODE) begin
+        limit = pix_cycle + 20 * map_beats + 5000;
+        while (map_out_index < map_beats && pix_cycle < limit) begin
+          @(posedge pix_clk);
+        end
+      end
+      repeat (8) @(posedge pix_clk);
+      stop_streams();
+      pass_armed = 1'b0;
+      pass_maybe = 1'b0;
+      if (hdr_index != beats || sdr_index != beats) begin
+        fail($sformatf("%s: %0d HDR and %0d SDR beats taken, expected %0d", where, hdr_index, sdr_index, beats));
+      end
+      if (pass == ENCODE && map_out_index != map_beats) begin
+        fail($sformatf("%s: %0d map_out beats, expected %0d", where, map_out_index, map_beats));
+      end
+      check_registers(where, 1'b1);
+      reg_write(ADDR_STATUS, 32'h2);
+      reg_read(ADDR_STATUS, value);
+      check_equal({where, ", STATUS after clearing DONE"}, value, model[2]);
+    endtask
+
+    // The next encode pass's streams, armed once the old pass has taken its last beat and
+    // before any START can start the new one
+    task arm_next_encode();
+      @(negedge pix_clk);
+      @(negedge pix_clk);
+      keep_map();
+      arm_streams(ENCODE);
+      pass_armed = 1'b1;
+      pass_maybe = 1'b0;
+    endtask
+
+    // reg_rst_n in mid-encode with the sink always ready, so the map-out FIFO is empty.
+    // BUSY must read 1 and every START be refused with CMD_ERR while the pass runs. The
+    // frame's last beat is placed so that a reg_clk edge lies half a pix_clk cycle before
+    // the edge that sends the results (even trials) or half a cycle after it (odd ones),
+    // and an encode START is aimed at the second reg_clk edge after that one: refused in
+    // the first case, accepted in the second. The new pass's map must be exact.
+    task test_pass_held_reg_reset();
+      int term_refusals;
+      int boundary [2];
+      longint correction;
+      boundary = '{0, 0};
+      term_refusals = 0;
+      correction = 0;
+      set_gaps(0);
+      clear_injections();
+      map_out_force = -1;
+      for (int trial = 0; trial < 8; trial++) begin
         string where;
-        int tries;
-        longint a_last;
-        longint pop_cycle;
-        int relative;
-        longint limit;
-        where = $sformatf("encode START accepted after reg_rst_n in an encode pass, trial %0d", trial);
-        load_case("workload");
-        clear_injections();
-        set_gaps(0);
+        bit after;
+        longint target;
+        longint send_ps;
+        longint edge_ps;
+        longint aim_ps;
+        bit told;
+        int writes;
+        after = trial % 2 == 1;
+        where = $sformatf("pass_held_reg_reset trial %0d", trial);
+        load_case("small_64x16");
         configure(ENCODE);
-        map_out_force = -1;
         start_pass(ENCODE);
+        target = ((after ? -pix_period_ps / 2 : pix_period_ps / 2) - (done_cycles(ENCODE) - 1) * pix_period_ps - correction) % REG_PERIOD_PS;
+        target = target < 0 ? target + REG_PERIOD_PS : target;
+        align_last_beat(target, 0);
         wait (hdr_index >= beats / 4);
+        #(random_below(pix_period_ps));
         apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
         model_reset();
-        repeat (6) @(posedge reg_clk);
-        configure(ENCODE);
-        tries = 0;
-        while (!model_busy() && tries < 20) begin
-          reg_write(ADDR_CTRL, CTRL_START | ENCODE);
-          if (!model_busy()) begin
-            reg_write(ADDR_STATUS, 32'h4);
+
+        // refused while the pass runs, from the first access on
+        writes = 0;
+        while (!last_seen) begin
+          reg_write(ADDR_CTRL, CTRL_START | ENCODE, writes == 0 ? 6 : 3);
+          writes++;
+          if (model_busy()) begin
+            fail($sformatf("%s: encode START %0d after reg_rst_n accepted while the pass runs", where, writes));
+          end
+          if (map_held_allowed(write_ack_ps) == 2'b01 && pass_held_allowed(write_ack_ps) == 2'b10) begin
+            term_refusals++;
+          end
+          if (last_seen) begin
+            break;
           end
-          tries++;
+          check_refused(where, ENCODE);
+          if (!pass_held_seen && !last_seen) begin
+            fail($sformatf("%s: BUSY read 0 while the encode pass that outlived reg_rst_n runs", where));
+          end
+          if (writes == 1) begin
+            configure(ENCODE);
+          end
+        end
+
+        // the START at the send edge. The alignment assumes a beat on every cycle from
+        // the first, so the last beat's distance from its aim is taken off the next trial's.
+        wait (flag_send_ps >= 0);
+        send_ps = flag_send_ps;
+        correction = (last_beat_ps - reg_origin_ps - target) % REG_PERIOD_PS;
+        edge_ps = reg_edge_after(send_ps, after ? 1 : 0);
+        arm_next_encode();
+        aim_ps = edge_ps + 2 * REG_PERIOD_PS;
+        start_on_edge(ENCODE, aim_ps);
+        check_start_exact(where, ENCODE, told);
+        $display("%s: %0d STARTs refused in the pass, reg_clk edge %0d ps %s the send edge, START aimed at %0d ps after the send edge landed %0d ps after it: %s",
+                 where, writes, after ? edge_ps - send_ps : send_ps - edge_ps, after ? "after" : "before", aim_ps - send_ps,
+                 write_ack_ps - send_ps, model_busy() ? "accepted" : "refused");
+        if (told && write_ack_ps == aim_ps && (after ? edge_ps - send_ps : send_ps - edge_ps) < pix_period_ps) begin
+          boundary[after]++;
+        end
+        while (!model_busy() && writes < 60) begin
+          check_refused(where, ENCODE);
+          reg_write(ADDR_CTRL, CTRL_START | ENCODE);
+          check_start_exact(where, ENCODE, told);
+          writes++;
         end
         if (!model_busy()) begin
-          fail($sformatf("%s: the START was refused %0d times", where, tries));
+          fail($sformatf("%s: encode START still refused after the pass ended", where));
           finish_run();
         end
-        map_out_hold_map_from = map_beats - map_beats_per_row;
+        old_results_behind(where, ENCODE, write_ack_ps, send_ps);
+        complete_pass(ENCODE, {where, ", the pass after"});
+      end
+      $display("pass_held_reg_reset: %0d STARTs refused by the pass flag alone, %0d refused and %0d accepted half a cycle from the send edge",
+               term_refusals, boundary[0], boundary[1]);
+      if (term_refusals == 0 || boundary[0] == 0 || boundary[1] == 0) begin
+        fail("pass_held_reg_reset: a START refused by the pass flag alone, and one on each side of the send edge, were all to be seen");
+      end
+    endtask
 
-        // B's streams once A's last map beat is in the FIFO
+    // reg_rst_n at its minimum length, falling from one reg_clk cycle before an encode
+    // START's request (the START then completes on edge 1 or 2 of the reset) to past the
+    // rise of hdr_tready, one pix_clk cycle later every other step. The START lands on
+    // the first reg_clk edge after a measure pass's results, so its take waits for the
+    // results crossing's handshake. After the reset an encode START is the first access,
+    // raised in the first cycle (even steps) or four cycles later, so that it also meets
+    // the synchronizer's first sample of the flag, and it is written again until it is
+    // accepted. While the pass that the first START began runs, every one must be refused
+    // with CMD_ERR and BUSY must read 1. Each START is also checked against the flag
+    // sampled on edge A - 2 alone.
+    task test_pass_held_sweep();
+      int ran;
+      int told_count;
+      int steps;
+      bit past_ready;
+      ran = 0;
+      told_count = 0;
+      steps = 0;
+      past_ready = 1'b0;
+      set_gaps(0);
+      clear_injections();
+      map_out_force = -1;
+      for (int step = 0; step < 160 && !past_ready; step++) begin
+        string where;
+        int delay;
+        longint offset;
+        longint request_ps;
+        longint load_ps;
+        longint send_ps;
+        logic [31:0] value;
+        bit ok;
+        bit old_ran;
+        bit armed;
+        bit told;
+        int writes;
+        delay = step % 2 == 0 ? 0 : 4;
+        offset = longint'(step / 2) * pix_period_ps + random_below(pix_period_ps) - REG_PERIOD_PS;
+        where = $sformatf("pass_held_sweep, reg_rst_n %0d ps after the encode START request, first START raised %0d cycles late", offset, delay);
+        load_case("small_64x16");
+        configure(MEASURE);
+        start_pass(MEASURE);
+
+        // The register file loads the results on the edge after the synchronized request
+        // rises, and the START lands on the next one, the first with BUSY low, while the
+        // results crossing still completes its handshake.
         wait (last_seen);
-        a_last = last_beat_cycle;
-        repeat (DONE_CYCLES_ENCODE + 4) @(posedge pix_clk);
+        load_ps = reg_edge_after(last_beat_ps + longint'(DONE_CYCLES_MEASURE) * pix_period_ps, 1) + 2 * REG_PERIOD_PS;
         @(negedge pix_clk);
-        map_out_force = 0;
-        keep_map();
         arm_streams(ENCODE);
-        input_watch_from = (height - 4) * beats_per_line;
-        input_stalls = 0;
-        pop_cycle = -1;
-        if (trial > 0) begin
-          pop_cycle = a_last + distance + (misses % 3 == 1 ? -1 : misses % 3 == 2 ? 1 : 0);
-          pop_at(pop_cycle);
+        pass_armed = 1'b0;
+        pass_maybe = 1'b1;
+        request_ps = load_ps - longint'(write_latency - 2) * REG_PERIOD_PS;
+        #(request_ps - 2 * REG_PERIOD_PS - $time);
+        model_results(MEASURE, 5'h0);
+        fork
+          begin
+            #(request_ps - REG_PERIOD_PS / 2 - $time);
+            start_through_reset(ENCODE, ok);
+            if (ok) begin
+              map_held_at_write = 1'b0;
+              pass_held_at_write = 1'b0;
+              model_write(ADDR_CTRL, CTRL_START | ENCODE);
+            end
+          end
+          begin
+            #(request_ps + offset - $time);
+            apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
+          end
+        join
+        // a START that the reset cut off may still have been taken
+        if (!ok) begin
+          flag_pending_ps = request_ps;
         end
-        wait (ready_seen);
-        @(negedge pix_clk);
-        map_out_force = 1;
-        distance = int'(command_cycle - a_last);
-        relative = int'(pop_cycle - command_cycle);
-        if (trial > 0) begin
-          on_take = relative == 0;
-          misses = on_take ? 0 : misses + 1;
-        end
-        $display("%s: START written %0d times, B taken %0d cycles after A's last pixel beat, %s, %0d of A's %0d beats allowed",
-                 where, tries, distance, trial == 0 ? "sink held" : $sformatf("one pop %0d edges after the take edge", relative),
-                 old_limit, complete_beats);
+        model_reset();
+        past_ready = flag_take_ps > request_ps && reg_reset_low_ps > flag_take_ps + TAKE_TO_READY_DIVIDED * pix_period_ps;
+        repeat (delay) @(posedge reg_clk);
 
-        // B under a held sink in mid-frame and at its frame end
-        wait (hdr_index >= 8 * beats_per_line);
-        @(negedge pix_clk);
-        map_out_force = 0;
-        repeat (3000) @(posedge pix_clk);
-        @(negedge pix_clk);
-        map_out_force = -1;
-        limit = pix_cycle + 2 * beats + 5000;
-        while (!last_seen && pix_cycle < limit) begin
-          @(posedge pix_clk);
-        end
-        repeat (300) @(posedge pix_clk);
-        @(negedge pix_clk);
-        map_out_hold_release = 1'b1;
-        limit = pix_cycle + 20 * map_beats + 5000;
-        while (map_out_index < map_beats && pix_cycle < limit) begin
-          @(posedge pix_clk);
+        writes = 0;
+        armed = 1'b0;
+        forever begin
+          reg_write(ADDR_CTRL, CTRL_START | ENCODE, writes == 0 ? 6 : 3);
+          writes++;
+          check_start_exact(where, ENCODE, told);
+          told_count += told;
+          if (model_busy() || writes >= 80) begin
+            break;
+          end
+          check_refused(where, ENCODE);
+          if (writes == 1) begin
+            configure(ENCODE);
+          end
+          old_ran = flag_take_ps > request_ps;
+          if (old_ran && !armed && !last_seen && !pass_held_seen) begin
+            fail($sformatf("%s: BUSY read 0 while the encode pass that outlived reg_rst_n runs", where));
+          end
+          if (old_ran && last_seen && !armed) begin
+            arm_next_encode();
+            armed = 1'b1;
+          end
+        end
+        old_ran = flag_take_ps > request_ps;
+        send_ps = flag_send_ps;
+        $display("%s: old pass %s, START accepted on reg_clk edge %0d after reg_rst_n rose, after %0d writes",
+                 where, old_ran ? "ran" : "dropped", reg_edge_number(reg_reset_high_ps, write_ack_ps), writes);
+        if (!model_busy()) begin
+          fail($sformatf("%s: encode START still refused after %0d writes", where, writes));
+          finish_run();
         end
-        if (!last_seen || map_out_index != map_beats) begin
-          fail($sformatf("%s: B took %0d of %0d pixel beats and gave %0d of %0d map beats", where, hdr_index, beats, map_out_index,
-                         map_beats));
+        if (old_ran) begin
+          ran++;
+          if (!armed) begin
+            fail($sformatf("%s: START accepted before the old pass took its last beat", where));
+            finish_run();
+          end
+          old_results_behind(where, ENCODE, write_ack_ps, send_ps);
+          complete_pass(ENCODE, {where, ", the pass after"});
+        end else if (writes > 1) begin
+          pass_armed = 1'b1;
+          pass_maybe = 1'b0;
+          complete_pass(ENCODE, {where, ", the pass after"});
+        end else begin
+          // accepted as the first access, so it runs on the reset configuration and a
+          // pixel reset drops it
+          apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
+          model_abort();
+          stop_streams();
+          pass_maybe = 1'b0;
+          repeat (6) @(posedge reg_clk);
+          reg_read(ADDR_STATUS, value);
+          check_equal({where, ", STATUS after a pixel reset drops the pass"}, value, model[2]);
+          reg_write(ADDR_STATUS, 32'hE);
         end
-        if (input_stalls != 0) begin
-          fail($sformatf("%s: B's inputs stalled %0d cycles in the last region row while map_out was held", where, input_stalls));
+        steps++;
+      end
+      $display("pass_held_sweep: %0d steps, the old pass ran in %0d, %0d STARTs told by the flag on edge A - 2", steps, ran, told_count);
+      if (!past_ready || ran == 0) begin
+        fail($sformatf("pass_held_sweep: %0d steps did not reach the rise of hdr_tready, or no old pass ran", steps));
+      end
+    endtask
+
+    // With no pass running, reg_rst_n at its minimum length. A configuration write as the
+    // first access, raised in the first cycle after the pin rises and three and four
+    // cycles later, so that it lands on each edge up to the synchronizer's first sample
+    // of the flag, must take effect: the WIDTH of w68 is read back and the measure pass
+    // that follows runs on it. A START as the first access from the first cycle must be refused with
+    // CMD_ERR, because the pass flag reads 1 in the register reset, and one written once
+    // BUSY reads 0 must run.
+    task test_pass_held_config();
+      logic [31:0] value;
+      bit ok;
+      set_gaps(0);
+      clear_injections();
+      map_out_force = -1;
+      for (int trial = 0; trial < 3; trial++) begin
+        string where;
+        load_case("w68");
+        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
+        model_reset();
+        repeat (trial == 0 ? 0 : trial + 2) @(posedge reg_clk);
+        cfg_access(1'b1, ADDR_WIDTH, width, value, ok, 6);
+        where = $sformatf("WIDTH written as the first access, cfg_ack on reg_clk edge %0d after reg_rst_n rose",
+                          reg_edge_number(reg_reset_high_ps, access_ack_ps));
+        if (!ok) begin
+          fail({where, ": not served"});
         end
-        expect_old_beats(where, old_limit);
+        model_write(ADDR_WIDTH, width);
+        reg_read(ADDR_WIDTH, value);
+        check_equal({where, ", WIDTH"}, value, width);
+        $display("%s: WIDTH reads %0d", where, value);
+        reg_write(ADDR_HEIGHT, height);
+        check_registers(where);
+        run_pass(MEASURE, {", ", where});
+      end
 
-        // both resets bring the block back to a known state
-        map_out_force = -1;
-        apply_reset(1'b1, 1'b1, pix_reset_min_ps(), reg_reset_min_ps());
+      for (int trial = 0; trial < 2; trial++) begin
+        string where;
+        int pass;
+        pass = trial == 0 ? MEASURE : VERIFY;
+        load_case("w68");
+        configure(pass);
+        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
         model_reset();
+
+        // the streams stand ready, so that a START taken by mistake shows in STATUS
+        arm_streams(pass);
+        pass_maybe = 1'b1;
+        reg_write(ADDR_CTRL, CTRL_START | pass, 6);
+        where = $sformatf("%s START as the first access, cfg_ack on reg_clk edge %0d after reg_rst_n rose", pass_name(pass),
+                          reg_edge_number(reg_reset_high_ps, write_ack_ps));
+        if (pass_held_allowed(write_ack_ps) != 2'b10) begin
+          fail({where, ": the pass flag may read 0 there"});
+        end
+        repeat (60) @(posedge pix_clk);
+        reg_read(ADDR_STATUS, value);
+        check_equal({where, ", STATUS"}, value, model[2]);
+        if (!value[STATUS_CMD_ERR] || ready_seen) begin
+          fail({where, ": accepted"});
+        end
+        $display("%s: STATUS %08h", where, value);
         stop_streams();
-        clear_injections();
-        repeat (8) @(posedge reg_clk);
-        check_registers({where, ", after both resets"});
+        pass_maybe = 1'b0;
+        reg_write(ADDR_STATUS, 32'h4);
+        configure(pass);
+        run_pass(pass, {", after ", where});
       end
-      if (!on_take) begin
-        fail("encode START accepted after reg_rst_n in an encode pass: no pop landed on the take edge");
+    endtask
+
+    // A measure pass outlives reg_rst_n, so BUSY reads 1 from the pass flag alone. Then a
+    // pixel reset falls where the register side's first sample after the pixel logic
+    // enters reset (edge 3) comes before the flag clears on edge 4 (even trials) or after
+    // it (odd ones), and a START is aimed at the onset edge. There it must leave BUSY
+    // low, set ABORT and not set CMD_ERR, as the interface's rule for a START on the onset
+    // edge says. The last four trials aim one edge before the onset, where the START
+    // must be refused with CMD_ERR, and one edge after it, where it must raise BUSY and
+    // run once the reset ends.
+    task test_pass_held_pix_reset();
+      int on_onset [2];
+      on_onset = '{0, 0};
+      set_gaps(0);
+      clear_injections();
+      map_out_force = -1;
+      for (int trial = 0; trial < 16; trial++) begin
+        string where;
+        bit early;
+        int aim;
+        longint entry_ps;
+        longint fall_ps;
+        longint low_ps;
+        longint lead_ps;
+        int onset;
+        int onset_earliest;
+        int edge_index;
+        logic [31:0] value;
+        bit ok;
+        bit kept;
+        early = trial % 2 == 0;
+        aim = trial < 12 ? 0 : trial < 14 ? -1 : 1;
+        load_case("small_64x16");
+        configure(MEASURE);
+        start_pass(MEASURE);
+        wait (hdr_index >= beats / 4);
+        #(random_below(pix_period_ps));
+        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
+        model_reset();
+        cfg_access(1'b0, ADDR_STATUS, 32'h0, value, ok, 6);
+        repeat (3) @(posedge reg_clk);
+        reg_read(ADDR_STATUS, value);
+        check_equal($sformatf("pass_held_pix_reset trial %0d: STATUS after reg_rst_n in a measure pass", trial), value, model[2]);
+        if (!pass_held_seen) begin
+          fail($sformatf("pass_held_pix_reset trial %0d: BUSY read 0 while the measure pass that outlived reg_rst_n runs", trial));
+        end
+        configure(MEASURE);
+
+        // the pixel logic enters reset on a pix_clk edge whose next reg_clk edge comes
+        // before or after the one that clears the flag
+        entry_ps = pix_edge_after($time, 8);
+        for (int candidate = 0; candidate < 32; candidate++) begin
+          longint gap;
+          gap = reg_edge_after(entry_ps, 1) - entry_ps;
+          if (early ? gap > 50 && gap < pix_period_ps - 50 : gap > pix_period_ps + 50 && gap < REG_PERIOD_PS - 50) begin
+            break;
+          end
+          entry_ps += pix_period_ps;
+        end
+        lead_ps = reg_edge_after(entry_ps, 1) - entry_ps;
+        #(entry_ps - 3 * pix_period_ps + pix_period_ps / 2 - 1 - $time);
+        low_ps = longint'(16) * REG_PERIOD_PS + random_below(REG_PERIOD_PS);
+        edge_index = 0;
+        onset = 0;
+        onset_earliest = 0;
+        kept = 1'b0;
+        fork
+          apply_reset(1'b1, 1'b0, low_ps, 0);
+          begin
+            longint onset_ps;
+            longint raise_ps;
+            wait (pix_rst_n === 1'b0);
+            fall_ps = $time;
+            onset = onset_edge(fall_ps);
+            onset_earliest = onset_edge_earliest(fall_ps);
+            onset_ps = reg_edge_after(pix_edge_after(fall_ps, 3), 3 + aim);
+            raise_ps = onset_ps - longint'(write_latency - 1) * REG_PERIOD_PS;
+            if (raise_ps - REG_PERIOD_PS / 2 > $time) begin
+              #(raise_ps - REG_PERIOD_PS / 2 - $time);
+            end
+            cfg_access(1'b1, ADDR_CTRL, CTRL_START | MEASURE, value, ok);
+            if (!ok) begin
+              fail("pass_held_pix_reset: START in the pixel reset not acknowledged");
+            end
+            edge_index = reg_edge_number(fall_ps, access_ack_ps);
+            map_held_at_write = 1'b0;
+            pass_held_at_write = pass_held_allowed(access_ack_ps) == 2'b10;
+            model_write(ADDR_CTRL, CTRL_START | MEASURE);
+            @(negedge pix_clk);
+            hdr_index = 0;
+            sdr_index = 0;
+            if (model_busy() && edge_index <= onset_earliest) begin
+              model_abort();
+            end else if (model_busy()) begin
+              kept = 1'b1;
+              arm_streams(MEASURE);
+              pass_armed = edge_index > onset;
+              pass_maybe = edge_index <= onset;
+            end
+          end
+        join
+        where = $sformatf("pass_held_pix_reset trial %0d, first reg_clk edge %0d ps after the pixel logic entered reset, START on edge %0d after pix_rst_n fell, onset on edge %0d",
+                          trial, lead_ps, edge_index, onset);
+        $display("%s: %s", where, edge_index < onset_earliest ? "before the onset" : edge_index <= onset ? "on the onset" : "after the onset");
+        if (edge_index == onset && onset_earliest == onset) begin
+          on_onset[early]++;
+        end
+
+        // A refused START before the onset sets no ABORT, since the register side did not
+        // start the pass that the pixel reset drops
+        repeat (4) @(posedge reg_clk);
+        reg_read(ADDR_STATUS, value);
+        if (edge_index > onset_earliest && edge_index <= onset && value == ((model[2] & ~32'h1) | 32'h8)) begin
+          model_abort();
+          kept = 1'b0;
+        end
+        check_equal({where, ", STATUS"}, value, model[2]);
+        if (edge_index == onset && onset_earliest == onset && (value[STATUS_BUSY] || !value[STATUS_ABORT] || value[STATUS_CMD_ERR])) begin
+          fail($sformatf("%s: STATUS %08h, a START on the onset edge must leave BUSY low and set ABORT without CMD_ERR", where, value));
+        end
+        if (kept) begin
+          complete_pass(MEASURE, {where, ", run after the reset"});
+        end else begin
+          stop_streams();
+          pass_armed = 1'b0;
+          pass_maybe = 1'b0;
+          repeat (200) @(posedge pix_clk);
+          reg_read(ADDR_STATUS, value);
+          check_equal({where, ", STATUS after the reset"}, value, model[2]);
+          if (hdr_index != 0 && edge_index <= onset_earliest) begin
+            fail($sformatf("%s: a dropped START ran after the reset", where));
+          end
+        end
+        reg_write(ADDR_STATUS, 32'hE);
       end
+      $display("pass_held_pix_reset: START on the onset edge with the flag still set at the first sample %0d times, with it clear %0d times",
+               on_onset[1], on_onset[0]);
+      if (on_onset[0] == 0 || on_onset[1] == 0) begin
+        fail("pass_held_pix_reset: a START on the onset edge was to be seen with the flag set and clear at the register side's first sample");
+      end
+      load_case("w64");
+      run_case("w64", MEASURE, pass_rate);
     endtask
 
   endclass
 
   gmc_tb_procedures run;
 
+  // The pass flag rises on the take edge, found from the rise of hdr_tready. It falls on
+  // the edge that hands the results to the crossing, one edge before the crossing
+  // raises its request (DONE_CYCLES_* - 1 after the frame's last beat), or on edge 4 of
+  // a pixel reset. An accepted START leaves it open until its take is known, and one
+  // that no take follows within 150 cycles was dropped.
+  always @(negedge pix_clk) begin
+    longint cleared_ps;
+    if (ready_seen && command_cycle > flag_take_cycle) begin
+      flag_prev_take_ps = flag_take_ps;
+      flag_prev_send_ps = flag_send_ps;
+      flag_take_cycle = command_cycle;
+      flag_take_ps = pix_origin_ps + (command_cycle - 1) * pix_period_ps;
+      flag_send_ps = -1;
+      flag_pending_ps = -1;
+    end
+    if (ready_seen && command_cycle == flag_take_cycle && last_seen && flag_send_ps < 0) begin
+      flag_send_ps = pix_origin_ps + (last_beat_cycle + done_cycles(pass_kind) - 2) * pix_period_ps;
+    end
+    if (pix_low_edges >= 3) begin
+      cleared_ps = run.pix_edge_after(pix_reset_low_ps, 4);
+      if (flag_take_ps >= 0 && flag_take_ps < cleared_ps && (flag_send_ps < 0 || flag_send_ps > cleared_ps)) begin
+        flag_send_ps = cleared_ps;
+      end
+      flag_pending_ps = -1;
+    end
+    if (flag_pending_ps >= 0 && pix_rst_n === 1'b1 && (flag_take_ps < 0 || flag_send_ps >= 0)
+        && $time > flag_pending_ps + 150 * pix_period_ps && $time > pix_reset_high_ps + 150 * pix_period_ps) begin
+      flag_pending_ps = -1;
+    end
+  end
+
   // Watchdog
   initial begin
     longint limit_ns;
@@ -3425,6 +4053,16 @@
     map_held_seen = 1'b0;
     map_held_at_write = 1'b0;
     encode_refusals = 0;
+    flag_take_cycle = -1;
+    flag_take_ps = -1;
+    flag_send_ps = -1;
+    flag_prev_take_ps = -1;
+    flag_prev_send_ps = -1;
+    flag_pending_ps = -1;
+    pass_held_at_write = 1'b0;
+    pass_held_seen = 1'b0;
+    busy_check_off = 1'b0;
+    write_latency = 2;
     for (int i = 0; i < HELD_SAMPLES; i++) begin
       held_edge[i] = -1;
     end
@@ -3506,6 +4144,10 @@
       "map_verify_tail": run.test_map_verify_tail();
       "map_drop_reset": run.test_map_drop_reset();
       "map_held_reg_reset": run.test_map_held_reg_reset();
+      "pass_held_reg_reset": run.test_pass_held_reg_reset();
+      "pass_held_sweep": run.test_pass_held_sweep();
+      "pass_held_config": run.test_pass_held_config();
+      "pass_held_pix_reset": run.test_pass_held_pix_reset();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
