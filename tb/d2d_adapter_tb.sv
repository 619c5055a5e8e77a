`timescale 1ns/1ps

module d2d_adapter_tb;
  import d2d_tb_pkg::*;

  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic st_frame_start;
  logic scan_en;
  logic [56:0] scan_in;
  wire [56:0] scan_out;
  logic [511:0] mesh_e_in;
  logic [511:0] mesh_w_in;
  wire [511:0] mesh_e_out;
  wire [511:0] mesh_w_out;

  wire reg_req;
  wire reg_we;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;

  wire fwd_clk [MODULES];
  wire st_tx_valid [MODULES];
  wire [255:0] st_tx_data [MODULES];
  wire st_rx_valid [MODULES];
  wire [255:0] st_rx_data [MODULES];
  wire [3:0] phy_tx_ctl [MODULES];
  wire [287:0] phy_tx_data [MODULES];
  wire [3:0] phy_rx_ctl [MODULES];
  wire [287:0] phy_rx_data [MODULES];

  d2d_adapter dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fwd_clk0(fwd_clk[0]),
    .fwd_clk1(fwd_clk[1]),
    .fwd_clk2(fwd_clk[2]),
    .fwd_clk3(fwd_clk[3]),
    .fwd_clk4(fwd_clk[4]),
    .fwd_clk5(fwd_clk[5]),
    .fwd_clk6(fwd_clk[6]),
    .fwd_clk7(fwd_clk[7]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .st_frame_start(st_frame_start),
    .st_tx_valid0(st_tx_valid[0]),
    .st_tx_data0(st_tx_data[0]),
    .st_rx_valid0(st_rx_valid[0]),
    .st_rx_data0(st_rx_data[0]),
    .phy_tx_ctl0(phy_tx_ctl[0]),
    .phy_tx_data0(phy_tx_data[0]),
    .phy_rx_ctl0(phy_rx_ctl[0]),
    .phy_rx_data0(phy_rx_data[0]),
    .st_tx_valid1(st_tx_valid[1]),
    .st_tx_data1(st_tx_data[1]),
    .st_rx_valid1(st_rx_valid[1]),
    .st_rx_data1(st_rx_data[1]),
    .phy_tx_ctl1(phy_tx_ctl[1]),
    .phy_tx_data1(phy_tx_data[1]),
    .phy_rx_ctl1(phy_rx_ctl[1]),
    .phy_rx_data1(phy_rx_data[1]),
    .st_tx_valid2(st_tx_valid[2]),
    .st_tx_data2(st_tx_data[2]),
    .st_rx_valid2(st_rx_valid[2]),
    .st_rx_data2(st_rx_data[2]),
    .phy_tx_ctl2(phy_tx_ctl[2]),
    .phy_tx_data2(phy_tx_data[2]),
    .phy_rx_ctl2(phy_rx_ctl[2]),
    .phy_rx_data2(phy_rx_data[2]),
    .st_tx_valid3(st_tx_valid[3]),
    .st_tx_data3(st_tx_data[3]),
    .st_rx_valid3(st_rx_valid[3]),
    .st_rx_data3(st_rx_data[3]),
    .phy_tx_ctl3(phy_tx_ctl[3]),
    .phy_tx_data3(phy_tx_data[3]),
    .phy_rx_ctl3(phy_rx_ctl[3]),
    .phy_rx_data3(phy_rx_data[3]),
    .st_tx_valid4(st_tx_valid[4]),
    .st_tx_data4(st_tx_data[4]),
    .st_rx_valid4(st_rx_valid[4]),
    .st_rx_data4(st_rx_data[4]),
    .phy_tx_ctl4(phy_tx_ctl[4]),
    .phy_tx_data4(phy_tx_data[4]),
    .phy_rx_ctl4(phy_rx_ctl[4]),
    .phy_rx_data4(phy_rx_data[4]),
    .st_tx_valid5(st_tx_valid[5]),
    .st_tx_data5(st_tx_data[5]),
    .st_rx_valid5(st_rx_valid[5]),
    .st_rx_data5(st_rx_data[5]),
    .phy_tx_ctl5(phy_tx_ctl[5]),
    .phy_tx_data5(phy_tx_data[5]),
    .phy_rx_ctl5(phy_rx_ctl[5]),
    .phy_rx_data5(phy_rx_data[5]),
    .st_tx_valid6(st_tx_valid[6]),
    .st_tx_data6(st_tx_data[6]),
    .st_rx_valid6(st_rx_valid[6]),
    .st_rx_data6(st_rx_data[6]),
    .phy_tx_ctl6(phy_tx_ctl[6]),
    .phy_tx_data6(phy_tx_data[6]),
    .phy_rx_ctl6(phy_rx_ctl[6]),
    .phy_rx_data6(phy_rx_data[6]),
    .st_tx_valid7(st_tx_valid[7]),
    .st_tx_data7(st_tx_data[7]),
    .st_rx_valid7(st_rx_valid[7]),
    .st_rx_data7(st_rx_data[7]),
    .phy_tx_ctl7(phy_tx_ctl[7]),
    .phy_tx_data7(phy_tx_data[7]),
    .phy_rx_ctl7(phy_rx_ctl[7]),
    .phy_rx_data7(phy_rx_data[7]),
    .mesh_e_in(mesh_e_in),
    .mesh_e_out(mesh_e_out),
    .mesh_w_in(mesh_w_in),
    .mesh_w_out(mesh_w_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  reg_master u_reg (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  for (genvar m = 0; m < MODULES; m++) begin : lane
    far_die #(.M(m)) u_far (
      .core_clk(core_clk),
      .fwd_clk(fwd_clk[m]),
      .phy_rx_ctl(phy_rx_ctl[m]),
      .phy_rx_data(phy_rx_data[m]),
      .phy_tx_ctl(phy_tx_ctl[m]),
      .phy_tx_data(phy_tx_data[m])
    );

    stream_agent #(.M(m)) u_agent (
      .core_clk(core_clk),
      .st_tx_valid(st_tx_valid[m]),
      .st_tx_data(st_tx_data[m]),
      .st_rx_valid(st_rx_valid[m]),
      .st_rx_data(st_rx_data[m]),
      .phy_tx_ctl(phy_tx_ctl[m]),
      .phy_tx_data(phy_tx_data[m])
    );
  end

  // clocks

  // $realtime is copied to a variable first, because Verilator scales it wrongly inside an expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin : core_clock
    real value;
    int high_ps;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    core_clk = 1'b0;
    #(10.0);
    t0_ps = now_ps();
    clocks_ready = 1;
    forever begin
      core_label++;
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  initial begin : register_clock
    reg_clk = 1'b0;
    #(3.7);
    forever #(5.0) reg_clk = ~reg_clk;
  end

  // mesh link and scan inputs

  logic [511:0] east_sent [4];
  logic [511:0] west_sent [4];

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    mesh_e_in = '0;
    mesh_w_in = '0;
    st_frame_start = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  always @(posedge core_clk) begin : mesh
    int label;
    logic [511:0] east;
    logic [511:0] west;
    label = core_label;
    if (label > 8) begin
      if (mesh_e_out !== east_sent[(label - 2) % 4]) fail($sformatf("mesh_e_out at cycle %0d is not mesh_e_in of cycle %0d", label, label - 2));
      if (mesh_w_out !== west_sent[(label - 2) % 4]) fail($sformatf("mesh_w_out at cycle %0d is not mesh_w_in of cycle %0d", label, label - 2));
      count_check(CK_MESH);
    end
    for (int i = 0; i < 16; i++) begin
      east[32*i +: 32] = rand32(RNG_MESH);
      west[32*i +: 32] = rand32(RNG_MESH);
    end
    east_sent[(label + 1) % 4] = east;
    west_sent[(label + 1) % 4] = west;
    #(0.1);
    mesh_e_in = east;
    mesh_w_in = west;
    scan_in = {25'(rand32(RNG_MESH)), rand32(RNG_MESH)};
  end

  // register access

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    u_reg.request(1'b1, address, data);
    wait (!u_reg.busy);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    u_reg.request(1'b0, address, '0);
    wait (!u_reg.busy);
    data = u_reg.read_data;
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, value, address, expected, mask));
    end
    checked("register values");
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // software routines for the register map

  task automatic load_half(int m, int dir, int slot, int half, logic [31:0] value);
    int shadow;
    bit refused;
    refused = arm_bits[m][dir == TX ? ARM_TX_SWAP : ARM_RX_SWAP];
    write_reg(module_reg(m, (dir == TX ? TX_SCHEDULE : RX_SCHEDULE) + 2 * slot + half), value);
    if (refused) return;
    shadow = 1 - (dir == TX ? tx_bank[m] : rx_bank[m]);
    sched[m][dir][shadow][slot][32*half +: 32] = value;
    known[m][dir][shadow][slot][half] = 1'b1;
  endtask

  task automatic load_word(int m, int dir, int slot, logic [63:0] value, bit high_first);
    if (high_first) begin
      load_half(m, dir, slot, 1, value[63:32]);
      load_half(m, dir, slot, 0, value[31:0]);
    end else begin
      load_half(m, dir, slot, 0, value[31:0]);
      load_half(m, dir, slot, 1, value[63:32]);
    end
  endtask

  function automatic logic [63:0] random_select();
    logic [63:0] value;
    value = rand64(RNG_TEST);
    if (seg_width == 32) value[63:24] = '0;
    return value;
  endfunction

  task automatic arm(int m, logic [15:0] frame, logic [3:0] bits);
    bit refused;
    refused = arm_bits[m] != '0;
    write_reg(module_reg(m, ARM), {12'b0, bits, frame});
    if (refused) return;
    arm_frame[m] = frame;
    arm_bits[m] = bits;
  endtask

  // first frame clear of an access started now
  function automatic logic [15:0] next_top_frame();
    return top_frame(core_label + 160) + 16'd1;
  endfunction

  function automatic logic [15:0] next_far_frame(int m);
    return 16'(far_frame[m] + 16'(((int'(far_slot[m]) + 160) / 256) + 1));
  endfunction

  task automatic wait_arms(logic [7:0] mask);
    int waited;
    waited = 0;
    for (int m = 0; m < MODULES; m++) begin
      while (mask[m] && arm_bits[m] != '0 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
    end
    if (waited >= 4000) fail("armed switches did not fire in the bench model");
    cycles(32);
  endtask

  task automatic set_far_offset(int m, int slots);
    logic [23:0] count;
    count = {top_frame(core_label + 2), top_slot(core_label + 2)};
    far_count_value[m] = 24'(count + 24'(slots));
    far_count_load[m] = 1;
  endtask

  task automatic start_training(logic [7:0] mask, logic [7:0] far_mask);
    for (int m = 0; m < MODULES; m++) begin
      if (!mask[m]) continue;
      // an untrained module drops words before and after the start alike, so only traffic pauses
      tx_phase[m] = (tx_phase[m] == TXP_OFF || tx_phase[m] == TXP_FAILED) ? TXP_TRAINING : TXP_SKIP;
      tx_traffic_label[m] = 0;
      rx_phase[m] = RXP_LOOSE;
    end
    write_reg(REG_TRAIN_START, {24'b0, mask});
    for (int m = 0; m < MODULES; m++) begin
      if (!mask[m]) continue;
      tx_phase[m] = TXP_TRAINING;
      tx_traffic_label[m] = 0;
      rx_lat_first[m] = -1;
      predict_training(m);
      if (far_mask[m]) begin
        // the far die takes the start at its next edge, so its old traffic state is cleared here
        far_start[m] = 1;
        far_traffic_label[m] = 0;
        far_rx_state[m] = FR_SEEK;
        block_followed[m] = 1;
      end
    end
    fork
      begin
        cycles(12);
        for (int m = 0; m < MODULES; m++) begin
          if (!mask[m]) continue;
          rx_queue[m].delete();
          rx_phase[m] = RXP_QUIET;
        end
      end
    join_none
  endtask

  task automatic far_begin(int m);
    far_hold[m] = 0;
    far_start[m] = 1;
    far_traffic_label[m] = 0;
    far_rx_state[m] = FR_SEEK;
  endtask

  function automatic bit trained(int m);
    return far_tx_state[m] == FT_TRAFFIC && far_rx_state[m] == FR_TRAFFIC
        && far_traffic_label[m] != 0 && core_label > far_traffic_label[m] + 16;
  endfunction

  task automatic wait_trained(logic [7:0] mask, int limit);
    int waited;
    bit done;
    waited = 0;
    do begin
      done = 1;
      for (int m = 0; m < MODULES; m++) if (mask[m] && !trained(m)) done = 0;
      if (!done) @(posedge core_clk);
      waited++;
    end while (!done && waited < limit);
    for (int m = 0; m < MODULES; m++) begin
      if (mask[m] && !trained(m)) begin
        fail($sformatf("module %0d: not trained after %0d cycles (far die receive state %0d, transmit state %0d)",
                       m, limit, far_rx_state[m], far_tx_state[m]));
      end
    end
    checked("trainings");
  endtask

  task automatic bring_up();
    wait (clocks_ready);
    cycles(10);
    judge = 1;
    for (int m = 0; m < MODULES; m++) tx_phase[m] = TXP_RESET;

    // four reg_clk edges in reset
    cycles(40);
    #(0.3);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    for (int m = 0; m < MODULES; m++) tx_phase[m] = TXP_SKIP;
    cycles(8);
    for (int m = 0; m < MODULES; m++) tx_phase[m] = TXP_OFF;
    cycles(4);
    align_count();
  endtask

  // the count restarts two or three cycles after the reset, so a strobe realigns it to a known cycle
  task automatic align_count();
    @(posedge core_clk);
    align_label = core_label + 1;
    align_frame = 16'd1;
    aligned = 1;
    #(0.1);
    st_frame_start = 1'b1;
    @(posedge core_clk);
    #(0.1);
    st_frame_start = 1'b0;
  endtask

  function automatic void init_models();
    for (int i = 0; i < FREQUENT; i++) frequent[i] = 0;
    for (int m = 0; m < MODULES; m++) begin
      reset_block_model(m);
      reset_far_model(m);
      reset_port_model(m);
      phase_ps[m] = 100 + 97 * m;
      for (int d = 0; d < 2; d++) begin
        for (int b = 0; b < 2; b++) begin
          for (int s = 0; s < 256; s++) begin
            sched[m][d][b][s] = '0;
            known[m][d][b][s] = '0;
          end
        end
      end
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 256; s++) far_sched[m][b][s] = random_select();
      end
    end
  endfunction

  // PHY faults

  task automatic break_lanes(int m, int dir, logic [19:0] which, byte mode);
    for (int p = 0; p < 20; p++) begin
      if (!which[p]) continue;
      if (dir == RX) f2b_fault[m][p] = mode;
      else b2f_fault[m][p] = mode;
    end
  endtask

  task automatic heal_lanes(int m);
    for (int p = 0; p < 20; p++) begin
      f2b_fault[m][p] = GOOD;
      b2f_fault[m][p] = GOOD;
    end
  endtask

  function automatic logic [19:0] broken(int m, int dir);
    logic [19:0] which;
    for (int p = 0; p < 20; p++) which[p] = (dir == RX ? f2b_fault[m][p] : b2f_fault[m][p]) != GOOD;
    return which;
  endfunction

  // maps that training should find
  function automatic void predict_training(int m);
    logic [19:0] receive;
    receive = broken(m, RX);
    rx_map[m] = {receive[18], map_of(receive[17:0])};
    tx_map[m] = map_of(broken(m, TX)[17:0]);
  endfunction

  task automatic read_module(int m, int offset, output logic [31:0] value);
    read_reg(module_reg(m, offset), value);
  endtask

  task automatic expect_module(int m, int offset, logic [31:0] expected, logic [31:0] mask, string what);
    expect_reg(module_reg(m, offset), expected, mask, $sformatf("module %0d %s", m, what));
  endtask

  task automatic wait_top_slot(int low, int high);
    while (top_slot(core_label + 1) < 8'(low) || top_slot(core_label + 1) > 8'(high)) @(posedge core_clk);
  endtask

  task automatic wait_far_slot(int m, int low, int high);
    while (far_slot[m] < 8'(low) || far_slot[m] > 8'(high)) @(posedge core_clk);
  endtask

  function automatic logic [31:0] status_word(bit trained_bit, bit failed_bit, bit training_bit, bit rx_traffic, bit tx_traffic,
                                              bit far_done, int tx_bank_now, int rx_bank_now);
    return {24'b0, rx_bank_now[0], tx_bank_now[0], far_done, tx_traffic, rx_traffic, training_bit, failed_bit, trained_bit};
  endfunction

  function automatic logic [31:0] trained_status(int m);
    return status_word(1, 0, 0, 1, 1, 1, tx_bank[m], rx_bank[m]);
  endfunction

  // map register layout
  function automatic logic [31:0] map_register(logic [10:0] map);
    return {21'b0, map};
  endfunction

  // phase drift by whole cycles
  task automatic wander(int m, int cycles_of_drift, int step_ps);
    wander_ps[m] = cycles_of_drift > 0 ? step_ps : -step_ps;
    wander_edges[m] = (period_ps * (cycles_of_drift > 0 ? cycles_of_drift : -cycles_of_drift)) / step_ps;
  endtask

  function automatic bit near_core_edge(int phase);
    return phase <= 20 || phase >= period_ps - 20;
  endfunction

  // phases clear of the core edges
  function automatic int random_phase();
    return 60 + rand_below(RNG_TEST, period_ps - 120);
  endfunction

  // results

  function automatic string gbps(longint words, int window);
    return $sformatf("%0.2f", real'(words) * 256.0 / (real'(window) * period_ns));
  endfunction

  task automatic require(string name, int minimum);
    int count;
    count = check_count(name);
    if (count < minimum) fail($sformatf("only %0d of the check '%s', at least %0d needed", count, name, minimum));
  endtask

  task automatic print_latency_figures();
    if (tx_lat_max >= 0) begin
      $display("FIGURE tx_latency_cycles %0d", tx_lat_max);
      $display("FIGURE tx_latency_spread_cycles %0d", tx_lat_max - tx_lat_min);
    end
    if (rx_lat_max_all >= 0) $display("FIGURE rx_latency_cycles %0d", rx_lat_max_all);
    if (rx_lat_max >= 0) $display("FIGURE rx_latency_spread_cycles %0d", rx_lat_max - rx_lat_min);
  endtask

  task automatic finish_run();
    for (int i = 0; i < FREQUENT; i++) if (frequent[i] > 0) $display("CHECK %s: %0d", FREQUENT_NAMES[i], frequent[i]);
    foreach (check_order[i]) $display("CHECK %s: %0d", check_order[i], checks[check_order[i]]);
    print_latency_figures();
    $display("FIGURE cycles %0d", core_label);
    $display("errors: %0d", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // runs

  task automatic run_workload();
    int first_slot [MODULES];
    logic [15:0] frame;
    int window;
    longint low_tx;
    longint low_rx;
    longint sum_tx;
    longint sum_rx;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = 60 + rand_below(RNG_TEST, period_ps - 120);
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    start_training(8'hFF, 8'hFF);

    // random schedule words, then a swap
    for (int m = 0; m < MODULES; m++) begin
      first_slot[m] = rand_below(RNG_TEST, 255);
      for (int d = 0; d < 2; d++) begin
        for (int k = 0; k < 2; k++) load_word(m, d, first_slot[m] + k, random_select(), k[0]);
      end
    end
    frame = next_top_frame();
    for (int m = 0; m < MODULES; m++) arm(m, frame, 4'b0011);
    wait_trained(8'hFF, 6000);
    expect_reg(REG_TRAIN_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "TRAIN_STATUS after training");
    wait_arms(8'hFF);

    window = 1024;
    window_start = core_label + 4;
    window_end = window_start + window;
    cycles(window + 16);

    low_tx = window;
    low_rx = window;
    sum_tx = 0;
    sum_rx = 0;
    for (int m = 0; m < MODULES; m++) begin
      if (window_tx[m] < low_tx) low_tx = window_tx[m];
      if (window_rx[m] < low_rx) low_rx = window_rx[m];
      sum_tx += window_tx[m];
      sum_rx += window_rx[m];
    end
    $display("FIGURE module_tx_gbps %s", gbps(low_tx, window));
    $display("FIGURE module_rx_gbps %s", gbps(low_rx, window));
    $display("FIGURE block_tx_gbps %s", gbps(sum_tx, window));
    $display("FIGURE block_rx_gbps %s", gbps(sum_rx, window));
    if (low_tx != window || low_rx != window) fail("a module carried fewer than one word per cycle in the window");

    for (int m = 0; m < MODULES; m++) begin
      expect_reg(module_reg(m, DROP_COUNT), 32'(drop_expected[m]), '1, $sformatf("module %0d DROP_COUNT", m));
      expect_reg(module_reg(m, STATUS), 32'h0000_00F9, 32'h0000_00FF, $sformatf("module %0d STATUS", m));
    end
    require("receive words", 8 * 2000);
    require("transmit words", 8 * 2000);
    require("far die frame marks", 8 * 2000);
  endtask

  task automatic write_map(int m, int dir, logic [10:0] map);
    write_reg(module_reg(m, dir == TX ? TX_MAP_SHADOW : RX_MAP_SHADOW), {21'b0, map});
    if (!map_legal(map[9:0])) return;
    if (dir == TX) tx_map_shadow[m] = map[9:0];
    else rx_map_shadow[m] = map;
  endtask

  task automatic run_swaps();
    int offsets [MODULES] = '{100, 100, 100, 100, 156, 156, 200, 37};
    logic [15:0] frame;
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] all_ones;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, offsets[m]);
    start_training(8'hFF, 8'hFF);

    // halves in either order and interleaved
    load_word(0, TX, 155, random_select(), 0);
    load_word(0, TX, 156, random_select(), 1);
    load_word(0, RX, 155, random_select(), 1);
    load_word(0, RX, 156, random_select(), 0);
    load_word(1, TX, 255, random_select(), 1);
    load_word(1, TX, 0, random_select(), 0);
    load_word(1, RX, 255, random_select(), 0);
    load_word(1, RX, 0, random_select(), 1);
    first = random_select();
    second = random_select();
    load_half(2, TX, 10, 0, first[31:0]);
    load_half(2, TX, 11, 0, second[31:0]);
    load_half(2, TX, 10, 1, first[63:32]);
    load_half(2, TX, 11, 1, second[63:32]);
    first = random_select();
    second = random_select();
    load_half(2, RX, 20, 1, first[63:32]);
    load_half(2, RX, 21, 0, second[31:0]);
    load_half(2, RX, 20, 0, first[31:0]);
    load_half(2, RX, 21, 1, second[63:32]);
    load_word(3, TX, 99, random_select(), 0);
    load_word(3, TX, 100, random_select(), 1);
    load_word(3, RX, 99, random_select(), 1);
    load_word(3, RX, 100, random_select(), 0);
    load_word(4, TX, 7, random_select(), 0);
    wait_trained(8'hFF, 6000);
    expect_reg(REG_TRAIN_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "TRAIN_STATUS after training");

    // swaps under full traffic
    frame = top_frame(core_label + 1100) + 16'd1;
    for (int m = 0; m < MODULES; m++) arm(m, frame, 4'b0011);
    wait_arms(8'hFF);
    checked("bank swaps under traffic", 16);

    // refused writes while armed
    frame = top_frame(core_label + 900) + 16'd1;
    arm(4, frame, 4'b0001);
    expect_module(4, ARM, {12'b0, 4'b0001, frame}, 32'h000F_FFFF, "ARM while armed");
    load_half(4, TX, 7, 0, 32'h5A5A_0F0F);
    arm(4, frame + 16'd3, 4'b1111);
    expect_module(4, ARM, {12'b0, 4'b0001, frame}, 32'h000F_FFFF, "ARM after a refused write");
    expect_module(4, EVENTS, 32'h08, 32'h1F, "EVENTS after refused writes");
    write_reg(module_reg(4, EVENTS), 32'h08);
    expect_module(4, EVENTS, 32'h00, 32'h1F, "EVENTS after clearing REFUSED");
    wait_arms(8'h10);
    expect_module(4, ARM, {12'b0, 4'b0000, frame}, 32'h000F_FFFF, "ARM after its swap");
    checked("refused writes", 2);

    // words rewritten with fewer ones
    all_ones = (seg_width == 16) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_00FF_FFFF;
    for (int m = 0; m < 2; m++) begin
      for (int d = 0; d < 2; d++) begin
        load_word(m, d, 50 + m, all_ones, d[0]);
        load_word(m, d, 50 + m, random_select() & random_select() & random_select(), !d[0]);
      end
    end
    frame = top_frame(core_label + 400) + 16'd1;
    arm(0, frame, 4'b0011);
    arm(1, frame, 4'b0011);
    wait_arms(8'h03);
    cycles(600);
    checked("schedule words rewritten with fewer ones", 4);

    // switches armed for a past frame
    wait_top_slot(16, 40);
    arm(3, top_frame(core_label) - 16'd1, 4'b0001);
    wait_arms(8'h08);
    wait_far_slot(3, 16, 40);
    arm(3, far_frame[3] - 16'd1, 4'b0010);
    wait_arms(8'h08);
    expect_module(3, EVENTS, 32'h04, 32'h1F, "EVENTS after late switches");
    write_reg(module_reg(3, EVENTS), 32'h04);
    checked("late switches", 2);

    // an armed swap cancelled by zero enables
    frame = top_frame(core_label + 600) + 16'd1;
    arm(7, frame, 4'b0001);
    write_reg(module_reg(7, ARM), {12'b0, 4'b0000, frame});
    arm_bits[7] = '0;
    expect_module(7, ARM, 32'h0, 32'h000F_0000, "ARM after a cancelling write");
    while (top_frame(core_label) != frame + 16'd1) @(posedge core_clk);
    expect_module(7, STATUS, trained_status(7), 32'hFF, "STATUS after a cancelled swap");
    checked("cancelled switches");

    // map change on both dies, new lanes broken from the same frame
    write_map(5, RX, {1'b0, 5'd12, 5'd3});
    write_map(5, TX, {1'b0, 5'd17, 5'd0});
    write_map(6, RX, {1'b0, 5'd31, 5'd17});
    write_map(6, TX, {1'b0, 5'd31, 5'd5});
    frame = top_frame(core_label + 600) + 16'd1;
    for (int m = 5; m < 7; m++) begin
      far_tx_map_shadow[m] = rx_map_shadow[m][9:0];
      far_arm_frame[m] = frame;
      far_arm_bits[m] = 4'b0100;
      for (int p = 0; p < 20; p++) f2b_next[m][p] = failed_of(rx_map_shadow[m][9:0])[p] ? NOISE : GOOD;
      f2b_next[m][3] = (m == 5) ? STUCK1 : GOOD;
      f2b_next_frame[m] = frame;
      f2b_next_pending[m] = 1;
      arm(m, frame, 4'b1100);
    end
    wait_arms(8'h60);
    cycles(300);
    for (int m = 5; m < 7; m++) begin
      expect_module(m, RX_MAP, map_register(rx_map[m]), 32'h7FF, "RX_MAP after the armed change");
      expect_module(m, TX_MAP, map_register({1'b0, tx_map[m]}), 32'h3FF, "TX_MAP after the armed change");
    end
    checked("repair maps changed under traffic", 4);

    for (int m = 0; m < MODULES; m++) begin
      expect_module(m, STATUS, trained_status(m), 32'hFF, "STATUS after the swaps");
      expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS after the swaps");
    end
    require("receive words", 8 * 4000);
    require("transmit words", 8 * 4000);
  endtask

  task automatic run_repair();
    logic [9:0] maps [171];
    logic [9:0] map;
    int count;
    int index;
    int rounds;
    byte mode;

    count = 0;
    for (int f1 = 0; f1 < LANES; f1++) maps[count++] = {5'(NONE), 5'(f1)};
    for (int f1 = 0; f1 < LANES; f1++) begin
      for (int f2 = f1 + 1; f2 < LANES; f2++) maps[count++] = {5'(f2), 5'(f1)};
    end
    rounds = (171 + MODULES - 1) / MODULES;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    for (int round = 0; round < rounds; round++) begin
      for (int m = 0; m < MODULES; m++) begin
        tx_phase[m] = (tx_phase[m] == TXP_TRAINING) ? TXP_SKIP : tx_phase[m];
        rx_phase[m] = RXP_LOOSE;
        heal_lanes(m);
        for (int dir = 0; dir < 2; dir++) begin
          index = round * MODULES + m + (dir == TX ? 86 : 0);
          if (dir == RX && index >= 171) continue;
          map = maps[index % 171];
          // a noisy lane can look in step by chance, so noise stays above the lowest good lane
          mode = (index % 3 == 0) ? STUCK0 : (index % 3 == 1) ? STUCK1 : (map[4:0] > 1 ? NOISE : STUCK1);
          break_lanes(m, dir, {2'b00, failed_of(map)}, mode);
        end
      end
      start_training(8'hFF, 8'hFF);
      wait_trained(8'hFF, 5000);
      cycles(40);
      index = round % MODULES;
      expect_module(index, RX_MAP, map_register(rx_map[index]), 32'h7FF, "RX_MAP after training");
      expect_module(index, TX_MAP, map_register({1'b0, tx_map[index]}), 32'h3FF, "TX_MAP after training");
      expect_module(index, TRAIN_RESULT, {12'b0, broken(index, RX)}, 32'h000F_FFFF, "TRAIN_RESULT after training");
      for (int m = 0; m < MODULES; m++) begin
        if (round * MODULES + m < 171) checked("receive repair maps trained");
        checked("transmit repair maps trained");
      end
    end
    require("receive repair maps trained", 171);
    require("transmit repair maps trained", 171);
  endtask

  task automatic run_training();
    int start_label;
    int delay;
    logic [15:0] frame;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, m == 3 ? 128 : rand_below(RNG_TEST, 256));
    cycles(4);

    // late far dies with failed lanes
    break_lanes(0, RX, 20'h00010, STUCK1);
    break_lanes(0, TX, 20'h00200, STUCK0);
    break_lanes(6, RX, 20'h08004, NOISE);
    break_lanes(6, TX, 20'h20001, STUCK1);
    far_hold[0] = 1;
    far_hold[6] = 1;
    far_hold[2] = 1;

    // receive swap armed before the count is loaded
    load_word(4, RX, 30, random_select(), 0);
    load_word(4, RX, 31, random_select(), 1);

    // far die trains alone
    far_begin(1);
    start_training(8'hFD, 8'hBA);
    start_label = core_label;
    arm(4, far_frame[4], 4'b0010);

    // three lanes lost after seek
    block_followed[5] = 0;
    fork
      begin
        cycles(260);
        break_lanes(5, RX, 20'h02102, STUCK0);
        cycles(900);
        tx_phase[5] = TXP_FAILED;
      end
    join_none

    // receive training done early in a frame
    delay = (8 - int'(top_slot(core_label + 590))) & 255;
    cycles(delay);
    far_begin(2);

    while (core_label < start_label + 1200) @(posedge core_clk);
    far_begin(0);
    far_begin(6);
    while (core_label < start_label + 1500) @(posedge core_clk);
    start_training(8'h02, 8'h00);
    wait_trained(8'hDF, 6000);

    // training again from traffic
    start_training(8'h80, 8'h80);
    wait_trained(8'hDF, 3000);
    cycles(100);

    expect_reg(REG_TRAIN_STATUS, 32'h0000_20DF, 32'h00FF_FFFF, "TRAIN_STATUS after training");
    expect_module(5, STATUS, status_word(0, 1, 0, 0, 0, 0, 0, 0), 32'hDF, "STATUS after a failed training");
    expect_module(5, TRAIN_RESULT, 32'h0_2102, 32'h000F_FFFF, "TRAIN_RESULT after a failed training");
    expect_module(4, STATUS, trained_status(4), 32'hFF, "STATUS after a swap armed before training");
    expect_module(4, EVENTS, 32'h04, 32'h1F, "EVENTS after a swap armed before training");
    expect_module(3, EVENTS, 32'h00, 32'h1F, "EVENTS with frames 128 slots apart");
    expect_module(3, SLIP_COUNT, 32'h0, 32'hFFFF, "SLIP_COUNT with frames 128 slots apart");
    for (int m = 0; m < 7; m += 6) begin
      expect_module(m, RX_MAP, map_register(rx_map[m]), 32'h7FF, "RX_MAP after training");
      expect_module(m, TX_MAP, map_register({1'b0, tx_map[m]}), 32'h3FF, "TX_MAP after training");
      expect_module(m, TRAIN_RESULT, {12'b0, broken(m, RX)}, 32'h000F_FFFF, "TRAIN_RESULT after training");
    end
    require("block DONE two whole frames before LAST", 8);
    require("receive words", 8 * 1000);
  endtask

  task automatic run_phase();
    int phases [MODULES];

    phases = '{2, period_ps - 2, 30, period_ps - 30, period_ps / 2 - 10, period_ps / 2 + 10, period_ps / 4, 3 * period_ps / 4};
    for (int m = 0; m < MODULES; m++) begin
      phase_ps[m] = phases[m];
      // 6, 7 or 8 cycles are allowed where the edge is near-coincident
      if (near_core_edge(phases[m])) begin
        rx_lat_low[m] = 6;
        rx_lat_high[m] = 8;
        rx_lat_in_figure[m] = 0;
      end
    end
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    start_training(8'hFF, 8'hFF);
    wait_trained(8'hFF, 6000);
    cycles(600);
    for (int m = 0; m < MODULES; m++) begin
      $display("module %0d: forwarded edge %0d ps after the core edge, receive latency %0d cycles", m, phases[m], rx_lat_first[m]);
    end

    // wander after training
    for (int m = 2; m < MODULES; m++) begin
      rx_lat_low[m] = 6;
      rx_lat_high[m] = 8;
      rx_lat_constant[m] = 0;
      rx_lat_in_figure[m] = 0;
      wander(m, (m % 2 == 0) ? 1 : -1, 3);
    end
    cycles(period_ps / 3 + 400);
    expect_reg(REG_TRAIN_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "TRAIN_STATUS after wander");
    for (int m = 0; m < MODULES; m++) expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS after wander");
    require("receive words", 8 * 1500);
  endtask

  task automatic run_clock_faults();
    int start;
    int deadline [MODULES];
    logic [31:0] events;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    start_training(8'hFF, 8'hFF);
    wait_trained(8'hFF, 6000);
    cycles(300);

    // forwarded clock faults
    wait_far_slot(0, 100, 110);
    start = core_label + 20;
    for (int m = 0; m < 6; m++) rx_phase[m] = RXP_LOOSE;
    drop_label[0] = start;
    drop_edges[0] = 1;
    drop_label[1] = start;
    drop_edges[1] = 5;
    stop_label[2] = start;
    restart_label[2] = start + 40;
    drop_label[3] = start + ((250 - int'(far_slot[3])) & 255);
    drop_edges[3] = 1;
    stop_label[4] = start;
    restart_label[4] = start + 1500;
    drop_label[5] = start;
    drop_edges[5] = 3;

    // a lost edge shows at the next frame mark, three or a stopped clock within 7 cycles
    deadline[0] = start + 256 + 12;
    deadline[1] = start + 5 + 24;
    deadline[2] = start + 24;
    deadline[3] = drop_label[3] + 256 + 12;
    deadline[4] = start + 24;
    deadline[5] = start + 3 + 24;
    for (int m = 0; m < 6; m++) begin
      fork
        automatic int module_index = m;
        begin
          while (core_label < deadline[module_index]) @(posedge core_clk);
          rx_phase[module_index] = RXP_DEAD;
        end
      join_none
    end
    while (core_label < start + 1600) @(posedge core_clk);
    cycles(100);

    for (int m = 0; m < 6; m++) begin
      expect_module(m, STATUS, status_word(0, 0, 0, 0, 1, 0, 0, 0), 32'h1B, "STATUS after a clock fault");
      expect_module(m, SLIP_COUNT, 32'h1, 32'hFFFF, "SLIP_COUNT after a clock fault");
      read_module(m, EVENTS, events);
      case (m)
        0, 3: if (events[4:0] !== 5'h01) fail($sformatf("module %0d: EVENTS %h after a lost edge, SLIP expected", m, events));
        default: if (events[4:0] !== 5'h02) fail($sformatf("module %0d: EVENTS %h after lost edges or a stop, CLOCK expected", m, events));
      endcase
      checked("register values");
    end
    write_reg(module_reg(0, SLIP_COUNT), 32'h0);
    expect_module(0, SLIP_COUNT, 32'h0, 32'hFFFF, "SLIP_COUNT after a write");
    write_reg(module_reg(0, EVENTS), 32'h1F);
    expect_module(0, EVENTS, 32'h0, 32'h1F, "EVENTS after clearing");
    expect_reg(REG_TRAIN_STATUS, 32'h0000_00C0, 32'h00FF_FFFF, "TRAIN_STATUS after clock faults");
    for (int m = 6; m < MODULES; m++) expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS without a fault");

    // training again
    start_training(8'h3F, 8'h3F);
    wait_trained(8'hFF, 6000);
    cycles(300);
    expect_reg(REG_TRAIN_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "TRAIN_STATUS after training again");
    require("receive words", 8 * 1500);
  endtask

  task automatic run_control_tracks();
    logic [19:0] track0;
    logic [19:0] track1;
    track0 = 20'h40000;
    track1 = 20'h80000;

    for (int m = 0; m < MODULES; m++) begin
      phase_ps[m] = random_phase();
      st_valid_pct[m] = 50;
      far_valid_pct[m] = 50;
    end
    break_lanes(0, RX, track0, STUCK0);
    break_lanes(1, RX, track0, STUCK1);
    break_lanes(2, RX, track1, STUCK0);
    break_lanes(3, RX, track1, STUCK1);
    break_lanes(4, TX, track0, STUCK0);
    break_lanes(5, TX, track0, STUCK1);
    break_lanes(6, TX, track1, STUCK1);
    break_lanes(6, RX, track0, STUCK1);
    break_lanes(7, RX, track0, STUCK1);
    break_lanes(7, RX, track1, STUCK0);
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    start_training(8'hFF, 8'hFF);
    block_followed[7] = 0;
    fork
      begin
        cycles(1200);
        tx_phase[7] = TXP_FAILED;
      end
    join_none
    wait_trained(8'h7F, 6000);
    cycles(1500);

    expect_reg(REG_TRAIN_STATUS, 32'h0000_807F, 32'h00FF_FFFF, "TRAIN_STATUS with broken control tracks");
    for (int m = 0; m < 7; m++) begin
      expect_module(m, RX_MAP, map_register(rx_map[m]), 32'h7FF, "RX_MAP with a broken control track");
      expect_module(m, TRAIN_RESULT, {12'b0, broken(m, RX)}, 32'h000F_FFFF, "TRAIN_RESULT with a broken control track");
      if (far_rx_track[m] != (broken(m, TX)[18] ? 1 : 0)) fail($sformatf("module %0d: far die selected the wrong track", m));
    end
    expect_module(7, STATUS, status_word(0, 1, 0, 0, 0, 0, 0, 0), 32'hDF, "STATUS with both tracks broken");
    expect_module(7, TRAIN_RESULT, 32'hC_0000, 32'h000F_FFFF, "TRAIN_RESULT with both tracks broken");
    require("transmit idle slots", 7 * 500);
    require("receive words", 7 * 500);
  endtask

  // cycles until a core reset has acted
  localparam int RESET_ACTS = 8;

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] status;
    bit finished;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    start_training(8'hFF, 8'hFF);
    wait_trained(8'hFF, 6000);
    cycles(200);

    // core reset during traffic and a write
    finished = 0;
    fork
      begin
        write_reg(module_reg(0, RX_MAP_SHADOW), 32'h0000_0062);
        finished = 1;
      end
    join_none
    wait (reg_req === 1'b1);
    repeat (3) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int m = 0; m < MODULES; m++) begin
      tx_phase[m] = TXP_RESET;
      rx_phase[m] = RXP_DEAD;
      check_from[m] = core_label + RESET_ACTS;
      block_followed[m] = 0;
      tx_traffic_label[m] = 0;
      drop_expected[m] = 0;
      drop_maybe[m] = 0;
      reset_block_model(m);
    end
    wait (finished);
    checked("register access across the start of a core reset");

    // accesses in core reset
    expect_reg(REG_ID, 32'h0, '1, "ID read in core reset");
    write_reg(module_reg(7, TX_MAP_SHADOW), 32'h0000_0021);
    expect_reg(REG_PORT_STATUS, 32'h2, 32'h3, "PORT_STATUS in core reset");
    write_reg(REG_PORT_STATUS, 32'h2);
    expect_reg(REG_PORT_STATUS, 32'h0, 32'h3, "PORT_STATUS after clearing DROPPED in core reset");
    cycles(100);

    // access right after the release
    for (int m = 0; m < MODULES; m++) tx_phase[m] = TXP_UNSURE;
    @(posedge reg_clk);
    #(2.5);
    core_rst_n = 1'b1;
    fork
      begin
        cycles(12);
        align_count();
      end
    join_none
    write_reg(module_reg(1, TX_MAP_SHADOW), 32'h0000_0224);
    for (int m = 0; m < MODULES; m++) tx_phase[m] = TXP_OFF;
    read_reg(REG_PORT_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("PORT_STATUS %h after the core reset ended", status));
    expect_module(1, TX_MAP_SHADOW, status[1] ? 32'h3FF : 32'h224, 32'h3FF, "TX_MAP_SHADOW written as the core reset ended");
    write_reg(REG_PORT_STATUS, 32'h2);
    read_module(0, RX_MAP_SHADOW, value);
    if (value[9:0] !== 10'h3FF && value[9:0] !== 10'h062) fail($sformatf("RX_MAP_SHADOW %h after a write met a core reset", value));
    checked("register values");
    if (status[1] === 1'b0) tx_map_shadow[1] = 10'h224;
    expect_module(7, TX_MAP_SHADOW, 32'h3FF, '1, "TX_MAP_SHADOW written in core reset");
    for (int m = 0; m < MODULES; m += 7) begin
      expect_module(m, STATUS, 32'h0, 32'hFF, "STATUS after a core reset");
      expect_module(m, EVENTS, 32'h0, 32'h1F, "EVENTS after a core reset");
      expect_module(m, RX_MAP, 32'h3FF, 32'h7FF, "RX_MAP after a core reset");
      expect_module(m, ARM, 32'h0, '1, "ARM after a core reset");
    end
    for (int m = 2; m < 4; m++) begin
      read_module(m, DROP_COUNT, value);
      if (value < drop_expected[m] || value > drop_expected[m] + drop_maybe[m]) begin
        fail($sformatf("module %0d: DROP_COUNT %0d after a core reset, expected %0d to %0d", m, value, drop_expected[m], drop_expected[m] + drop_maybe[m]));
      end
      checked("drop counts across a core reset");
    end

    // training again
    start_training(8'hFF, 8'hFF);
    wait_trained(8'hFF, 6000);
    cycles(200);

    // reg_clk reset during a handshake
    fork
      write_reg(module_reg(2, TX_MAP_SHADOW), 32'h0000_0043);
    join_none
    wait (reg_req === 1'b1);
    repeat (3) @(posedge reg_clk);
    #(2.5);
    reg_rst_n = 1'b0;
    repeat (5) begin
      @(posedge reg_clk);
      if (reg_ack !== 1'b0 || reg_rdata !== '0) fail($sformatf("reg_ack %b reg_rdata %h in reg_clk reset", reg_ack, reg_rdata));
      checked("register port quiet in reset");
    end
    #(2.5);
    reg_rst_n = 1'b1;
    read_module(2, TX_MAP_SHADOW, value);
    if (value[9:0] !== 10'h3FF && value[9:0] !== 10'h043) fail($sformatf("TX_MAP_SHADOW %h after a write met a reg_clk reset", value));
    if (u_reg.last_ack_cycles > 30) fail($sformatf("the first access after a reg_clk reset took %0d reg_clk cycles", u_reg.last_ack_cycles));
    checked("register access in the first cycle after a reg_clk reset");
    if (value[9:0] == 10'h043) tx_map_shadow[2] = 10'h043;
    expect_reg(REG_PORT_STATUS, 32'h1, 32'h3, "PORT_STATUS after a reg_clk reset");
    expect_reg(REG_TRAIN_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "TRAIN_STATUS after a reg_clk reset");
    cycles(200);
    require("receive words", 8 * 1000);
    require("transmit zero in reset", 8 * 50);
  endtask

  function automatic bit slot_seen(logic [31:0] value, int from, int to);
    for (int label = from; label <= to; label++) begin
      if (value == {top_frame(label), 8'b0, top_slot(label)}) return 1;
    end
    return 0;
  endfunction

  task automatic check_slot_register(string what);
    logic [31:0] value;
    read_reg(REG_SLOT, value);
    if (!slot_seen(value, u_reg.request_label - 4, u_reg.ack_label + 2)) begin
      fail($sformatf("%s: SLOT %h matches no count between cycles %0d and %0d", what, value, u_reg.request_label, u_reg.ack_label));
    end
    checked("slot count reads");
  endtask

  function automatic bit legal_status(logic [7:0] value);
    if (value[ST_TRAINED] != (value[ST_RX_TRAFFIC] && value[ST_TX_TRAFFIC])) return 0;
    if (value[ST_TRAINED] && (value[ST_TRAINING] || value[ST_FAILED])) return 0;
    if (value[ST_TRAINING] && value[ST_FAILED]) return 0;
    if (value[ST_TX_TRAFFIC] && !value[ST_FAR_DONE]) return 0;
    return 1;
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] previous;
    logic [15:0] unused [9];
    bit seen_training;
    bit seen_trained;
    int label;

    for (int m = 0; m < MODULES; m++) begin
      phase_ps[m] = random_phase();
      st_valid_pct[m] = 0;
    end
    break_lanes(4, RX, 20'h00040, STUCK0);
    break_lanes(4, TX, 20'h00800, STUCK1);
    break_lanes(5, RX, 20'h10204, STUCK0);
    break_lanes(6, RX, 20'h0007F, STUCK1);
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));

    // top reset values
    expect_reg(REG_ID, ID_VALUE, '1, "ID");
    expect_reg(REG_PORT_STATUS, 32'h1, '1, "PORT_STATUS after reset");
    expect_reg(REG_SLOT_STATUS, 32'h1, '1, "SLOT_STATUS after the first strobe");
    expect_reg(REG_TRAIN_START, 32'h0, '1, "TRAIN_START is write-only");
    expect_reg(REG_TRAIN_STATUS, 32'h0, '1, "TRAIN_STATUS after reset");
    check_slot_register("SLOT after reset");

    // module reset values
    for (int m = 0; m < MODULES; m += 7) begin
      expect_module(m, STATUS, 32'h0, '1, "STATUS after reset");
      expect_module(m, EVENTS, 32'h0, '1, "EVENTS after reset");
      expect_module(m, SLIP_COUNT, 32'h0, '1, "SLIP_COUNT after reset");
      expect_module(m, DROP_COUNT, 32'h0, '1, "DROP_COUNT after reset");
      expect_module(m, RX_MAP, 32'h3FF, '1, "RX_MAP after reset");
      expect_module(m, TX_MAP, 32'h3FF, '1, "TX_MAP after reset");
      expect_module(m, RX_MAP_SHADOW, 32'h3FF, '1, "RX_MAP_SHADOW after reset");
      expect_module(m, TX_MAP_SHADOW, 32'h3FF, '1, "TX_MAP_SHADOW after reset");
      expect_module(m, ARM, 32'h0, '1, "ARM after reset");
      expect_module(m, TRAIN_RESULT, 32'h0, '1, "TRAIN_RESULT after reset");
    end

    // read-only registers
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_TRAIN_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_SLOT, 32'hFFFF_FFFF);
    for (int offset = STATUS; offset <= TRAIN_RESULT; offset++) begin
      if (offset == EVENTS || offset == SLIP_COUNT || offset == DROP_COUNT || offset == RX_MAP_SHADOW || offset == TX_MAP_SHADOW || offset == ARM) continue;
      write_reg(module_reg(0, offset), 32'hFFFF_FFFF);
    end
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(REG_TRAIN_STATUS, 32'h0, '1, "TRAIN_STATUS after a write");
    check_slot_register("SLOT after a write");
    expect_module(0, STATUS, 32'h0, '1, "STATUS after a write");
    expect_module(0, RX_MAP, 32'h3FF, '1, "RX_MAP after a write");
    expect_module(0, TX_MAP, 32'h3FF, '1, "TX_MAP after a write");
    expect_module(0, TRAIN_RESULT, 32'h0, '1, "TRAIN_RESULT after a write");

    // write-one-to-clear
    write_reg(REG_SLOT_STATUS, 32'h0);
    expect_reg(REG_SLOT_STATUS, 32'h1, '1, "SLOT_STATUS after writing 0");
    write_reg(REG_SLOT_STATUS, 32'h1);
    expect_reg(REG_SLOT_STATUS, 32'h0, '1, "SLOT_STATUS after writing 1");

    // map shadows and refused maps
    for (int m = 0; m < MODULES; m++) write_map(m, TX, {1'b0, 5'(NONE), 5'(m + 2)});
    for (int m = 0; m < MODULES; m++) expect_module(m, TX_MAP_SHADOW, {22'b0, 5'(NONE), 5'(m + 2)}, '1, "TX_MAP_SHADOW");
    write_map(1, RX, {1'b0, 5'd4, 5'd9});
    expect_module(1, RX_MAP_SHADOW, 32'h3FF, '1, "RX_MAP_SHADOW after a refused map");
    expect_module(1, EVENTS, 32'h10, '1, "EVENTS after a refused map");
    write_reg(module_reg(1, EVENTS), 32'h0F);
    expect_module(1, EVENTS, 32'h10, '1, "EVENTS after writing other bits");
    write_reg(module_reg(1, EVENTS), 32'h10);
    expect_module(1, EVENTS, 32'h00, '1, "EVENTS after clearing BAD_MAP");
    write_map(1, TX, {1'b0, 5'(NONE), 5'd18});
    write_map(1, TX, {1'b0, 5'd7, 5'd7});
    write_map(1, RX, {1'b0, 5'd30, 5'd2});
    expect_module(1, TX_MAP_SHADOW, {22'b0, 5'(NONE), 5'd3}, '1, "TX_MAP_SHADOW after refused maps");
    expect_module(1, EVENTS, 32'h10, '1, "EVENTS after refused maps");
    write_reg(module_reg(1, EVENTS), 32'h1F);
    write_map(1, RX, {1'b0, 5'd17, 5'd0});
    expect_module(1, RX_MAP_SHADOW, 32'h220, 32'h3FF, "RX_MAP_SHADOW with lanes 0 and 17");
    expect_module(1, EVENTS, 32'h00, '1, "EVENTS after a legal map");

    // schedule halves
    write_reg(module_reg(2, TX_SCHEDULE + 6), 32'h1234_5678);
    write_reg(module_reg(2, TX_SCHEDULE + 7), 32'h9ABC_DEF0);
    expect_module(2, TX_SCHEDULE + 6, 32'h1234_5678, '1, "TX_SCHEDULE low half");
    expect_module(2, TX_SCHEDULE + 7, 32'h9ABC_DEF0, '1, "TX_SCHEDULE high half");
    write_reg(module_reg(2, TX_SCHEDULE + 6), 32'h0F0F_0F0F);
    expect_module(2, TX_SCHEDULE + 7, 32'h9ABC_DEF0, '1, "TX_SCHEDULE high half after a low write");
    expect_module(2, TX_SCHEDULE + 6, 32'h0F0F_0F0F, '1, "TX_SCHEDULE low half after a rewrite");
    write_reg(module_reg(2, RX_SCHEDULE + 401), 32'hCAFE_F00D);
    write_reg(module_reg(2, RX_SCHEDULE + 400), 32'h0000_0001);
    write_reg(module_reg(2, RX_SCHEDULE + 401), 32'h0000_0000);
    expect_module(2, RX_SCHEDULE + 400, 32'h0000_0001, '1, "RX_SCHEDULE low half after a high write");
    expect_module(2, RX_SCHEDULE + 401, 32'h0000_0000, '1, "RX_SCHEDULE high half rewritten with fewer ones");

    // ARM read back
    arm(3, next_top_frame() + 16'd1, 4'b0100);
    expect_module(3, ARM, {12'b0, 4'b0100, arm_frame[3]}, '1, "ARM while armed");
    wait_arms(8'h08);
    expect_module(3, ARM, {12'b0, 4'b0000, arm_frame[3]}, '1, "ARM after the switch");
    expect_module(3, TX_MAP, map_register({1'b0, tx_map_shadow[3]}), '1, "TX_MAP after an armed map switch");

    // unused addresses
    unused[0] = 16'h0006;
    unused[1] = 16'h00FF;
    unused[2] = 16'h0100;
    unused[3] = 16'h0FFF;
    unused[4] = module_reg(0, 'h00B);
    unused[5] = module_reg(0, 'h3FF);
    unused[6] = module_reg(5, 'h00B);
    unused[7] = 16'h5000;
    unused[8] = 16'hFFFF;
    foreach (unused[i]) write_reg(unused[i], 32'hFFFF_FFFF);
    foreach (unused[i]) expect_reg(unused[i], 32'h0, '1, "unused address");
    expect_reg(REG_ID, ID_VALUE, '1, "ID after writes to unused addresses");
    expect_module(0, TX_MAP_SHADOW, 32'h3E2, '1, "TX_MAP_SHADOW after writes to unused addresses");
    expect_reg(REG_TRAIN_STATUS, 32'h0, '1, "TRAIN_STATUS after writes to unused addresses");

    // drop count
    @(posedge core_clk);
    st_valid_pct[2] = 100;
    cycles(37);
    st_valid_pct[2] = 0;
    cycles(8);
    expect_module(2, DROP_COUNT, 32'(drop_expected[2]), '1, "DROP_COUNT of an untrained module");
    if (drop_expected[2] < 36) fail("too few words presented to module 2");
    write_reg(module_reg(2, DROP_COUNT), 32'h1234);
    expect_module(2, DROP_COUNT, 32'h0, '1, "DROP_COUNT after a write");
    drop_expected[2] = 0;
    write_reg(module_reg(2, SLIP_COUNT), 32'h1234);
    expect_module(2, SLIP_COUNT, 32'h0, '1, "SLIP_COUNT after a write");

    // frame strobe
    wait_top_slot(250, 250);
    repeat (6) @(posedge core_clk);
    #(0.1);
    st_frame_start = 1'b1;
    @(posedge core_clk);
    if (top_slot(core_label) != 8'd0) fail("the bench strobe missed slot 0");
    #(0.1);
    st_frame_start = 1'b0;
    expect_reg(REG_SLOT_STATUS, 32'h0, '1, "SLOT_STATUS after an agreeing strobe");
    check_slot_register("SLOT after an agreeing strobe");
    wait_top_slot(95, 95);
    repeat (5) @(posedge core_clk);
    label = core_label + 1;
    #(0.1);
    st_frame_start = 1'b1;
    align_frame = top_frame(label) + 16'd1;
    align_label = label;
    @(posedge core_clk);
    #(0.1);
    st_frame_start = 1'b0;
    expect_reg(REG_SLOT_STATUS, 32'h1, '1, "SLOT_STATUS after a realigning strobe");
    check_slot_register("SLOT after a realigning strobe");
    write_reg(REG_SLOT_STATUS, 32'h1);

    // status reads during training
    for (int m = 0; m < MODULES; m++) begin
      write_map(m, TX, {1'b0, NO_FAILURE});
      st_valid_pct[m] = 100;
    end
    start_training(8'hFF, 8'hFF);
    block_followed[5] = 0;
    fork
      begin
        cycles(1200);
        tx_phase[5] = TXP_FAILED;
      end
    join_none
    previous = '0;
    seen_training = 0;
    seen_trained = 0;
    for (int i = 0; i < 40 && !seen_trained; i++) begin
      read_module(0, STATUS, value);
      if (!legal_status(value[7:0])) fail($sformatf("module 0: STATUS %h is no state of one cycle", value));
      if (((previous[7:0] & 8'h38) & ~(value[7:0] & 8'h38)) != 8'h00) fail($sformatf("module 0: STATUS went from %h back to %h", previous, value));
      seen_training |= value[ST_TRAINING];
      seen_trained |= value[ST_TRAINED];
      previous = value;
      checked("status reads during training");
      read_reg(REG_TRAIN_STATUS, value);
      if (value[0] && value[16]) fail($sformatf("TRAIN_STATUS %h shows module 0 trained and training", value));
      checked("status reads during training");
    end
    if (!seen_training || !seen_trained) fail("status reads did not see module 0 both training and trained");
    wait_trained(8'h9F, 6000);
    cycles(100);

    // three lanes dead from the start fail training, seven keep the module in Seek
    expect_reg(REG_TRAIN_STATUS, 32'h0040_209F, '1, "TRAIN_STATUS after training");
    expect_module(5, TRAIN_RESULT, 32'h1_0204, '1, "TRAIN_RESULT with three dead lanes");
    expect_module(6, STATUS, status_word(0, 0, 1, 0, 0, 0, 0, 0), 32'hDF, "STATUS with seven dead lanes");
    expect_module(4, TRAIN_RESULT, 32'h0_0040, '1, "TRAIN_RESULT with a failed lane");
    expect_module(4, RX_MAP, 32'h3E6, '1, "RX_MAP with a failed lane");
    expect_module(4, TX_MAP, 32'h3EB, '1, "TX_MAP with a failed lane");
    read_module(1, RX_COUNT, value);
    begin
      bit found;
      found = 0;
      for (int l = u_reg.request_label - 16; l <= u_reg.ack_label + 2; l++) begin
        if (value == {far_count_log[1][l % 512][23:8], 8'b0, far_count_log[1][l % 512][7:0]}) found = 1;
      end
      if (!found) fail($sformatf("module 1: RX_COUNT %h matches no far count of the read's cycles", value));
      checked("receive count reads");
    end
    require("status reads during training", 4);
  endtask

  // each run has a process of its own, because Verilator compiles one large process very slowly
  string test;
  bit test_ready = 0;

  initial begin : main
    int seed;
    int width;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("seg_width=%d", width)) seg_width = width;
    seed_streams(seed);
    init_models();
    $display("run %s, seed %0d, core period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload", "swaps", "repair", "training", "phase", "clock_faults", "control_tracks", "resets", "registers": test_ready = 1;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase
  end

  initial begin : workload_run
    wait (test_ready);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin : swaps_run
    wait (test_ready);
    if (test == "swaps") begin
      run_swaps();
      finish_run();
    end
  end

  initial begin : repair_run
    wait (test_ready);
    if (test == "repair") begin
      run_repair();
      finish_run();
    end
  end

  initial begin : training_run
    wait (test_ready);
    if (test == "training") begin
      run_training();
      finish_run();
    end
  end

  initial begin : phase_run
    wait (test_ready);
    if (test == "phase") begin
      run_phase();
      finish_run();
    end
  end

  initial begin : clock_faults_run
    wait (test_ready);
    if (test == "clock_faults") begin
      run_clock_faults();
      finish_run();
    end
  end

  initial begin : control_tracks_run
    wait (test_ready);
    if (test == "control_tracks") begin
      run_control_tracks();
      finish_run();
    end
  end

  initial begin : resets_run
    wait (test_ready);
    if (test == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin : registers_run
    wait (test_ready);
    if (test == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin : watchdog
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 100.0;
    fork
      #(limit_us * 1000.0);
      wait (errors >= 60);
    join_any
    fail($sformatf("watchdog: run stopped at cycle %0d", core_label));
    finish_run();
  end
endmodule
