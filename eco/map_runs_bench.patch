--- tb/d2d_adapter_tb.sv
+++ tb/d2d_adapter_tb.sv
@@ -2413,6 +2413,143 @@
     require("far die words on the expected lanes", 760);
   endtask
 
+  // g. the far die's information word changes after the module's transmit side is in traffic
+  // The far count is half a frame behind the map runs' offset, so the first group of the far
+  // die's LAST frame is read well after the last reload, in the first frame of traffic, and the
+  // module's receive side stays in the far map step for that whole frame. The far die's lane
+  // check keeps the trained map, because no transmit switch is armed and the module must keep it.
+  localparam int FAR_SWITCH_OFFSET = MAP_FAR_OFFSET - 128;
+
+  task automatic run_map_far_switch();
+    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
+    phase_ps[0] = MAP_PHASE_PS;
+    bring_up();
+    set_far_offset(0, FAR_SWITCH_OFFSET);
+    cycles(4);
+    far_done_held[0] = 1;
+    far_done_from[0] = far_frame[0] + 16'(MAP_HOLD_FRAMES);
+    start_training(8'h01, 8'h01);
+    far_switch_finish();
+  endtask
+
+  // the same far map change in a retraining of module 0 from traffic, after a released run
+  // The far count is loaded only once the far die restarts its pattern, because module 0 would
+  // count a jump in traffic as a slip.
+  task automatic far_switch_from_traffic();
+    start_training(8'h01, 8'h01);
+    set_far_offset(0, FAR_SWITCH_OFFSET);
+    cycles(4);
+    far_done_held[0] = 1;
+    far_done_from[0] = far_frame[0] + 16'(MAP_HOLD_FRAMES);
+    far_switch_finish();
+  endtask
+
+  task automatic far_switch_finish();
+    logic [15:0] first;
+    int read_label;
+    map_last_frame = last_frame_of(far_done_from[0]);
+    first = map_last_frame + 16'd1;
+    far_map_pending[0] = 1;
+    far_map_frame[0] = far_done_from[0] + 16'd2;
+    far_map_next[0] = MAP_FAR;
+    read_label = far_label_of(0, far_map_frame[0]) + 10 + GROUP_READ_DELAY;
+    if (read_label <= slot_zero_label(first) || top_frame(read_label) != first) begin
+      fail($sformatf("the bench planned the far map's first group for cycle %0d, outside frame %0d after cycle %0d",
+                     read_label, first, slot_zero_label(first)));
+    end
+    watch(first, first + 16'd1);
+    map_finish(first, 2, NO_FAILURE, "after a far map change in the first frame of traffic");
+    if (!reload_at(0, read_label)) fail($sformatf("module 0: no far DONE group read in cycle %0d, the first of the new far map", read_label));
+    checked("far map changes after the last reload");
+    require("far die words on the expected lanes", 500);
+  endtask
+
+  // cycle in which a transmit switch for a frame is committed, the top's slot 255 of the frame before
+  function automatic int commit_label(logic [15:0] frame);
+    return top_label_of(frame) - 1;
+  endfunction
+
+  // frames tried for a write taken in the cycle of a commitment
+  // A frame moves slot 0 by 1.4 ns against the register clock, so sixteen frames can all miss the
+  // cycle, and 64 cover every phase.
+  localparam int COMMIT_TRIES = 64;
+
+  // h. a cancel taken in the cycle in which a switch for the first frame of traffic is committed
+  // The cancel comes too late and the switch completes, so the write is made without the bench
+  // model's cancel, which would drop the model's switch.
+  task automatic run_map_cancel_commit();
+    logic [15:0] first;
+    logic [15:0] done_frame;
+    longint reg_edge;
+    int target;
+    map_start(MAP_HOLD_FRAMES);
+    done_frame = far_done_from[0];
+    reg_edge = 0;
+    for (int k = 0; k < COMMIT_TRIES && reg_edge == 0; k++) begin
+      far_done_from[0] = done_frame + 16'(k);
+      map_last_frame = last_frame_of(far_done_from[0]);
+      target = commit_label(map_last_frame + 16'd1);
+      reg_edge = write_edge_for(target);
+    end
+    if (reg_edge == 0) fail("the bench found no register clock edge for the cancel");
+    first = map_last_frame + 16'd1;
+    write_map(0, TX, {1'b0, MAP_NEW});
+    arm(0, first, 4'b0100);
+    far_switch(first, MAP_NEW);
+    watch(first, first + 16'd1);
+    if (now_ps() > reg_edge - 5000) fail("the bench planned the cancel too close");
+    while (now_ps() < reg_edge - 5000) @(posedge core_clk);
+    write_reg(module_reg(0, ARM), {12'b0, 4'b0000, first});
+    map_finish(first, 2, MAP_NEW, "after a cancel in the cycle of the commitment");
+    if (!reload_at(0, slot_zero_label(first))) begin
+      fail($sformatf("module 0: no far DONE group read in cycle %0d, the slot-0 cycle of frame %0d", slot_zero_label(first), first));
+    end
+    checked("cancels in the cycle of a commitment");
+    require("far die words on the expected lanes", 500);
+  endtask
+
+  // i. a training start taken in the cycle in which a switch under traffic is committed
+  // A TRAIN_START write reaches the partition's training in the cycle in which a module takes a
+  // register write. The switch still fires, and the new training's reloads load the far die's
+  // trained map over it.
+  task automatic run_map_train_commit();
+    logic [15:0] frame;
+    logic [15:0] earliest;
+    longint reg_edge;
+    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
+    phase_ps[0] = MAP_PHASE_PS;
+    bring_up();
+    set_far_offset(0, rand_below(RNG_TEST, 256));
+    start_training(8'h01, 8'h01);
+    wait_trained(8'h01, 6000);
+    cycles(100);
+
+    write_map(0, TX, {1'b0, MAP_NEW});
+    earliest = top_frame_after(access_span(2) + 300);
+    reg_edge = 0;
+    for (int k = 0; k < COMMIT_TRIES && reg_edge == 0; k++) begin
+      frame = earliest + 16'(k);
+      reg_edge = write_edge_for(commit_label(frame));
+    end
+    if (reg_edge == 0) fail("the bench found no register clock edge for the training start");
+    arm(0, frame, 4'b0100);
+    if (now_ps() > reg_edge - 5000) fail("the bench planned the training start too close");
+    while (now_ps() < reg_edge - 5000) @(posedge core_clk);
+    start_training(8'h01, 8'h01);
+    watch(top_frame(core_label), top_frame(core_label) + 16'd40);
+    while (core_label < top_label_of(frame) + 4) @(posedge core_clk);
+    if (arm_bits[0] != '0) fail("the bench model kept the switch armed");
+    predict_training(0);
+    wait_trained(8'h01, 6000);
+    cycles(600);
+    lanes_watched[0] = 0;
+    expect_module(0, TX_MAP, {22'b0, NO_FAILURE}, 32'h3FF, "TX_MAP after a training started in the cycle of a commitment");
+    expect_module(0, EVENTS, 32'h00, 32'h1F, "EVENTS after a training started in the cycle of a commitment");
+    expect_arm(0, 4'b0000, frame, "ARM after a training started in the cycle of a commitment");
+    checked("training starts in the cycle of a commitment");
+    require("far die words on the expected lanes", 500);
+  endtask
+
   // each run has a process of its own, because Verilator compiles one large process very slowly
   string test;
   bit test_ready = 0;
@@ -2428,7 +2565,8 @@
     $display("run %s, seed %0d, core period %0.3f ns", test, seed, period_ns);
     case (test)
       "workload", "swaps", "repair", "training", "phase", "clock_faults", "control_tracks", "resets", "registers", "crossbar", "realigned_switches", "status_reads", "frames", "retrain_edge",
-      "map_first", "map_earlier", "map_later", "map_cancel", "map_retrain", "map_repair": test_ready = 1;
+      "map_first", "map_earlier", "map_later", "map_cancel", "map_retrain", "map_repair",
+      "map_far_switch", "map_cancel_commit", "map_train_commit": test_ready = 1;
       default: begin
         fail($sformatf("unknown test %s", test));
         finish_run();
@@ -2461,9 +2599,12 @@
   end
 
   initial begin : training_run
+    int far_switch;
     wait (test_ready);
     if (test == "training") begin
       run_training();
+      // sign-off's list holds twelve runs, so map_far_switch's far map change rides on this one
+      if ($value$plusargs("far_switch=%d", far_switch) && far_switch != 0) far_switch_from_traffic();
       finish_run();
     end
   end
@@ -2595,6 +2736,30 @@
       finish_run();
     end
   end
+
+  initial begin : map_far_switch_run
+    wait (test_ready);
+    if (test == "map_far_switch") begin
+      run_map_far_switch();
+      finish_run();
+    end
+  end
+
+  initial begin : map_cancel_commit_run
+    wait (test_ready);
+    if (test == "map_cancel_commit") begin
+      run_map_cancel_commit();
+      finish_run();
+    end
+  end
+
+  initial begin : map_train_commit_run
+    wait (test_ready);
+    if (test == "map_train_commit") begin
+      run_map_train_commit();
+      finish_run();
+    end
+  end
 
   initial begin : watchdog
     real limit_us;
