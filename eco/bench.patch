--- a/tb/gmc_tb.sv
+++ b/tb/gmc_tb.sv
@@ -23,6 +23,12 @@
   localparam int DONE_CYCLES_ENCODE = 28;
   localparam int DONE_CYCLES_VERIFY = 20;
 
+  // pix_clk edges from the edge that takes a command from the crossing to the edge
+  // that raises hdr_tready in a pass started from idle (encode and verify run the
+  // divider first)
+  localparam int TAKE_TO_READY_MEASURE = 3;
+  localparam int TAKE_TO_READY_DIVIDED = 37;
+
   localparam int REG_PERIOD_PS = 3759;
   localparam int PIX_RESET_CYCLES = 16;
   localparam int PIX_RESET_REG_CYCLES = 4;
@@ -46,6 +52,7 @@
   localparam int STATUS_DONE = 1;
   localparam int STATUS_CMD_ERR = 2;
   localparam int STATUS_ABORT = 3;
+  localparam int STATUS_MAP_HELD = 6;
   localparam int ERR_HDR_SOF = 8;
   localparam int ERR_HDR_EOL = 9;
   localparam int ERR_SDR_SOF = 10;
@@ -251,6 +258,32 @@
   int lost_other;
   int encode_stalls;
 
+  // map beats of an earlier encode pass that may still leave on map_out
+  logic [63:0] old_map_mem [MAP_DEPTH];
+  longint old_take_cycle [MAP_DEPTH];
+  int old_beats_per_row;
+  int old_index;
+  int old_limit;
+  bit old_drop_pending;
+  bit map_complete;
+  int complete_beats;
+  int complete_beats_per_row;
+  bit ready_seen;
+  longint command_cycle;
+  int map_out_force;
+  longint map_out_pop_cycle;
+
+  // map_out_tvalid as the register side samples it, by reg_clk edge
+  localparam int HELD_SAMPLES = 16;
+  longint held_edge [HELD_SAMPLES];
+  bit held_may_be_0 [HELD_SAMPLES];
+  bit held_may_be_1 [HELD_SAMPLES];
+  bit tvalid_settled;
+  int held_reset_edges;
+  bit map_held_seen;
+  bit map_held_at_write;
+  int encode_refusals;
+
   // register side
   bit req_seen;
   bit prev_ack;
@@ -397,6 +430,60 @@
     end
   end
 
+  // STATUS.MAP_HELD follows map_out_tvalid through a synchronizer. A read or write on
+  // reg_clk edge A sees the value sampled on edge A - 2, or A - 3 when the first stage
+  // goes metastable. Samples in the register-side reset, up to the third edge after the
+  // pin rises, read 0. Where a pix_clk edge falls in the same time step, either value
+  // of map_out_tvalid may be sampled.
+  always @(negedge pix_clk) begin
+    tvalid_settled = map_out_tvalid === 1'b1;
+  end
+
+  always @(posedge reg_clk) begin
+    longint edge_number;
+    int slot;
+    bit sampled;
+    bit coincident;
+    edge_number = ($time - reg_origin_ps) / REG_PERIOD_PS;
+    slot = int'(edge_number % HELD_SAMPLES);
+    coincident = ($time - pix_origin_ps) % pix_period_ps == 0;
+    sampled = coincident ? tvalid_settled : map_out_tvalid === 1'b1;
+    if (reg_rst_n !== 1'b1) begin
+      held_reset_edges = 4;
+    end else if (held_reset_edges > 0) begin
+      held_reset_edges--;
+    end
+    #1;
+    held_edge[slot] = edge_number;
+    if (reg_rst_n !== 1'b1 || held_reset_edges > 0 || $time <= 1) begin
+      held_may_be_0[slot] = 1'b1;
+      held_may_be_1[slot] = 1'b0;
+    end else begin
+      held_may_be_0[slot] = !sampled || (coincident && map_out_tvalid !== 1'b1) || $isunknown(map_out_tvalid);
+      held_may_be_1[slot] = sampled || (coincident && map_out_tvalid === 1'b1) || $isunknown(map_out_tvalid);
+    end
+  end
+
+  // The values of MAP_HELD allowed on the reg_clk edge at at_ps, as bit 0 (may be 0)
+  // and bit 1 (may be 1)
+  function automatic bit [1:0] map_held_allowed(input longint at_ps);
+    longint edge_number;
+    bit [1:0] allowed;
+    edge_number = (at_ps - reg_origin_ps) / REG_PERIOD_PS;
+    allowed = 2'b00;
+    for (longint back = 2; back <= 3; back++) begin
+      int slot;
+      slot = int'((edge_number - back) % HELD_SAMPLES);
+      if (edge_number - back < 0 || held_edge[slot] != edge_number - back) begin
+        allowed = 2'b11;
+      end else begin
+        allowed[0] |= held_may_be_0[slot];
+        allowed[1] |= held_may_be_1[slot];
+      end
+    end
+    return allowed;
+  endfunction
+
   // Reset window bookkeeping
   always @(negedge pix_rst_n) begin
     pix_reset_low_ps = $time;
@@ -488,7 +575,7 @@
       if (map_in_tready === 1'b1 && !((pass_armed || pass_maybe) && pass_kind == VERIFY && map_in_index < map_beats)) begin
         fail($sformatf("map_in_tready high outside a verify pass or after the map (pass %s, beat %0d of %0d)", pass_name(pass_kind), map_in_index, map_beats));
       end
-      if (map_out_tvalid === 1'b1 && !((pass_armed || pass_maybe) && pass_kind == ENCODE && map_out_index < map_beats)) begin
+      if (map_out_tvalid === 1'b1 && old_index >= old_limit && !(map_complete && map_out_index < complete_beats) && !((pass_armed || pass_maybe) && pass_kind == ENCODE && map_out_index < map_beats)) begin
         fail($sformatf("map_out_tvalid high outside an encode pass or after the map (pass %s, beat %0d of %0d)", pass_name(pass_kind), map_out_index, map_beats));
       end
     end
@@ -574,7 +661,28 @@
     if (in_fire) begin
       map_in_index++;
     end
-    if (out_fire) begin
+    if (out_fire && old_index < old_limit) begin
+      if (map_out_tdata !== old_map_mem[old_index]) begin
+        fail($sformatf("map_out beat %0d of the earlier map (row %0d): data %h, expected %h", old_index,
+                       old_index / old_beats_per_row, map_out_tdata, old_map_mem[old_index]));
+      end
+      if (map_out_tlast !== (old_index % old_beats_per_row == old_beats_per_row - 1)) begin
+        fail($sformatf("map_out beat %0d of the earlier map: tlast %b", old_index, map_out_tlast));
+      end
+      old_take_cycle[old_index] = pix_cycle;
+      old_index++;
+    end else if (out_fire && map_complete && map_out_index < complete_beats && !(pass_armed || pass_maybe)) begin
+      // after its pass, before the next one is armed
+      if (map_out_tdata !== old_map_mem[map_out_index] || map_out_tlast !== (map_out_index % complete_beats_per_row == complete_beats_per_row - 1)) begin
+        fail($sformatf("map_out beat %0d after its encode pass: data %h last %b, expected %h", map_out_index, map_out_tdata, map_out_tlast,
+                       old_map_mem[map_out_index]));
+      end
+      old_take_cycle[map_out_index] = pix_cycle;
+      map_out_index++;
+    end else if (out_fire && !((pass_armed || pass_maybe) && pass_kind == ENCODE)) begin
+      fail($sformatf("map_out beat outside an encode pass with no earlier beat left to leave (%0d of the earlier map taken): %h",
+                     old_index, map_out_tdata));
+    end else if (out_fire) begin
       if (map_out_index >= map_beats || map_out_index >= MAP_DEPTH) begin
         fail($sformatf("map_out beat %0d beyond the map of %0d beats: %h", map_out_index, map_beats, map_out_tdata));
       end else begin
@@ -588,6 +696,39 @@
       end
       map_out_index++;
     end
+
+    // A measure or encode command drops what waits behind the output register on the
+    // edge that takes it, found from the rise of hdr_tready. The sink may take the beats
+    // that it took before that edge and one more.
+    if ((pass_armed || pass_maybe) && !ready_seen && hdr_tready === 1'b1 && !in_reset) begin
+      ready_seen = 1'b1;
+      command_cycle = pix_cycle - 1 - (pass_kind == MEASURE ? TAKE_TO_READY_MEASURE : TAKE_TO_READY_DIVIDED);
+      if (old_drop_pending) begin
+        int taken_before;
+        taken_before = 0;
+        for (int i = 0; i < old_index; i++) begin
+          if (old_take_cycle[i] < command_cycle) begin
+            taken_before = i + 1;
+          end
+        end
+        if (taken_before + 1 < old_limit) begin
+          old_limit = taken_before + 1;
+        end
+        if (old_index > old_limit) begin
+          fail($sformatf("%s command taken on cycle %0d: %0d beats of the earlier map left after it, at most %0d may", pass_name(pass_kind),
+                         command_cycle, old_index - taken_before, old_limit - taken_before));
+        end
+        old_drop_pending = 1'b0;
+      end
+    end
+
+    // a pixel reset empties the FIFO and the output register
+    if (pix_low_edges >= 3) begin
+      old_limit = old_index;
+      old_drop_pending = 1'b0;
+      map_complete = 1'b0;
+    end
+
     if (!last_seen && beats > 0 && hdr_index >= beats && sdr_index >= beats && (hdr_fire || sdr_fire)) begin
       last_seen = 1'b1;
       last_beat_ps = $time;
@@ -661,7 +802,11 @@
     // map_out sink
     hold_now = ((map_out_hold_from >= 0 && hdr_index >= map_out_hold_from) || (map_out_hold_map_from >= 0 && map_out_index >= map_out_hold_map_from))
                && !map_out_hold_release;
-    if (map_out_active && !hold_now && (map_out_period > 0 ? pix_cycle % map_out_period == 0 : !chance(map_out_rng, map_out_gap_pct))) begin
+    if (map_out_pop_cycle == pix_cycle + 1) begin
+      map_out_tready <= 1'b1;
+    end else if (map_out_force >= 0) begin
+      map_out_tready <= map_out_force == 1;
+    end else if (map_out_active && !hold_now && (map_out_period > 0 ? pix_cycle % map_out_period == 0 : !chance(map_out_rng, map_out_gap_pct))) begin
       map_out_tready <= 1'b1;
     end else begin
       map_out_tready <= 1'b0;
@@ -796,6 +941,19 @@
         if (cfg_ack === 1'b1) begin
           rdata = cfg_rdata;
           access_ack_ps = $time - REG_PERIOD_PS;
+
+          // MAP_HELD is checked here against map_out_tvalid and left out of STATUS,
+          // so that the register model compares the rest
+          if (!we && (addr & 12'hFFC) == ADDR_STATUS) begin
+            bit [1:0] allowed;
+            allowed = map_held_allowed(access_ack_ps);
+            if (!allowed[rdata[STATUS_MAP_HELD]]) begin
+              fail($sformatf("STATUS.MAP_HELD read %b, but map_out_tvalid was %b on the second and third reg_clk edges before the read",
+                             rdata[STATUS_MAP_HELD], !rdata[STATUS_MAP_HELD]));
+            end
+            map_held_seen = rdata[STATUS_MAP_HELD];
+            rdata[STATUS_MAP_HELD] = 1'b0;
+          end
           access_latency = waited;
           cfg_req <= 1'b0;
           cfg_we <= 1'b0;
@@ -818,6 +976,19 @@
       logic [31:0] unused;
       bit ok;
       cfg_access(1'b1, addr, data, unused, ok);
+      map_held_at_write = 1'b0;
+      if (ok && (addr & 12'hFFC) == ADDR_CTRL && (data & CTRL_START) && data[1:0] == ENCODE && !model_busy()) begin
+        bit [1:0] allowed;
+        logic [31:0] status;
+        allowed = map_held_allowed(access_ack_ps);
+        map_held_at_write = allowed[1];
+        // On the edge where the synchronizer may show either value, STATUS tells
+        if (allowed == 2'b11) begin
+          reg_read(ADDR_STATUS, status);
+          map_held_at_write = !status[STATUS_BUSY];
+          $display("encode START on the reg_clk edge where MAP_HELD may read either value: %s", map_held_at_write ? "refused" : "accepted");
+        end
+      end
       if (ok) begin
         model_write(addr, data);
       end else begin
@@ -873,7 +1044,7 @@
             model[2][STATUS_ABORT] = 1'b0;
             model[1] = {30'h0, data[1:0]};
             ctrl_known = 1'b1;
-            if (data[1:0] != 0 && size_ok(model[4]) && size_ok(model[5])) begin
+            if (data[1:0] != 0 && size_ok(model[4]) && size_ok(model[5]) && !(data[1:0] == ENCODE && map_held_at_write)) begin
               model[2][STATUS_BUSY] = 1'b1;
             end else begin
               model[2][STATUS_CMD_ERR] = 1'b1;
@@ -1011,6 +1182,17 @@
 
     task arm_streams(input int pass);
       @(negedge pix_clk);
+
+      // the map of an encode pass that ended with beats still waiting
+      if (map_complete && map_out_index < complete_beats) begin
+        old_beats_per_row = complete_beats_per_row;
+        old_index = map_out_index;
+        old_limit = complete_beats;
+      end
+      map_complete = 1'b0;
+      old_drop_pending = old_index < old_limit && (pass == MEASURE || pass == ENCODE);
+      ready_seen = 1'b0;
+      command_cycle = -1;
       pass_kind = pass;
       hdr_index = 0;
       sdr_index = 0;
@@ -1093,6 +1275,21 @@
       reg_write(ADDR_CTRL, CTRL_START | pass);
     endtask
 
+    // At DONE an encode pass has its whole map in the FIFO or gone. The bench keeps it
+    // for the beats that may leave in a later pass.
+    task keep_map();
+      if (old_index < old_limit) begin
+        fail("an encode pass ran with beats of an earlier map still waiting");
+      end
+      for (int i = 0; i < map_beats; i++) begin
+        old_map_mem[i] = map_mem[i];
+        old_take_cycle[i] = 0;
+      end
+      complete_beats = map_beats;
+      complete_beats_per_row = map_beats_per_row;
+      map_complete = 1'b1;
+    endtask
+
     // STATUS is read back to back until DONE. The reads give the bounds on DONE
     // from the pass's last accepted beat.
     task wait_done(input int pass, output bit done, input bit expect_busy = 1'b1);
@@ -1118,6 +1315,9 @@
         end
         if (value[STATUS_DONE]) begin
           done = 1'b1;
+          if (pass == ENCODE) begin
+            keep_map();
+          end
           break;
         end
         if (expect_busy && !value[STATUS_BUSY]) begin
@@ -1159,13 +1359,26 @@
     endtask
 
     // One whole pass of the current case, with every result checked
-    task run_pass(input int pass, input string label = "", input longint phase_target = -1, input int poll_class = 0);
+    task run_pass(input int pass, input string label = "", input longint phase_target = -1, input int poll_class = 0,
+                  input bit leave_map = 1'b0, input bit retry_refused = 1'b0);
       bit done;
       longint limit;
       string where;
       logic [31:0] value;
       where = $sformatf("%s %s%s", case_name, pass_name(pass), label);
       start_pass(pass);
+
+      // a refused encode START is written again once MAP_HELD reads 0
+      if (retry_refused && pass == ENCODE && !model_busy()) begin
+        encode_refusals++;
+        pass_armed = 1'b0;
+        stop_streams();
+        reg_read(ADDR_STATUS, value);
+        check_equal({where, ", STATUS after the refused START"}, value, model[2]);
+        reg_write(ADDR_STATUS, 32'h4);
+        wait_map_free(where);
+        start_pass(pass);
+      end
       if (phase_target >= 0) begin
         align_last_beat(phase_target, poll_class);
       end
@@ -1176,7 +1389,7 @@
       model_results(pass, expected_frame_errors(pass));
 
       // map beats may still be leaving
-      if (pass == ENCODE) begin
+      if (pass == ENCODE && !leave_map) begin
         limit = pix_cycle + 20 * map_beats + 5000;
         while (map_out_index < map_beats && pix_cycle < limit) begin
           @(posedge pix_clk);
@@ -1190,7 +1403,7 @@
       if (pass == VERIFY && map_in_index != map_beats) begin
         fail($sformatf("%s: %0d map_in beats taken, expected %0d", where, map_in_index, map_beats));
       end
-      if (pass == ENCODE && map_out_index != map_beats) begin
+      if (pass == ENCODE && !leave_map && map_out_index != map_beats) begin
         fail($sformatf("%s: %0d map_out beats, expected %0d", where, map_out_index, map_beats));
       end
       pass_rate = real'(width * height) / real'(last_beat_cycle - first_beat_cycle + 1);
@@ -2432,6 +2645,520 @@
       repeat (wait_cycles) @(posedge reg_clk);
     endtask
 
+
+    // Map-out FIFO at a new pass
+
+    // The sink takes one beat on the given pix_clk edge, counted as pix_cycle counts
+    // them, and is otherwise held as map_out_force says
+    task pop_at(input longint cycle);
+      map_out_pop_cycle = cycle;
+      while (pix_cycle < cycle) begin
+        @(posedge pix_clk);
+      end
+      @(negedge pix_clk);
+    endtask
+
+    task pop_beats(input int count);
+      for (int i = 0; i < count; i++) begin
+        @(negedge pix_clk);
+        pop_at(pix_cycle + 2);
+      end
+    endtask
+
+    // STATUS read for MAP_HELD alone, which cfg_access checks against map_out_tvalid
+    task read_map_held(output bit held);
+      logic [31:0] value;
+      reg_read(ADDR_STATUS, value);
+      held = map_held_seen;
+    endtask
+
+    task expect_map_held(input string where, input bit want);
+      bit held;
+      read_map_held(held);
+      if (held !== want) begin
+        fail($sformatf("%s: MAP_HELD reads %b, expected %b", where, held, want));
+      end
+    endtask
+
+    // Poll MAP_HELD until it reads 0, at most 40 reads
+    task wait_map_free(input string where);
+      bit held;
+      int reads;
+      reads = 0;
+      do begin
+        read_map_held(held);
+        reads++;
+      end while (held && reads < 40);
+      if (held) begin
+        fail($sformatf("%s: MAP_HELD still reads 1 after %0d reads, map_out_tvalid %b", where, reads, map_out_tvalid));
+      end
+    endtask
+
+    // Encode of a case with the sink held from the first beat, so that its whole map
+    // waits in the FIFO at DONE, then the sink takes the given number of beats
+    task fill_map_fifo(input string name, input int taken);
+      load_case(name);
+      clear_injections();
+      set_gaps(0);
+      configure(ENCODE);
+      map_out_force = 0;
+      run_pass(ENCODE, ", sink held", -1, 0, 1'b1);
+      if (map_out_index != 0 || map_beats > 8) begin
+        fail($sformatf("%s encode with the sink held: %0d map beats taken, %0d made", case_name, map_out_index, map_beats));
+      end
+      pop_beats(taken);
+    endtask
+
+    // Beats of the earlier map seen in all, against those the rules allow
+    task expect_old_beats(input string where, input int want, input int allowed = -1);
+      allowed = allowed < 0 ? want : allowed;
+      repeat (4) @(posedge pix_clk);
+      if (old_index != want || old_limit != allowed) begin
+        fail($sformatf("%s: %0d beats of the earlier map seen and %0d allowed, expected %0d and %0d", where, old_index, old_limit,
+                       want, allowed));
+      end
+      if (want == allowed && map_out_tvalid === 1'b1 && !(pass_armed && pass_kind == ENCODE)) begin
+        fail($sformatf("%s: map_out_tvalid still high with %0d beats of the earlier map seen", where, old_index));
+      end
+    endtask
+
+    // An encode START that MAP_HELD must refuse: CMD_ERR, BUSY stays low and no pixel
+    // port opens
+    task expect_encode_refused(input string where);
+      logic [31:0] value;
+      reg_write(ADDR_STATUS, 32'h4);
+      reg_write(ADDR_CTRL, CTRL_START | ENCODE);
+      if (model_busy()) begin
+        fail($sformatf("%s: MAP_HELD did not read 1 on the edge of the encode START", where));
+        finish_run();
+      end
+      repeat (60) @(posedge pix_clk);
+      reg_read(ADDR_STATUS, value);
+      check_equal({where, ", STATUS after the refused encode START"}, value, model[2]);
+      if (!value[STATUS_CMD_ERR] || value[STATUS_BUSY]) begin
+        fail($sformatf("%s: STATUS %08h, expected CMD_ERR without BUSY", where, value));
+      end
+      reg_write(ADDR_STATUS, 32'h4);
+    endtask
+
+    // A command taken on the edge of a single pop, and up to several edges on either
+    // side. The sink holds a photo's whole map, takes 0 to 2 beats, then one more on
+    // an edge that steps across the take of a measure command. The take edge is found
+    // from the rise of hdr_tready. Beats taken before the take edge, plus at most the
+    // one in the output register there, may leave; with the pop before the take edge
+    // that is the beat moved up by the pop, on or after it the popped beat alone.
+    task test_map_drop_edge();
+      int covered [int];
+      int distance;
+      int trial;
+      int last_target;
+      int misses;
+      distance = 8;
+      trial = 0;
+      last_target = 99;
+      misses = 0;
+      while (trial < 30 && (trial < 9 || covered.size() < 5)) begin
+        int prior;
+        int target;
+        int offset;
+        longint request_cycle;
+        longint pop_cycle;
+        int relative;
+        int want;
+        string where;
+
+        // the next edge still missing from -2 to 2, then one either side
+        target = 3 - trial % 7;
+        for (int candidate = 2; candidate >= -2; candidate--) begin
+          if (!covered.exists(candidate)) begin
+            target = candidate;
+          end
+        end
+        // The distance from the request to the take edge moves with the phase of the
+        // clocks, so a target missed before is aimed one edge either side in turn.
+        misses = target == last_target ? misses + 1 : 0;
+        last_target = target;
+        prior = trial % 3;
+        offset = distance + target + (misses % 3 == 1 ? -1 : misses % 3 == 2 ? 1 : 0);
+        offset = offset < 2 ? 2 : offset;
+        fill_map_fifo("small_64x16", prior);
+        load_case("w64");
+        configure(MEASURE);
+        map_out_force = 0;
+        pop_cycle = -1;
+        fork
+          run_pass(MEASURE, $sformatf(", one pop %0d cycles after the START request", offset));
+          begin
+            wait (cfg_req === 1'b1 && pass_armed);
+            @(negedge pix_clk);
+            request_cycle = pix_cycle;
+            pop_cycle = pix_cycle + offset;
+            pop_at(pop_cycle);
+            wait (ready_seen);
+            @(negedge pix_clk);
+            map_out_force = 1;
+          end
+        join
+        distance = int'(command_cycle - request_cycle);
+        relative = int'(pop_cycle - command_cycle);
+        want = prior + (relative < 0 ? 2 : 1);
+        where = $sformatf("measure command %0d edges after a pop, %0d beats taken before", -relative, prior);
+        $display("map_drop_edge: pop %0d edges after the take edge, %0d beats taken before: %0d of 8 beats of the earlier map seen",
+                 relative, prior, old_index);
+        expect_old_beats(where, want);
+        expect_map_held(where, 1'b0);
+        if (relative >= -2 && relative <= 2) begin
+          covered[relative] = 1;
+        end
+
+        // the next map leaves whole and alone
+        map_out_force = -1;
+        run_pass(ENCODE, ", after a drop on a pop");
+        trial++;
+      end
+      for (int relative = -2; relative <= 2; relative++) begin
+        if (!covered.exists(relative)) begin
+          fail($sformatf("map_drop_edge: no command was taken %0d edges from a pop", relative));
+        end
+      end
+    endtask
+
+    // A photo's encode pass ends with its whole map held by the sink. The next photo's
+    // measure START is accepted and drops all but the presented beat. The sink is let go
+    // during the measure pass, after it, after a refused encode START, or a few reg_clk
+    // cycles either side of the encode START. While MAP_HELD reads 1 an encode START is
+    // refused with CMD_ERR, and the next map must be exact with no stale beat ahead of it.
+    task test_map_held();
+      int refusals_seen;
+      int acceptances_seen;
+      refusals_seen = 0;
+      acceptances_seen = 0;
+      for (int variant = 0; variant < 3; variant++) begin
+        string where;
+        int prior;
+        prior = variant == 2 ? 3 : 0;
+        fill_map_fifo("small_64x16", prior);
+        where = $sformatf("map_held variant %0d", variant);
+        expect_map_held({where, ", after DONE with the map held"}, 1'b1);
+        reg_write(ADDR_STATUS, 32'h40);
+        expect_map_held({where, ", after a write of 1 to MAP_HELD"}, 1'b1);
+
+        load_case("w64");
+        configure(MEASURE);
+        if (variant == 0) begin
+          // let go in the measure pass
+          fork
+            run_pass(MEASURE, ", sink let go in the pass");
+            begin
+              wait (ready_seen);
+              repeat (50) @(posedge pix_clk);
+              @(negedge pix_clk);
+              map_out_force = 1;
+            end
+          join
+          expect_old_beats({where, ", sink let go in the measure pass"}, prior + 1);
+          wait_map_free(where);
+        end else begin
+          run_pass(MEASURE, ", sink held");
+          expect_map_held({where, ", after the measure pass with the sink held"}, 1'b1);
+          configure(ENCODE);
+          if (variant == 1) begin
+            expect_encode_refused(where);
+            @(negedge pix_clk);
+            map_out_force = 1;
+            wait_map_free(where);
+          end else if (variant == 2) begin
+            @(negedge pix_clk);
+            map_out_force = 1;
+            wait_map_free(where);
+          end
+          expect_old_beats(where, prior + 1);
+        end
+
+        // the next photo's map
+        map_out_force = -1;
+        configure(ENCODE);
+        run_pass(ENCODE, ", after the held beat left");
+        run_pass(VERIFY, ", after the held beat left");
+      end
+
+      // The sink takes the held beat from three reg_clk cycles before to three after the
+      // request of the encode START. A refused START is written again once MAP_HELD
+      // reads 0, and the map that follows must be exact.
+      for (int lead = -3; lead <= 3; lead++) begin
+        string where;
+        int refused;
+        fill_map_fifo("small_64x16", 0);
+        where = $sformatf("map_held, held beat taken %0d reg_clk cycles after the encode START request", lead);
+        load_case("w64");
+        configure(MEASURE);
+        run_pass(MEASURE, ", sink held");
+        configure(ENCODE);
+        map_out_force = 0;
+        refused = encode_refusals;
+        if (lead < 0) begin
+          @(negedge pix_clk);
+          pop_at(pix_cycle + 2);
+          map_out_force = -1;
+          repeat (-lead) @(posedge reg_clk);
+          run_pass(ENCODE, ", held beat taken before the START", -1, 0, 1'b0, 1'b1);
+        end else begin
+          fork
+            run_pass(ENCODE, ", held beat taken after the START request", -1, 0, 1'b0, 1'b1);
+            begin
+              wait (pass_armed && cfg_req === 1'b1 && cfg_addr == ADDR_CTRL);
+              repeat (lead) @(posedge reg_clk);
+              @(negedge pix_clk);
+              pop_at(pix_cycle + 2);
+              map_out_force = -1;
+            end
+          join
+        end
+        map_out_force = -1;
+        $display("%s: START %s", where, encode_refusals > refused ? "refused, then written again" : "accepted");
+        if (encode_refusals > refused) begin
+          refusals_seen++;
+        end else begin
+          acceptances_seen++;
+        end
+        expect_old_beats(where, 1);
+        run_pass(VERIFY, ", after the held beat left");
+      end
+      if (refusals_seen == 0 || acceptances_seen == 0) begin
+        fail($sformatf("map_held: around the encode START, %0d refusals and %0d acceptances; both were to be seen", refusals_seen, acceptances_seen));
+      end
+    endtask
+
+    // The sink holds map_out low from the last map row of the workload's encode pass
+    // until 300 cycles after its last pixel beat. The verify START follows DONE at once,
+    // so the command is taken with the last row still waiting, and every beat must
+    // still leave. In the second round the sink takes only three beats in the verify
+    // pass, and the next photo's measure START drops all but the presented one.
+    task test_map_verify_tail();
+      for (int round = 0; round < 2; round++) begin
+        string where;
+        int waiting;
+        int verify_taken;
+        where = $sformatf("map_verify_tail round %0d", round);
+        load_case("workload");
+        clear_injections();
+        set_gaps(0);
+        configure(ENCODE);
+        map_out_force = -1;
+        map_out_hold_map_from = map_beats - map_beats_per_row;
+        waiting = -1;
+        verify_taken = -1;
+        fork
+          begin
+            bit done;
+            start_pass(ENCODE);
+            wait_done(ENCODE, done);
+            if (!done) begin
+              finish_run();
+            end
+            model_results(ENCODE, 5'h0);
+            run_pass(VERIFY, ", verify START at DONE of the encode pass");
+          end
+          begin
+            wait (pass_armed && pass_kind == ENCODE);
+            wait (last_seen);
+            repeat (300) @(posedge pix_clk);
+            @(negedge pix_clk);
+            if (!(pass_armed && pass_kind == VERIFY && ready_seen)) begin
+              fail($sformatf("%s: verify command not yet taken 300 cycles after the last encode beat", where));
+            end
+            waiting = old_limit - old_index;
+            if (round == 0) begin
+              map_out_force = 1;
+            end else begin
+              map_out_force = 0;
+              pop_beats(3);
+            end
+            verify_taken = old_index;
+          end
+        join
+        $display("%s: %0d of %0d map beats still waiting when the sink was let go in the verify pass, %0d seen in all",
+                 where, waiting, old_limit, old_index);
+        if (waiting < 7) begin
+          fail($sformatf("%s: only %0d map beats waited for the verify pass", where, waiting));
+        end
+        if (round == 0) begin
+          expect_old_beats(where, complete_beats);
+        end else begin
+          expect_old_beats({where, ", three beats taken in the verify pass"}, complete_beats - waiting + 3, complete_beats);
+
+          // the next photo: its measure command drops the rest but the presented beat
+          load_case("w64");
+          configure(MEASURE);
+          run_pass(MEASURE, ", beats of the last photo waiting");
+          map_out_force = 1;
+          expect_old_beats({where, ", after the next measure pass"}, complete_beats - waiting + 4);
+          wait_map_free(where);
+          map_out_force = -1;
+          configure(ENCODE);
+          run_pass(ENCODE, ", after the last photo's beats");
+        end
+        map_out_force = -1;
+        clear_injections();
+      end
+    endtask
+
+    // Pixel resets with a held beat and near a command's take edge, and commands back
+    // to back with a beat held
+    task test_map_drop_reset();
+      logic [31:0] value;
+
+      // held beat present: in the measure pass, and once it has ended
+      for (int variant = 0; variant < 2; variant++) begin
+        string where;
+        where = $sformatf("map_drop_reset variant %0d", variant);
+        fill_map_fifo("small_64x16", 1);
+        load_case("w64");
+        configure(MEASURE);
+        if (variant == 0) begin
+          start_pass(MEASURE);
+          wait (hdr_index >= beats / 2);
+          #(random_below(pix_period_ps));
+          apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
+          model_abort();
+        end else begin
+          run_pass(MEASURE, ", sink held");
+          @(negedge pix_clk);
+          #(random_below(pix_period_ps));
+          apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
+        end
+        pass_armed = 1'b0;
+        stop_streams();
+        map_out_force = 1;
+        repeat (6) @(posedge reg_clk);
+        check_registers({where, ", after pix_rst_n with a held beat"});
+        expect_map_held(where, 1'b0);
+        expect_old_beats(where, old_index);
+        if (old_index > 2) begin
+          fail($sformatf("%s: %0d beats of the earlier map seen, at most 2", where, old_index));
+        end
+        reg_write(ADDR_STATUS, 32'hA);
+        map_out_force = -1;
+        configure(ENCODE);
+        run_pass(ENCODE, ", after pix_rst_n with a held beat");
+      end
+
+      // pix_rst_n falls 0 to 19 pix_clk cycles after the measure START request, across
+      // the take edge, with the sink held or always ready. The command or its pass is
+      // dropped with ABORT either way, and nothing of the earlier map leaves after the
+      // reset.
+      for (int step = 0; step < 20; step++) begin
+        string where;
+        int seen;
+        where = $sformatf("pix_rst_n %0d pix_clk cycles after a measure START request", step);
+        fill_map_fifo("small_64x16", 0);
+        load_case("w64");
+        configure(MEASURE);
+        reg_write(ADDR_STATUS, 32'hE);
+        map_out_force = step % 2;
+        fork
+          start_pass(MEASURE);
+          begin
+            wait (pass_armed && cfg_req === 1'b1 && cfg_addr == ADDR_CTRL);
+            repeat (step) @(posedge pix_clk);
+            #(random_below(pix_period_ps));
+            apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
+          end
+        join
+        model_abort();
+        pass_armed = 1'b0;
+        stop_streams();
+        seen = old_index;
+        map_out_force = 1;
+        repeat (8) @(posedge reg_clk);
+        reg_read(ADDR_STATUS, value);
+        check_equal({where, ", STATUS"}, value, model[2]);
+        expect_map_held(where, 1'b0);
+        expect_old_beats(where, seen);
+        $display("%s: command %s, %0d beats of the earlier map seen", where, ready_seen ? "taken" : "dropped", seen);
+        reg_write(ADDR_STATUS, 32'hA);
+        map_out_force = -1;
+        configure(ENCODE);
+        run_pass(ENCODE, ", after pix_rst_n near a command");
+      end
+
+      // measure, verify and measure again with a beat held, then the sink is let go
+      fill_map_fifo("small_64x16", 2);
+      load_case("w64");
+      configure(MEASURE);
+      run_pass(MEASURE, ", back to back, sink held");
+      expect_old_beats("after the first measure command", 2, 3);
+      configure(VERIFY);
+      run_pass(VERIFY, ", back to back, sink held");
+      configure(MEASURE);
+      run_pass(MEASURE, ", back to back again, sink held");
+      expect_map_held("after measure, verify and measure with a beat held", 1'b1);
+      @(negedge pix_clk);
+      map_out_force = 1;
+      expect_old_beats("back-to-back commands, sink let go", 3);
+      wait_map_free("back-to-back commands");
+      map_out_force = -1;
+      configure(ENCODE);
+      run_pass(ENCODE, ", after back-to-back commands");
+      run_pass(VERIFY, ", after back-to-back commands");
+      check_registers("after the pixel resets and back-to-back commands");
+    endtask
+
+
+    // MAP_HELD after a register-side reset, read and written in the first cycles that
+    // serve an access: it reads 0 up to the third edge after the register side leaves
+    // reset, with or without a beat held, and an encode START there sees it as 0.
+    task test_map_held_reg_reset();
+      logic [31:0] value;
+      bit ok;
+      for (int variant = 0; variant < 2; variant++) begin
+        string where;
+        where = variant == 0 ? "first STATUS read after reg_rst_n, nothing held" : "first STATUS read after reg_rst_n, a beat held";
+        if (variant == 1) begin
+          fill_map_fifo("small_64x16", 0);
+        end
+        apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
+        model_reset();
+        cfg_access(1'b0, ADDR_STATUS, 32'h0, value, ok, 6);
+        if (!ok) begin
+          fail({where, ": not served"});
+        end
+        check_equal({where, ", STATUS"}, value, model[2]);
+        $display("%s: MAP_HELD %b on reg_clk edge %0d after the pin rose", where, map_held_seen,
+                 reg_edge_number(reg_reset_high_ps, access_ack_ps));
+        if (map_held_seen !== 1'b0) begin
+          fail($sformatf("%s: MAP_HELD reads %b, STATUS is cleared by reg_rst_n", where, map_held_seen));
+        end
+        repeat (4) @(posedge reg_clk);
+        expect_map_held({where, ", four cycles later"}, variant == 1);
+        map_out_force = 1;
+        wait_map_free(where);
+        map_out_force = -1;
+      end
+
+      // an encode START as the first access after reg_rst_n, nothing held: the default
+      // 64 x 64 frame starts, and a pixel reset then drops it
+      apply_reset(1'b0, 1'b1, 0, reg_reset_min_ps());
+      model_reset();
+      cfg_access(1'b1, ADDR_CTRL, CTRL_START | ENCODE, value, ok, 6);
+      if (!ok) begin
+        fail("encode START as the first access after reg_rst_n: not served");
+      end
+      map_held_at_write = map_held_allowed(access_ack_ps) == 2'b10;
+      model_write(ADDR_CTRL, CTRL_START | ENCODE);
+      reg_read(ADDR_STATUS, value);
+      check_equal("encode START as the first access after reg_rst_n, nothing held, STATUS", value, model[2]);
+      apply_reset(1'b1, 1'b0, pix_reset_min_ps(), 0);
+      if (model_busy()) begin
+        model_abort();
+      end
+      repeat (6) @(posedge reg_clk);
+      check_registers("after the encode START behind reg_rst_n");
+      reg_write(ADDR_STATUS, 32'hE);
+      load_case("w64");
+      run_case("w64", MEASURE, pass_rate);
+    endtask
+
   endclass
 
   gmc_tb_procedures run;
@@ -2482,6 +3209,22 @@
     rate_report = 1'b0;
     encode_stalls = 0;
     map_out_period = 0;
+    old_index = 0;
+    old_limit = 0;
+    old_beats_per_row = 1;
+    old_drop_pending = 1'b0;
+    map_complete = 1'b0;
+    ready_seen = 1'b0;
+    command_cycle = -1;
+    map_out_force = -1;
+    map_out_pop_cycle = -1;
+    held_reset_edges = 0;
+    map_held_seen = 1'b0;
+    map_held_at_write = 1'b0;
+    encode_refusals = 0;
+    for (int i = 0; i < HELD_SAMPLES; i++) begin
+      held_edge[i] = -1;
+    end
     first_beat_cycle = -1;
     last_beat_cycle = -1;
     pixel_offer_cycle = -1;
@@ -2555,6 +3298,11 @@
       "map_late": run.test_map_late();
       "frame_end_sweep": run.test_frame_end_sweep();
       "status_phase": run.test_status_phase();
+      "map_drop_edge": run.test_map_drop_edge();
+      "map_held": run.test_map_held();
+      "map_verify_tail": run.test_map_verify_tail();
+      "map_drop_reset": run.test_map_drop_reset();
+      "map_held_reg_reset": run.test_map_held_reg_reset();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
