--- tb/d2d_tb_pkg.sv
+++ tb/d2d_tb_pkg.sv
@@ -485,6 +485,29 @@
   int check_from [MODULES];
   logic [23:0] far_count_log [MODULES][512];
 
+  // far die settings of the map switch runs
+  bit far_done_held [MODULES];
+  logic [15:0] far_done_from [MODULES];
+  bit far_map_pending [MODULES];
+  logic [15:0] far_map_frame [MODULES];
+  logic [9:0] far_map_next [MODULES];
+  bit far_rx_armed [MODULES];
+  logic [15:0] far_rx_arm_frame [MODULES];
+  logic [9:0] far_rx_map_shadow [MODULES];
+  logic [7:0] far_rx_arm_slot [MODULES];
+  byte b2f_next [MODULES][20];
+  bit b2f_next_pending [MODULES];
+  logic [15:0] b2f_next_frame [MODULES];
+
+  // lanes of the far die's received traffic words, and the capture cycles of slot 9 of the
+  // far DONE groups
+  bit lanes_watched [MODULES];
+  logic [15:0] watch_first [MODULES];
+  logic [15:0] watch_last [MODULES];
+  int watch_words [MODULES];
+  int watch_blank [MODULES];
+  int done_group_labels [MODULES][$];
+
   // stream ports
   int tx_phase [MODULES];
   int st_valid_pct [MODULES];
@@ -565,6 +588,24 @@
     train_ack_label[m] = 0;
     far_traffic_label[m] = 0;
     tx_traffic_label[m] = 0;
+    far_done_held[m] = 0;
+    far_done_from[m] = '0;
+    far_map_pending[m] = 0;
+    far_map_frame[m] = '0;
+    far_map_next[m] = NO_FAILURE;
+    far_rx_armed[m] = 0;
+    far_rx_arm_frame[m] = '0;
+    far_rx_map_shadow[m] = NO_FAILURE;
+    far_rx_arm_slot[m] = '0;
+    for (int p = 0; p < 20; p++) b2f_next[m][p] = GOOD;
+    b2f_next_pending[m] = 0;
+    b2f_next_frame[m] = '0;
+    lanes_watched[m] = 0;
+    watch_first[m] = '0;
+    watch_last[m] = '0;
+    watch_words[m] = 0;
+    watch_blank[m] = 0;
+    done_group_labels[m].delete();
   endfunction
 
   function automatic void reset_port_model(int m);
--- tb/far_die.sv
+++ tb/far_die.sv
@@ -29,6 +29,8 @@
   bit last_flag;
   rx_word_t launched;
   bit launched_live;
+  logic [9:0] info_map;
+  bit map_sent;
 
   // receive training state
   bit rx_done;
@@ -85,6 +87,11 @@
 
   function automatic void transmit_frame_start();
     fire_rx_arms(M, frame);
+    if (far_map_pending[M] && frame_reached(frame, far_map_frame[M])) begin
+      map_sent = 1;
+      far_map_pending[M] = 0;
+    end
+    info_map = map_sent ? far_map_next[M] : far_rx_map[M];
     if (far_arm_bits[M] != '0 && frame_reached(frame, far_arm_frame[M])) begin
       if (far_arm_bits[M][ARM_TX_SWAP]) far_bank[M] ^= 1;
       if (far_arm_bits[M][ARM_TX_MAP]) far_tx_map[M] = far_tx_map_shadow[M];
@@ -102,7 +109,7 @@
       return;
     end
     if (done_flag) done_frames++;
-    if (rx_done && !done_flag) begin
+    if (rx_done && !done_flag && !(far_done_held[M] && !frame_reached(frame, far_done_from[M]))) begin
       done_flag = 1;
       far_done_label[M] = far_edge_label[M];
     end
@@ -144,8 +151,9 @@
     launched_live = 0;
     case (far_tx_state[M])
       FT_PATTERN: begin
-        lanes = pattern_lanes(slot, info_word(frame, done_flag, last_flag, done_flag ? far_rx_map[M] : NO_FAILURE));
+        lanes = pattern_lanes(slot, info_word(frame, done_flag, last_flag, done_flag ? info_map : NO_FAILURE));
         ctl = control_bits(slot == 8'd0, slot[0]);
+        if (done_flag && slot[3:0] == 4'd9) done_group_labels[M].push_back(far_edge_label[M] + 1);
       end
       FT_TRAFFIC: begin
         valid = rand_below(RNG_FAR + M, 100) < far_valid_pct[M];
@@ -188,6 +196,8 @@
     done_frames = 0;
     last_flag = 0;
     launched_live = 0;
+    info_map = NO_FAILURE;
+    map_sent = 0;
     edge_ps = 0;
     wait (clocks_ready);
     forever begin
@@ -244,6 +254,8 @@
     far_traffic_label[M] = 0;
     tx_traffic_label[M] = 0;
     block_done_label[M] = 0;
+    done_group_labels[M].delete();
+    map_sent = 0;
     restart_tx = 1;
   endfunction
 
@@ -381,6 +393,31 @@
     count_check(CK_FAR_MARKS);
   endfunction
 
+  // the lanes that carry a word are those not driven 0, so a word of zero segments shows none
+  function automatic void watch_lanes(logic [287:0] data);
+    logic [17:0] good;
+    logic [17:0] seen;
+    logic [17:0] expected;
+    if (!lanes_watched[M] || !frame_reached(rx_frame, watch_first[M]) || frame_reached(rx_frame, watch_last[M] + 16'd1)) return;
+    for (int p = 0; p < LANES; p++) begin
+      good[p] = b2f_fault[M][p] == GOOD;
+      seen[p] = data[16*p +: 16] !== 16'h0000;
+    end
+    expected = '0;
+    for (int l = 0; l < 16; l++) expected[physical_of(l, far_rx_map[M])] = 1'b1;
+    if ((seen & good) == '0) begin
+      watch_blank[M]++;
+      return;
+    end
+    watch_words[M]++;
+    if ((seen & good) != (expected & good)) begin
+      fail($sformatf("module %0d: word of slot %0d frame %0d received on lanes %05h, expected lanes %05h of map %03h",
+                     M, rx_slot, rx_frame, seen & good, expected & good, far_rx_map[M]));
+    end else begin
+      checked("far die words on the expected lanes");
+    end
+  endfunction
+
   function automatic void follow_traffic(logic [3:0] ctl);
     rx_slot++;
     if (rx_slot == 8'd0) rx_frame++;
@@ -442,6 +479,10 @@
     label = core_label;
     data = phy_tx_data;
     ctl = phy_tx_ctl;
+    if (b2f_next_pending[M] && far_rx_state[M] == FR_TRAFFIC && rx_slot == 8'd255 && frame_reached(rx_frame + 16'd1, b2f_next_frame[M])) begin
+      for (int p = 0; p < 20; p++) b2f_fault[M][p] = b2f_next[M][p];
+      b2f_next_pending[M] = 0;
+    end
     for (int p = 0; p < LANES; p++) data[16*p +: 16] = fault_lane(data[16*p +: 16], b2f_fault[M][p]);
     for (int t = 0; t < 2; t++) ctl[2*t +: 2] = fault_track(ctl[2*t +: 2], b2f_fault[M][LANES + t]);
 
@@ -459,6 +500,15 @@
       FR_TRAFFIC: follow_traffic(ctl);
       default: ;
     endcase
+
+    // receive map switch of the far die, at its receive slot 0
+    if (far_rx_state[M] == FR_TRAFFIC) begin
+      if (far_rx_armed[M] && rx_slot == far_rx_arm_slot[M] && frame_reached(rx_frame, far_rx_arm_frame[M])) begin
+        far_rx_map[M] = far_rx_map_shadow[M];
+        far_rx_armed[M] = 0;
+      end
+      watch_lanes(data);
+    end
     previous = data;
   end
 
--- tb/d2d_adapter_tb.sv
+++ tb/d2d_adapter_tb.sv
@@ -226,7 +226,11 @@
     #(0.1);
     mesh_e_in = east;
     mesh_w_in = west;
+`ifdef SCAN_HELD
+    scan_in = '0;
+`else
     scan_in = {25'(rand32(RNG_MESH)), rand32(RNG_MESH)};
+`endif
   end
 
   // register access
@@ -2129,6 +2133,286 @@
     require("status reads during training", 3 * 16);
   endtask
 
+  // transmit map switches against training's reloads, on module 0
+  // The far die's DONE is held to a chosen frame, so that the first frame of traffic is known
+  // when the switch is armed. Module 0's forwarded edge is clear of the core edges, so that the
+  // delays below are exact.
+  localparam int MAP_PHASE_PS = 400;
+
+  // far count less the top's count, which ends a far DONE group in the cycle in which the
+  // partition takes slot 0 of a transmit frame, the group being slots 0 to 9 of a far frame
+  localparam int MAP_FAR_OFFSET = 11;
+
+  // capture of a group's slot-9 word to the cycle in which the partition reads its DONE
+  localparam int GROUP_READ_DELAY = 4;
+
+  // top port to the partition's training, for the word of slot 0
+  localparam int SLOT_ZERO_DELAY = 2;
+
+  // register port's first sample of a write to the cycle in which the module takes it
+  localparam int MAP_WRITE_TAKEN = 23;
+
+  localparam logic [9:0] MAP_NEW = {5'(NONE), 5'd6};
+  localparam logic [9:0] MAP_FAR = {5'(NONE), 5'd11};
+
+  // far DONE held for eight frames, clear of the block's own DONE
+  localparam int MAP_HOLD_FRAMES = 8;
+
+  logic [15:0] map_last_frame;
+
+  // cycle in which the partition's training takes slot 0 of a frame
+  function automatic int slot_zero_label(logic [15:0] frame);
+    return top_label_of(frame) + SLOT_ZERO_DELAY;
+  endfunction
+
+  // cycle in which the partition reads the DONE of a far group, from the capture of its slot 9
+  function automatic bit reload_at(int m, int label);
+    for (int i = 0; i < done_group_labels[m].size(); i++) if (done_group_labels[m][i] + GROUP_READ_DELAY == label) return 1;
+    return 0;
+  endfunction
+
+  // far frame start, to the capture of slot 9 and the read of the first group's DONE, which the
+  // training sees a cycle later at a slot 0
+  function automatic logic [15:0] last_frame_of(logic [15:0] done_frame);
+    int seen;
+    seen = far_label_of(0, done_frame) + 10 + GROUP_READ_DELAY + 1;
+    return top_frame(seen - SLOT_ZERO_DELAY - 1) + 16'd1;
+  endfunction
+
+  // training of module 0 with the far DONE held back to a frame, and the last pattern frame
+  // that follows from it
+  task automatic map_start(int hold_frames);
+    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
+    phase_ps[0] = MAP_PHASE_PS;
+    bring_up();
+    set_far_offset(0, MAP_FAR_OFFSET);
+    cycles(4);
+    far_done_held[0] = 1;
+    far_done_from[0] = far_frame[0] + 16'(hold_frames);
+    start_training(8'h01, 8'h01);
+    map_last_frame = last_frame_of(far_done_from[0]);
+  endtask
+
+  // the far die's new receive map from a frame of its count
+  function automatic void far_switch(logic [15:0] frame, logic [9:0] map);
+    far_rx_armed[0] = 1;
+    far_rx_arm_frame[0] = frame;
+    far_rx_map_shadow[0] = map;
+  endfunction
+
+  function automatic void watch(logic [15:0] first, logic [15:0] last);
+    lanes_watched[0] = 1;
+    watch_first[0] = first;
+    watch_last[0] = last;
+    watch_words[0] = 0;
+    watch_blank[0] = 0;
+  endfunction
+
+  // every word of the watched frames seen, and the first frame of traffic where it was planned
+  task automatic map_finish(logic [15:0] first_traffic, int frames, logic [9:0] map, string what);
+    wait_trained(8'h01, 8000);
+    while (!frame_reached(top_frame(core_label - 40), watch_last[0] + 16'd1)) @(posedge core_clk);
+    if (top_frame(tx_traffic_label[0] + 4) != first_traffic) begin
+      fail($sformatf("module 0: first frame of traffic %0d, planned %0d", top_frame(tx_traffic_label[0] + 4), first_traffic));
+    end
+    if (watch_words[0] + watch_blank[0] != 256 * frames) begin
+      fail($sformatf("module 0: %0d words of %0d frames seen at the far die", watch_words[0] + watch_blank[0], frames));
+    end
+    if (watch_blank[0] > 2) fail($sformatf("module 0: %0d words of zero segments", watch_blank[0]));
+    expect_module(0, TX_MAP, {22'b0, map}, 32'h3FF, what);
+    expect_module(0, EVENTS, 32'h00, 32'h1F, what);
+    expect_arm(0, 4'b0000, arm_frame[0], what);
+  endtask
+
+  // a. armed for the first frame of traffic, with the last reload in its slot-0 cycle
+  task automatic run_map_first();
+    logic [15:0] first;
+    map_start(MAP_HOLD_FRAMES);
+    first = map_last_frame + 16'd1;
+    write_map(0, TX, {1'b0, MAP_NEW});
+    arm(0, first, 4'b0100);
+    far_switch(first, MAP_NEW);
+    watch(first, first + 16'd1);
+    map_finish(first, 2, MAP_NEW, "after a switch for the first frame of traffic");
+    if (!reload_at(0, slot_zero_label(first))) begin
+      fail($sformatf("module 0: no far DONE group read in cycle %0d, the slot-0 cycle of frame %0d", slot_zero_label(first), first));
+    end
+    checked("reloads in the slot-0 cycle of the switch");
+    require("far die words on the expected lanes", 500);
+  endtask
+
+  // b. armed for the last pattern frame
+  task automatic run_map_earlier();
+    logic [15:0] first;
+    map_start(MAP_HOLD_FRAMES);
+    first = map_last_frame + 16'd1;
+    write_map(0, TX, {1'b0, MAP_NEW});
+    arm(0, map_last_frame, 4'b0100);
+    far_switch(first, MAP_NEW);
+    watch(first, first + 16'd1);
+    map_finish(first, 2, MAP_NEW, "after a switch for the last pattern frame");
+    require("far die words on the expected lanes", 500);
+  endtask
+
+  // c. armed for the second frame of traffic
+  task automatic run_map_later();
+    logic [15:0] first;
+    map_start(MAP_HOLD_FRAMES);
+    first = map_last_frame + 16'd1;
+    write_map(0, TX, {1'b0, MAP_NEW});
+    arm(0, first + 16'd1, 4'b0100);
+    far_switch(first + 16'd1, MAP_NEW);
+    watch(first, first + 16'd1);
+    map_finish(first, 2, MAP_NEW, "after a switch for the second frame of traffic");
+    require("far die words on the expected lanes", 500);
+  endtask
+
+  // edge of the register clock that starts a write, so that the module takes it in a given
+  // cycle, with the first sample of the request clear of the core edges
+  function automatic longint write_edge_for(int label);
+    longint start;
+    longint sample;
+    longint phase;
+    start = next_reg_edge(edge_time(label - MAP_WRITE_TAKEN) - 30000);
+    for (int i = 0; i < 6; i++) begin
+      sample = start + 10000;
+      phase = (sample - t0_ps) % longint'(period_ps);
+      if (label_at(sample) + MAP_WRITE_TAKEN == label && phase >= 150 && phase <= period_ps - 150) return start;
+      start += 10000;
+    end
+    return 0;
+  endfunction
+
+  // d. a cancel taken in the cycle of the last reload
+  // The far die sends a new receive map from the far frame whose first group is read in the
+  // slot-0 cycle of the first frame of traffic, so that only that reload loads it, and the map
+  // serves the words from slot 1 of that frame, because the map is read for slot 0 before the
+  // reload takes effect. The release
+  // frame of the far DONE moves slot 0 by about 1.5 cycles a frame against the register clock,
+  // and the first one that a write can meet is taken.
+  task automatic run_map_cancel();
+    logic [15:0] first;
+    logic [15:0] done_frame;
+    longint reg_edge;
+    int target;
+    map_start(MAP_HOLD_FRAMES);
+    done_frame = far_done_from[0];
+    reg_edge = 0;
+    for (int k = 0; k < 16 && reg_edge == 0; k++) begin
+      far_done_from[0] = done_frame + 16'(k);
+      map_last_frame = last_frame_of(far_done_from[0]);
+      target = slot_zero_label(map_last_frame + 16'd1);
+      reg_edge = write_edge_for(target);
+    end
+    if (reg_edge == 0) fail("the bench found no register clock edge for the cancel");
+    first = map_last_frame + 16'd1;
+    far_map_pending[0] = 1;
+    far_map_frame[0] = far_done_from[0] + 16'd2;
+    far_map_next[0] = MAP_FAR;
+    far_switch(first, MAP_FAR);
+    far_rx_arm_slot[0] = 8'd1;
+    fork
+      begin
+        while (core_label < top_label_of(first) - 1) @(posedge core_clk);
+        #(0.2);
+        tx_map[0] = MAP_FAR;
+      end
+    join_none
+    write_map(0, TX, {1'b0, MAP_NEW});
+    arm(0, first + 16'd1, 4'b0100);
+    watch(first, first + 16'd2);
+    if (now_ps() > reg_edge - 5000) fail("the bench planned the cancel too close");
+    while (now_ps() < reg_edge - 5000) @(posedge core_clk);
+    arm(0, first + 16'd1, 4'b0000);
+    map_finish(first, 3, MAP_FAR, "after a cancel in the cycle of a reload");
+    if (!reload_at(0, target)) fail($sformatf("module 0: no far DONE group read in cycle %0d, the slot-0 cycle of frame %0d", target, first));
+    if (done_group_labels[0].size() < 4) fail("module 0: too few far DONE groups");
+    checked("cancels in the cycle of a reload");
+    require("far die words on the expected lanes", 750);
+  endtask
+
+  // e. a training start with a switch armed, and one after a switch
+  // The armed switch fires in the new training's pattern, and the far DONE groups read after it
+  // leave the map alone. A switch committed before the next start holds off none of its reloads.
+  localparam logic [9:0] MAP_SECOND = {5'd14, 5'd3};
+
+  task automatic run_map_retrain();
+    logic [15:0] frame;
+    int committed;
+    bit later;
+    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
+    phase_ps[0] = MAP_PHASE_PS;
+    bring_up();
+    set_far_offset(0, rand_below(RNG_TEST, 256));
+    start_training(8'h01, 8'h01);
+    wait_trained(8'h01, 6000);
+    cycles(100);
+
+    write_map(0, TX, {1'b0, MAP_NEW});
+    frame = top_frame_after(access_span(2) + 300);
+    arm(0, frame, 4'b0100);
+    far_switch(frame, MAP_NEW);
+    start_training(8'h01, 8'h01);
+    watch(frame, frame + 16'd40);
+    wait_trained(8'h01, 6000);
+    committed = top_label_of(frame) + SLOT_ZERO_DELAY;
+    if (top_frame(tx_traffic_label[0] + 4) - frame < 16'd2) fail("module 0: the switch did not fire in the pattern");
+    later = 0;
+    for (int i = 0; i < done_group_labels[0].size(); i++) if (done_group_labels[0][i] + GROUP_READ_DELAY > committed) later = 1;
+    if (!later) fail("module 0: no far DONE group read after the switch");
+    cycles(600);
+    lanes_watched[0] = 0;
+    expect_module(0, TX_MAP, {22'b0, MAP_NEW}, 32'h3FF, "TX_MAP after a switch armed across a training start");
+    expect_arm(0, 4'b0000, frame, "ARM after a switch armed across a training start");
+    checked("switches armed across a training start");
+
+    write_map(0, TX, {1'b0, MAP_SECOND});
+    frame = top_frame_after(access_span(2) + 100);
+    arm(0, frame, 4'b0100);
+    far_switch(frame, MAP_SECOND);
+    watch(frame - 16'd1, frame + 16'd1);
+    wait_arms(8'h01);
+    while (!frame_reached(top_frame(core_label - 40), frame + 16'd2)) @(posedge core_clk);
+    lanes_watched[0] = 0;
+    start_training(8'h01, 8'h01);
+    watch(top_frame(core_label), top_frame(core_label) + 16'd40);
+    wait_trained(8'h01, 6000);
+    cycles(600);
+    lanes_watched[0] = 0;
+    expect_module(0, TX_MAP, {22'b0, NO_FAILURE}, 32'h3FF, "TX_MAP after a training that followed a switch");
+    expect_module(0, EVENTS, 32'h00, 32'h1F, "EVENTS after the trainings");
+    checked("trainings after a switch");
+    require("far die words on the expected lanes", 1500);
+  endtask
+
+  // f. a repair under traffic, one lane failing from the frame of the switch
+  task automatic run_map_repair();
+    logic [15:0] frame;
+    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
+    bring_up();
+    set_far_offset(0, rand_below(RNG_TEST, 256));
+    start_training(8'h01, 8'h01);
+    wait_trained(8'h01, 6000);
+    cycles(100);
+    write_map(0, TX, {1'b0, MAP_NEW});
+    frame = top_frame_after(access_span(2) + 100);
+    arm(0, frame, 4'b0100);
+    far_switch(frame, MAP_NEW);
+    for (int p = 0; p < 20; p++) b2f_next[0][p] = failed_of(MAP_NEW)[p] ? NOISE : GOOD;
+    b2f_next_frame[0] = frame;
+    b2f_next_pending[0] = 1;
+    watch(frame - 16'd1, frame + 16'd1);
+    wait_arms(8'h01);
+    while (!frame_reached(top_frame(core_label - 40), frame + 16'd2)) @(posedge core_clk);
+    if (watch_words[0] + watch_blank[0] != 3 * 256) fail($sformatf("module 0: %0d words of 3 frames seen at the far die", watch_words[0] + watch_blank[0]));
+    if (b2f_next_pending[0]) fail("module 0: the lane did not fail");
+    expect_module(0, TX_MAP, {22'b0, MAP_NEW}, 32'h3FF, "TX_MAP after a repair under traffic");
+    expect_module(0, EVENTS, 32'h00, 32'h1F, "EVENTS after a repair under traffic");
+    expect_reg(REG_TRAIN_STATUS, 32'h0000_0001, 32'h00FF_FFFF, "TRAIN_STATUS after a repair under traffic");
+    checked("repairs under traffic");
+    require("far die words on the expected lanes", 760);
+  endtask
+
   // each run has a process of its own, because Verilator compiles one large process very slowly
   string test;
   bit test_ready = 0;
@@ -2143,7 +2427,8 @@
     init_models();
     $display("run %s, seed %0d, core period %0.3f ns", test, seed, period_ns);
     case (test)
-      "workload", "swaps", "repair", "training", "phase", "clock_faults", "control_tracks", "resets", "registers", "crossbar", "realigned_switches", "status_reads", "frames", "retrain_edge": test_ready = 1;
+      "workload", "swaps", "repair", "training", "phase", "clock_faults", "control_tracks", "resets", "registers", "crossbar", "realigned_switches", "status_reads", "frames", "retrain_edge",
+      "map_first", "map_earlier", "map_later", "map_cancel", "map_retrain", "map_repair": test_ready = 1;
       default: begin
         fail($sformatf("unknown test %s", test));
         finish_run();
@@ -2262,6 +2547,54 @@
       finish_run();
     end
   end
+
+  initial begin : map_first_run
+    wait (test_ready);
+    if (test == "map_first") begin
+      run_map_first();
+      finish_run();
+    end
+  end
+
+  initial begin : map_earlier_run
+    wait (test_ready);
+    if (test == "map_earlier") begin
+      run_map_earlier();
+      finish_run();
+    end
+  end
+
+  initial begin : map_later_run
+    wait (test_ready);
+    if (test == "map_later") begin
+      run_map_later();
+      finish_run();
+    end
+  end
+
+  initial begin : map_cancel_run
+    wait (test_ready);
+    if (test == "map_cancel") begin
+      run_map_cancel();
+      finish_run();
+    end
+  end
+
+  initial begin : map_retrain_run
+    wait (test_ready);
+    if (test == "map_retrain") begin
+      run_map_retrain();
+      finish_run();
+    end
+  end
+
+  initial begin : map_repair_run
+    wait (test_ready);
+    if (test == "map_repair") begin
+      run_map_repair();
+      finish_run();
+    end
+  end
 
   initial begin : watchdog
     real limit_us;
