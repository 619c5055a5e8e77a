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

  // zero enables cancel, and other writes while armed are refused
  task automatic arm(int m, logic [15:0] frame, logic [3:0] bits);
    bit armed;
    armed = arm_bits[m] != '0;
    write_reg(module_reg(m, ARM), {12'b0, bits, frame});
    if (armed && bits == '0) arm_bits[m] = '0;
    if (armed) return;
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

  // frames at least lead cycles ahead
  function automatic logic [15:0] top_frame_after(int lead);
    return top_frame(core_label + lead) + 16'd1;
  endfunction

  function automatic logic [15:0] far_frame_after(int m, int lead);
    return 16'(far_frame[m] + 16'((int'(far_slot[m]) + lead) / 256) + 16'd1);
  endfunction

  // cycles of a frame's slot-0 word
  function automatic int top_label_of(logic [15:0] frame);
    return align_label + 256 * int'(16'(frame - align_frame));
  endfunction

  function automatic int far_label_of(int m, logic [15:0] frame);
    return far_edge_label[m] + 256 * int'(16'(frame - far_frame[m])) - int'(far_slot[m]);
  endfunction

  // core cycles of register accesses
  function automatic int access_span(int count);
    int span;
    span = u_reg.access_cycles > 0 ? u_reg.access_cycles : 120;
    return count * (span + 8);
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
      train_request_label[m] = u_reg.request_label;
      train_ack_label[m] = u_reg.ack_label;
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

  // the count restarts three or four cycles after the reset, so a strobe realigns it to a known cycle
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

  // schedule accesses in batches, to share the time of a training

  typedef struct packed {
    logic read;
    logic [2:0] m;
    logic dir;
    logic [7:0] slot;
    logic half;
    logic [31:0] value;
  } schedule_op_t;

  schedule_op_t schedule_ops [$];

  function automatic void queue_word(int m, int dir, int slot, logic [63:0] value, bit high_first);
    for (int k = 0; k < 2; k++) begin
      int half;
      half = high_first ? 1 - k : k;
      schedule_ops.push_back({1'b0, 3'(m), 1'(dir), 8'(slot), 1'(half), value[32*half +: 32]});
    end
  endfunction

  // one set of rows, then rows 0 and 7 read back
  function automatic void queue_rows(logic [7:0] mask, int dir, int set);
    for (int i = 0; i < SET_ROWS; i++) begin
      for (int m = 0; m < MODULES; m++) begin
        if (mask[m]) queue_word(m, dir, row_slot(m, i), crossbar_row(set_row(set, i)), (i + m) % 2 == 1);
      end
    end
    for (int m = 0; m < MODULES; m++) begin
      if (!mask[m]) continue;
      for (int i = 0; i < SET_ROWS; i += SET_ROWS - 1) begin
        for (int half = 0; half < 2; half++) schedule_ops.push_back({1'b1, 3'(m), 1'(dir), 8'(row_slot(m, i)), 1'(half), 32'b0});
      end
    end
  endfunction

  task automatic run_schedule_ops(int count);
    schedule_op_t op;
    int shadow;
    while (count != 0 && schedule_ops.size() > 0) begin
      op = schedule_ops.pop_front();
      if (op.read) begin
        shadow = 1 - (op.dir == 1'(TX) ? tx_bank[op.m] : rx_bank[op.m]);
        expect_module(int'(op.m), (op.dir == 1'(TX) ? TX_SCHEDULE : RX_SCHEDULE) + 2 * int'(op.slot) + int'(op.half),
                      sched[op.m][op.dir][shadow][op.slot][32*op.half +: 32], '1, "schedule half read back");
        checked("schedule halves read back");
      end else begin
        load_half(int'(op.m), int'(op.dir), int'(op.slot), int'(op.half), op.value);
      end
      count--;
    end
  endtask

  // ARM and its switches

  function automatic logic [3:0] direction_bits(int dir);
    return dir == TX ? 4'b0101 : 4'b1010;
  endfunction

  task automatic expect_arm(int m, logic [3:0] bits, logic [15:0] frame, string what);
    expect_module(m, ARM, {12'b0, bits, frame}, 32'h000F_FFFF, what);
  endtask

  typedef struct packed {
    logic [2:0] m;
    logic [31:0] request;
    logic [31:0] ack;
    logic [31:0] value;
  } arm_read_t;

  arm_read_t arm_reads [$];
  logic [15:0] planned_frame [MODULES];

  task automatic record_arm(int m);
    logic [31:0] value;
    read_module(m, ARM, value);
    arm_reads.push_back({3'(m), 32'(u_reg.request_label), 32'(u_reg.ack_label), value});
  endtask

  // reads that end before the switch show the enables, and reads that start after it show them
  // cleared
  task automatic judge_arm_reads(int dir, logic [3:0] bits);
    arm_read_t read;
    int at;
    logic [3:0] shown;
    while (arm_reads.size() > 0) begin
      read = arm_reads.pop_front();
      at = switch_label[read.m][dir];
      shown = read.value[19:16] & direction_bits(dir);
      if (read.value[15:0] !== planned_frame[read.m] || (read.value[19:16] & ~direction_bits(dir)) !== 4'b0 || read.value[31:20] !== '0) begin
        fail($sformatf("module %0d: ARM %h read around a switch for frame %h", read.m, read.value, planned_frame[read.m]));
      end
      if (int'(read.ack) < at - 4) begin
        if (shown !== bits) fail($sformatf("module %0d: ARM %h read at cycles %0d to %0d, before the switch at %0d", read.m, read.value, read.request, read.ack, at));
        checked("ARM reads just before a switch");
      end else if (int'(read.request) > at + (dir == TX ? 6 : 14)) begin
        if (shown !== 4'b0) fail($sformatf("module %0d: ARM %h read at cycles %0d to %0d, after the switch at %0d", read.m, read.value, read.request, read.ack, at));
        checked("ARM reads just after a switch");
      end else begin
        checked("ARM reads across a switch");
      end
    end
  endtask

  // timed bank swap
  // the maps are armed too, with shadows equal to the active maps, and the switch is two frames
  // clear of the accesses before it, so that an early one is seen
  task automatic timed_swap(logic [7:0] mask, int dir, bit refusals, bit reverse);
    logic [3:0] bits;
    logic [31:0] value;
    int count;
    int lead;
    int at;
    int first_at;
    int last_at;
    int slot;
    int shadow;
    int m;

    bits = direction_bits(dir);
    count = $countones(mask);
    lead = access_span(count * (refusals ? 9 : 3)) + 300;
    first_at = 0;
    last_at = 0;
    for (int i = 0; i < MODULES; i++) begin
      if (!mask[i]) continue;
      planned_frame[i] = dir == TX ? top_frame_after(lead) : far_frame_after(i, lead);
      at = dir == TX ? top_label_of(planned_frame[i]) : far_label_of(i, planned_frame[i]);
      if (first_at == 0 || at < first_at) first_at = at;
      if (at > last_at) last_at = at;
    end
    for (int i = 0; i < MODULES; i++) if (mask[i]) arm(i, planned_frame[i], bits);

    // refused writes
    if (refusals) begin
      for (int i = 0; i < MODULES; i++) begin
        if (!mask[i]) continue;
        shadow = 1 - (dir == TX ? tx_bank[i] : rx_bank[i]);
        slot = 0;
        for (int s = 255; s >= 0; s--) if (known[i][dir][shadow][s] == 2'b11) slot = s;
        value = known[i][dir][shadow][slot] == 2'b11 ? ~sched[i][dir][shadow][slot][31:0] : 32'h5A5A_0F0F;
        arm(i, planned_frame[i] + 16'd3, 4'b1111);
        expect_module(i, EVENTS, 32'h08, 32'h1F, "EVENTS after an ARM write refused while armed");
        write_reg(module_reg(i, EVENTS), 32'h08);
        load_half(i, dir, slot, 0, value);
        expect_module(i, EVENTS, 32'h08, 32'h1F, "EVENTS after a schedule write refused while armed");
        write_reg(module_reg(i, EVENTS), 32'h08);
        checked("writes refused while armed", 2);
      end
    end
    for (int i = 0; i < MODULES; i++) if (mask[i]) expect_arm(i, bits, planned_frame[i], "ARM while armed");

    if (core_label + access_span(count) > first_at - 8) fail("the bench planned a switch too close to its ARM writes");
    while (core_label < first_at - 8 - access_span(count)) @(posedge core_clk);
    for (int i = 0; i < MODULES; i++) begin
      m = reverse ? MODULES - 1 - i : i;
      if (mask[m]) record_arm(m);
    end
    while (core_label <= last_at + (dir == TX ? 6 : 14)) @(posedge core_clk);
    for (int i = 0; i < MODULES; i++) begin
      m = reverse ? i : MODULES - 1 - i;
      if (mask[m]) record_arm(m);
    end
    wait_arms(mask);
    judge_arm_reads(dir, bits);
  endtask

  // realigning strobe
  // the model's count moves first, so that the stream model sees the new slot 0 in time
  task automatic realign_at(int label);
    while (core_label < label - 2) @(posedge core_clk);
    align_frame = top_frame(label) + 16'd1;
    align_label = label;
    @(posedge core_clk);
    #(0.1);
    st_frame_start = 1'b1;
    @(posedge core_clk);
    #(0.1);
    st_frame_start = 1'b0;
  endtask

  // a late switch fires at the next slot 0, so the write is made early in a frame of its count
  task automatic arm_late(int m, int dir, logic [15:0] frame);
    if (dir == TX) wait_top_slot(8, 100);
    else wait_far_slot(m, 8, 100);
    arm(m, frame, dir == TX ? 4'b0001 : 4'b0010);
  endtask

  // two words each way in every module
  task automatic load_pairs();
    logic [63:0] first;
    logic [63:0] second;
    int slot;
    for (int m = 0; m < MODULES; m++) begin
      slot = (m % 4 == 1) ? 255 : (40 * m + 10) % 250;
      for (int d = 0; d < 2; d++) begin
        first = random_select();
        second = random_select();
        case (m % 4)
          2: begin
            load_half(m, d, slot, d, first[32*d +: 32]);
            load_half(m, d, slot + 1, 1 - d, second[32*(1 - d) +: 32]);
            load_half(m, d, slot, 1 - d, first[32*(1 - d) +: 32]);
            load_half(m, d, slot + 1, d, second[32*d +: 32]);
          end
          default: begin
            load_word(m, d, slot, first, (m + d) % 2 == 1);
            load_word(m, d, (slot + 1) % 256, second, (m + d) % 2 == 0);
          end
        endcase
      end
    end
  endtask

  task automatic run_swaps();
    int offsets [MODULES] = '{100, 100, 100, 100, 156, 156, 200, 37};
    logic [15:0] frame;
    logic [15:0] late [MODULES];
    logic [63:0] all_ones;
    int slot;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, offsets[m]);
    start_training(8'hFF, 8'hFF);
    load_pairs();
    wait_trained(8'hFF, 6000);
    expect_reg(REG_TRAIN_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "TRAIN_STATUS after training");

    // swaps under full traffic
    timed_swap(8'hFF, TX, 1, 0);
    timed_swap(8'hFF, RX, 0, 1);
    checked("bank swaps under traffic", 16);

    // words rewritten with fewer ones
    all_ones = (seg_width == 16) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_0000_00FF_FFFF;
    for (int m = 0; m < 2; m++) begin
      for (int d = 0; d < 2; d++) begin
        load_word(m, d, 50 + m, all_ones, d[0]);
        load_word(m, d, 50 + m, random_select() & random_select() & random_select(), !d[0]);
        for (int half = 0; half < 2; half++) begin
          expect_module(m, (d == TX ? TX_SCHEDULE : RX_SCHEDULE) + 2 * (50 + m) + half, sched[m][d][0][50 + m][32*half +: 32], '1,
                        "schedule half rewritten with fewer ones");
        end
      end
    end
    checked("schedule words rewritten with fewer ones", 4);

    // late switches
    // the two late frames differ in every bit of the upper byte
    for (int m = 0; m < MODULES; m++) begin
      late[m] = 16'hD555 - top_frame(core_label + 120);
      if (!frame_reached(top_frame(core_label), late[m])) fail("the bench chose a late frame that is not reached");
      arm_late(m, TX, late[m]);
    end
    wait_arms(8'hFF);
    for (int m = 0; m < MODULES; m++) begin
      late[m] = 16'hAAAA - far_frame[m];
      if (!frame_reached(far_frame[m], late[m])) fail("the bench chose a late frame that is not reached");
      arm_late(m, RX, late[m]);
    end
    wait_arms(8'hFF);
    for (int m = 0; m < MODULES; m++) expect_arm(m, 4'b0000, late[m], "ARM after a late switch");
    checked("late switches", 16);

    // refused writes and a cancel
    for (int m = 0; m < MODULES; m++) begin
      write_map(m, RX, {1'b0, 5'(17 - m), 5'(m)});
      write_map(m, TX, {1'b0, 5'(NONE), 5'((5 * m + 2) % 18)});
    end
    frame = top_frame_after(access_span(9 * MODULES) + 300);
    for (int m = 0; m < MODULES; m++) arm(m, frame, 4'b1111);
    for (int m = 0; m < MODULES; m++) begin
      slot = (m % 4 == 1) ? 255 : (40 * m + 10) % 250;
      arm(m, frame + 16'd5, 4'b0001);
      load_half(m, TX, slot, 0, 32'h0F0F_5A5A);
      load_half(m, RX, slot, 1, 32'hF0F0_A5A5);
      write_reg(module_reg(m, EVENTS), 32'h08);
      expect_module(m, EVENTS, 32'h04, 32'h1F, "EVENTS after clearing REFUSED");
      write_reg(module_reg(m, EVENTS), 32'h04);
      arm(m, frame, 4'b0000);
      expect_module(m, ARM, 32'h0, 32'h000F_0000, "ARM after a cancelling write");
      checked("refused writes", 3);
      checked("cancelled switches");
    end
    if (frame_reached(top_frame(core_label + 8), frame)) fail("the bench planned the cancelled switch too close");
    while (!frame_reached(top_frame(core_label), frame + 16'd2)) @(posedge core_clk);
    for (int m = 0; m < MODULES; m++) expect_module(m, STATUS, trained_status(m), 32'hFF, "STATUS after a cancelled switch");

    // map change on both dies
    frame = top_frame_after(access_span(MODULES) + 600);
    for (int m = 0; m < MODULES; m++) begin
      far_tx_map_shadow[m] = rx_map_shadow[m][9:0];
      far_arm_frame[m] = frame;
      far_arm_bits[m] = 4'b0100;
      for (int p = 0; p < 20; p++) f2b_next[m][p] = failed_of(rx_map_shadow[m][9:0])[p] ? NOISE : GOOD;
      f2b_next_frame[m] = frame;
      f2b_next_pending[m] = 1;
      arm(m, frame, 4'b1100);
    end
    wait_arms(8'hFF);
    cycles(600);
    for (int m = 0; m < MODULES; m++) begin
      expect_module(m, RX_MAP, map_register(rx_map[m]), 32'h7FF, "RX_MAP after the armed change");
      expect_module(m, TX_MAP, map_register({1'b0, tx_map[m]}), 32'h3FF, "TX_MAP after the armed change");
    end
    checked("repair maps changed under traffic", 16);

    for (int m = 0; m < MODULES; m++) begin
      expect_module(m, STATUS, trained_status(m), 32'hFF, "STATUS after the swaps");
      expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS after the swaps");
    end
    require("ARM reads just before a switch", 4);
    require("ARM reads just after a switch", 4);
    require("receive words", 8 * 4000);
    require("transmit words", 8 * 4000);
  endtask

  // repair maps
  // over 20 rounds each module trains with every lane as the lowest and as the second failed lane
  localparam int REPAIR_ROUNDS = 20;

  function automatic logic [9:0] repair_map(int m, int dir, int round);
    int i;
    i = (round + 3 * m + (dir == TX ? 10 : 0)) % REPAIR_ROUNDS;
    if (i < 17) return {5'(i + 1), 5'(i)};
    if (i == 17) return {5'(NONE), 5'd17};
    if (dir == RX) return i == 18 ? {5'd17, 5'd0} : {5'd13, 5'd4};
    return i == 18 ? {5'd15, 5'd2} : {5'd11, 5'd6};
  endfunction

  // schedule accesses per training
  localparam int REPAIR_OPS = 18;

  task automatic run_repair();
    logic [9:0] map;
    int index;
    int stage;
    byte mode;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));

    // receive words first, then the transmit rows of both banks
    // the second transmit swap is armed a frame further ahead, so that an early one is seen
    for (int m = 0; m < MODULES; m++) begin
      for (int k = 0; k < 2; k++) queue_word(m, RX, 128 * k + (7 * m + 5) % 128, random_select(), k == 1);
    end
    stage = 0;
    for (int round = 0; round < REPAIR_ROUNDS; round++) begin
      for (int m = 0; m < MODULES; m++) begin
        tx_phase[m] = (tx_phase[m] == TXP_TRAINING) ? TXP_SKIP : tx_phase[m];
        rx_phase[m] = RXP_LOOSE;
        heal_lanes(m);
        for (int dir = 0; dir < 2; dir++) begin
          map = repair_map(m, dir, round);
          index = round * MODULES + m + (dir == TX ? 86 : 0);
          // a noisy lane can look in step by chance, so noise stays above the lowest good lane
          mode = (index % 3 == 0) ? STUCK0 : (index % 3 == 1) ? STUCK1 : (map[4:0] > 1 ? NOISE : STUCK1);
          break_lanes(m, dir, {2'b00, failed_of(map)}, mode);
        end
      end
      start_training(8'hFF, 8'hFF);
      run_schedule_ops(round == 0 ? -1 : REPAIR_OPS);
      wait_trained(8'hFF, 5000);

      if (schedule_ops.size() == 0 && stage < 3) begin
        for (int m = 0; m < MODULES; m++) begin
          if (stage == 0) arm(m, next_far_frame(m), 4'b0010);
          else arm(m, next_top_frame() + 16'd1, 4'b0001);
        end
        wait_arms(8'hFF);
        if (stage < 2) queue_rows(8'hFF, TX, stage);
        stage++;
      end

      // the reads give each round about 200 cycles of traffic
      index = round % MODULES;
      expect_module(index, TRAIN_RESULT, {12'b0, broken(index, RX)}, 32'h000F_FFFF, "TRAIN_RESULT after training");
      index = (round + round / MODULES) % MODULES;
      if (round % 2 == 0) expect_module(index, RX_MAP, map_register(rx_map[index]), 32'h7FF, "RX_MAP after training");
      else expect_module(index, TX_MAP, map_register({1'b0, tx_map[index]}), 32'h3FF, "TX_MAP after training");
      for (int m = 0; m < MODULES; m++) begin
        checked("receive repair maps trained");
        checked("transmit repair maps trained");
      end
    end
    cycles(600);
    if (stage < 3) fail($sformatf("only %0d of the 3 schedule batches of the repair run were swapped in", stage));
    require("receive repair maps trained", MODULES * REPAIR_ROUNDS);
    require("transmit repair maps trained", MODULES * REPAIR_ROUNDS);
    require("schedule halves read back", 2 * MODULES * 4);
  endtask

  // a realigned slot 0 is a slot 0 of the count, so a switch for the new frame fires there
  task automatic run_realigned_switches();
    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    cycles(300);
    for (int m = 0; m < MODULES; m++) begin
      wait_top_slot(8, 40);
      arm(m, top_frame(core_label + 1) + 16'd1, 4'b0101);
      realign_at(core_label + 30);
      cycles(8);
      expect_arm(m, 4'b0000, arm_frame[m], "ARM after a switch due at a realigned slot 0");
      expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS after a switch due at a realigned slot 0");
      expect_module(m, STATUS, status_word(0, 0, 0, 0, 0, 0, tx_bank[m], rx_bank[m]), 32'hFF, "STATUS after a switch due at a realigned slot 0");
      checked("switches due at a realigned slot 0");
    end
    require("switches due at a realigned slot 0", MODULES);
  endtask

  task automatic run_crossbar();
    int offset;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    // one far offset for all modules, so that their receive switches meet
    offset = rand_below(RNG_TEST, 256);
    for (int m = 0; m < MODULES; m++) set_far_offset(m, offset);
    start_training(8'hFF, 8'hFF);
    queue_rows(8'hFF, RX, 0);
    run_schedule_ops(-1);
    wait_trained(8'hFF, 6000);
    timed_swap(8'hFF, RX, 0, 0);
    queue_rows(8'hFF, RX, 1);
    run_schedule_ops(-1);
    timed_swap(8'hFF, RX, 0, 1);
    cycles(600);

    for (int m = 0; m < MODULES; m++) expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS after the receive swaps");
    require("schedule halves read back", 2 * MODULES * 4);
    require("ARM reads just before a switch", 2 * MODULES);
    require("ARM reads just after a switch", 2 * MODULES);
    require("receive words", 8 * 4000);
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

    // map switch in the first traffic frame
    // the far die still sends its LAST frame then, whose DONE must no longer load the map, and
    // seven broken lanes hold each far receive side back until they heal, 300 cycles apart
    for (int m = 0; m < MODULES; m++) write_map(m, TX, {1'b0, 5'(NONE), 5'(2 * m + 1)});
    for (int m = 0; m < MODULES; m++) begin
      rx_phase[m] = RXP_LOOSE;
      heal_lanes(m);
      break_lanes(m, TX, 20'h0007F, STUCK0);
      set_far_offset(m, 16 + 24 * m);
    end
    start_training(8'hFF, 8'hFF);
    for (int m = 0; m < MODULES; m++) begin
      tx_map[m] = NO_FAILURE;
      fork
        automatic int module_index = m;
        begin
          cycles(300 * (module_index + 1));
          break_lanes(module_index, TX, 20'h0007F, GOOD);
        end
      join_none
    end
    for (int m = 0; m < MODULES; m++) begin
      while (tx_traffic_label[m] == 0) @(posedge core_clk);
      if (core_label + access_span(1) > tx_traffic_label[m] - 4) fail($sformatf("module %0d: the bench could not arm for the first frame of traffic", m));
      arm(m, top_frame(tx_traffic_label[m]), 4'b0100);
      checked("transmit map switches in the first frame of traffic");
    end
    wait_trained(8'hFF, 3000);
    cycles(300);
    for (int m = 0; m < MODULES; m++) expect_module(m, TX_MAP, map_register({1'b0, tx_map[m]}), 32'h3FF, "TX_MAP after a switch in the first frame of traffic");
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

  // retraining near a core edge
  // the forwarded edges of modules 0 and 1 start 3 ps after and before a core edge and cross it
  // in steps of 2 ps, so that no edge meets it exactly
  localparam int EDGE_PS = 3;
  localparam int DRIFT_STEP_PS = 2;

  task automatic run_retrain_edge();
    int settled [MODULES];
    int lane;
    logic [7:0] near_mask;

    near_mask = 8'h03;
    phase_ps[0] = EDGE_PS;
    phase_ps[1] = period_ps - EDGE_PS;
    for (int m = 2; m < MODULES; m++) phase_ps[m] = random_phase();
    for (int m = 0; m < MODULES; m++) begin
      if (near_mask[m]) begin
        // either count is allowed at the first training
        rx_lat_low[m] = 6;
        rx_lat_high[m] = 8;
        rx_lat_in_figure[m] = 0;
      end
    end
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    start_training(8'hFF, 8'hFF);
    wait_trained(8'hFF, 6000);
    cycles(300);
    for (int m = 0; m < 2; m++) begin
      $display("module %0d: forwarded edge %0d ps from the core edge, receive latency %0d cycles at the first training",
               m, m == 0 ? EDGE_PS : -EDGE_PS, rx_lat_first[m]);
    end

    // drift across the core edge, held read point
    for (int m = 0; m < MODULES; m++) begin
      rx_lat_constant[m] = 0;
      if (near_mask[m]) begin
        rx_lat_low[m] = 5;
        rx_lat_high[m] = 9;
      end
      wander_ps[m] = (m % 2 == 0) ? -DRIFT_STEP_PS : DRIFT_STEP_PS;
      wander_edges[m] = 2 * EDGE_PS / DRIFT_STEP_PS;
    end
    cycles(40);
    for (int m = 0; m < MODULES; m++) begin
      rx_lat_first[m] = -1;
      rx_lat_constant[m] = 1;
    end
    cycles(300);
    for (int m = 0; m < MODULES; m++) begin
      settled[m] = rx_lat_first[m];
      if (settled[m] < 0) fail($sformatf("module %0d: no word delivered after the drift", m));
    end
    for (int m = 0; m < 2; m++) begin
      $display("module %0d: forwarded edge %0d ps from the core edge, receive latency %0d cycles before the lane failure",
               m, m == 0 ? -EDGE_PS : EDGE_PS, settled[m]);
    end
    expect_reg(REG_TRAIN_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "TRAIN_STATUS after the drift");
    for (int m = 0; m < 2; m++) expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS after the drift");

    // one receive lane fails, and both dies retrain
    for (int m = 0; m < MODULES; m++) begin
      rx_phase[m] = RXP_LOOSE;
      lane = (5 + 7 * m) % LANES;
      break_lanes(m, RX, 20'(1) << lane, (m % 2 == 0) ? STUCK0 : STUCK1);
    end
    start_training(8'hFF, 8'hFF);
    wait_trained(8'hFF, 6000);
    cycles(300);

    for (int m = 0; m < MODULES; m++) begin
      if (m < 2) $display("module %0d: receive latency %0d cycles after the repair", m, rx_lat_first[m]);
      if (rx_lat_first[m] < 0) begin
        fail($sformatf("module %0d: no word delivered after the repair", m));
      end else if (rx_lat_first[m] != settled[m]) begin
        fail($sformatf("module %0d: receive latency %0d cycles after the repair, %0d before the lane failed", m, rx_lat_first[m], settled[m]));
      end
      checked("receive latency held over a repair");
    end
    expect_reg(REG_TRAIN_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "TRAIN_STATUS after the repair");
    for (int m = 0; m < 2; m++) begin
      expect_module(m, RX_MAP, map_register(rx_map[m]), 32'h7FF, "RX_MAP after the repair");
      expect_module(m, TRAIN_RESULT, {12'b0, broken(m, RX)}, 32'h000F_FFFF, "TRAIN_RESULT after the repair");
    end
    require("receive latency held over a repair", MODULES);
    require("receive words", 8 * 600);
  endtask

  task automatic run_clock_faults();
    int start;
    int deadline [MODULES];
    int kind [MODULES];
    int slips [MODULES];
    logic [7:0] faulted;
    logic [31:0] events;

    for (int m = 0; m < MODULES; m++) begin
      phase_ps[m] = random_phase();
      slips[m] = 0;
    end
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    start_training(8'hFF, 8'hFF);
    wait_trained(8'hFF, 6000);
    cycles(300);

    // four rounds of faults, rotated by two modules a round
    // words delivered before a fault can be found are not compared
    for (int round = 0; round < 4; round++) begin
      wait_far_slot(0, 100, 110);
      start = core_label + 20;
      faulted = '0;
      for (int m = 0; m < MODULES; m++) begin
        kind[m] = (m + 2 * round) % MODULES;
        case (kind[m])
          0: begin
            drop_label[m] = start;
            drop_edges[m] = 1;
            deadline[m] = start + 256 + 12;
          end
          1: begin
            drop_label[m] = start + ((250 - int'(far_slot[m])) & 255);
            drop_edges[m] = 1;
            deadline[m] = drop_label[m] + 256 + 12;
          end
          2: begin
            stop_label[m] = start;
            restart_label[m] = start + 40;
            deadline[m] = start + 24;
          end
          3: begin
            stop_label[m] = start;
            restart_label[m] = start + 500;
            deadline[m] = start + 24;
          end
          4: begin
            drop_label[m] = start;
            drop_edges[m] = 5;
            deadline[m] = start + 5 + 24;
          end
          5: begin
            drop_label[m] = start;
            drop_edges[m] = 3;
            deadline[m] = start + 3 + 24;
          end
          default: continue;
        endcase
        faulted[m] = 1'b1;
        rx_phase[m] = RXP_LOOSE;
        fork
          automatic int module_index = m;
          begin
            while (core_label < deadline[module_index]) @(posedge core_clk);
            rx_phase[module_index] = RXP_DEAD;
          end
        join_none
      end
      while (core_label < start + 600) @(posedge core_clk);
      cycles(100);

      expect_reg(REG_TRAIN_STATUS, {24'b0, ~faulted}, 32'h00FF_FFFF, "TRAIN_STATUS after clock faults");
      for (int m = 0; m < MODULES; m++) begin
        if (!faulted[m]) begin
          expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS without a fault");
          continue;
        end
        slips[m]++;
        if (round == 0) expect_module(m, STATUS, status_word(0, 0, 0, 0, 1, 0, 0, 0), 32'h1B, "STATUS after a clock fault");
        expect_module(m, SLIP_COUNT, 32'(slips[m]), 32'hFFFF, "SLIP_COUNT after clock faults");
        read_module(m, EVENTS, events);
        if (kind[m] < 2) begin
          if (events[4:0] !== 5'h01) fail($sformatf("module %0d: EVENTS %h after a lost edge, SLIP expected", m, events));
        end else begin
          if (events[4:0] !== 5'h02) fail($sformatf("module %0d: EVENTS %h after lost edges or a stop, CLOCK expected", m, events));
        end
        checked("clock faults found");
        write_reg(module_reg(m, EVENTS), 32'h1F);
      end

      // the counts are cleared once, so that they are seen to count again from 0
      if (round == 1) begin
        for (int m = 0; m < MODULES; m++) begin
          write_reg(module_reg(m, SLIP_COUNT), 32'h0);
          expect_module(m, SLIP_COUNT, 32'h0, 32'hFFFF, "SLIP_COUNT after a write");
          slips[m] = 0;
        end
      end

      start_training(faulted, faulted);
      wait_trained(8'hFF, 6000);
      cycles(100);
    end

    expect_reg(REG_TRAIN_STATUS, 32'h0000_00FF, 32'h00FF_FFFF, "TRAIN_STATUS after training again");
    for (int m = 0; m < MODULES; m++) expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS after training again");
    require("clock faults found", 4 * 6);
    require("receive words", 8 * 1500);
  endtask

  task automatic run_control_tracks();
    logic [19:0] track0;
    logic [19:0] track1;
    logic [19:0] late_lane;
    track0 = 20'h40000;
    track1 = 20'h80000;
    late_lane = 20'h00200;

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

    // lane lost late in the check windows of modules 0 and 4
    // the far die starts after the block, and the window then closes 545 cycles after the first
    // far pattern word, so the lane breaks 4 cycles before that and must still be found failed
    for (int m = 0; m < MODULES; m += 4) begin
      fork
        automatic int module_index = m;
        begin
          int begun;
          while (phy_rx_data[module_index] == '0) @(posedge core_clk);
          begun = core_label;
          while (core_label < begun + 541) @(posedge core_clk);
          break_lanes(module_index, RX, late_lane, STUCK1);
          predict_training(module_index);
        end
      join_none
    end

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
    for (int m = 0; m < MODULES; m += 4) begin
      if (rx_map[m][9:5] != 5'(NONE) || rx_map[m][4:0] != 5'd9) fail($sformatf("module %0d: lane 9 was not broken before the check window closed", m));
      checked("lanes lost late in the check window");
    end
    expect_module(7, STATUS, status_word(0, 1, 0, 0, 0, 0, 0, 0), 32'hDF, "STATUS with both tracks broken");
    expect_module(7, TRAIN_RESULT, 32'hC_0000, 32'h000F_FFFF, "TRAIN_RESULT with both tracks broken");
    require("transmit idle slots", 7 * 500);
    require("receive words", 7 * 500);

    // retraining with the tracks healed
    // modules 0 to 2 keep exactly twelve good lanes, a different six broken in each
    for (int m = 0; m < MODULES; m++) heal_lanes(m);
    for (int m = 0; m < 3; m++) break_lanes(m, RX, 20'h0003F << (6 * m), STUCK1);

    // module 7 retrains against a far die that never left its pattern, so its check window closes
    // 553 cycles after the block's first pattern word, and a lane lost 4 cycles before that must be found failed
    fork
      begin
        int begun;
        while (phy_tx_data[7] == '0) @(posedge core_clk);
        begun = core_label;
        block_followed[7] = 1;
        while (core_label < begun + 549) @(posedge core_clk);
        break_lanes(7, RX, late_lane, STUCK1);
        predict_training(7);
      end
    join_none

    start_training(8'hFF, 8'h7F);
    for (int m = 0; m < 3; m++) block_followed[m] = 0;
    fork
      begin
        cycles(1200);
        for (int m = 0; m < 3; m++) tx_phase[m] = TXP_FAILED;
      end
    join_none
    wait_trained(8'hF8, 6000);
    cycles(300);

    expect_reg(REG_TRAIN_STATUS, 32'h0000_07F8, 32'h00FF_FFFF, "TRAIN_STATUS after retraining");
    for (int m = 0; m < 3; m++) begin
      expect_module(m, STATUS, status_word(0, 1, 0, 0, 0, 0, 0, 0), 32'hDF, "STATUS with six lanes broken");
      expect_module(m, TRAIN_RESULT, {12'b0, broken(m, RX)}, 32'h000F_FFFF, "TRAIN_RESULT with six lanes broken");
      checked("trainings failed on twelve good lanes");
    end
    for (int m = 3; m < MODULES; m++) begin
      expect_module(m, RX_MAP, map_register(rx_map[m]), 32'h7FF, "RX_MAP after retraining");
      expect_module(m, TRAIN_RESULT, {12'b0, broken(m, RX)}, 32'h000F_FFFF, "TRAIN_RESULT after retraining");
    end
    if (rx_map[7][9:5] != 5'(NONE) || rx_map[7][4:0] != 5'd9) fail("module 7: lane 9 was not broken before the check window closed");
    checked("lanes lost late in the check window");
    require("receive words", 5 * 1000);

    // the other two sets of six in modules 0 to 2, so that every lane of each module is one of
    // its twelve good lanes in some training
    for (int round = 1; round < 3; round++) begin
      for (int m = 0; m < 3; m++) begin
        heal_lanes(m);
        break_lanes(m, RX, 20'h0003F << (6 * ((m + round) % 3)), STUCK1);
      end
      start_training(8'h07, 8'h07);
      for (int m = 0; m < 3; m++) block_followed[m] = 0;
      cycles(1200);
      for (int m = 0; m < 3; m++) begin
        tx_phase[m] = TXP_FAILED;
        expect_module(m, STATUS, status_word(0, 1, 0, 0, 0, 0, 0, 0), 32'hDF, "STATUS with six lanes broken");
        expect_module(m, TRAIN_RESULT, {12'b0, broken(m, RX)}, 32'h000F_FFFF, "TRAIN_RESULT with six lanes broken");
        checked("trainings failed on twelve good lanes");
      end
    end
    require("trainings failed on twelve good lanes", 9);
    require("lanes lost late in the check window", 3);
  endtask

  // core cycles from the register port's first sample of a request to the cycle in which a
  // module takes its write
  localparam int WRITE_TAKEN = 23;

  function automatic longint next_reg_edge(longint after_ps);
    longint first;
    first = 3700;
    if (after_ps <= first) return first;
    return first + ((after_ps - first + 9999) / 10000) * 10000;
  endfunction

  // ARM writes for a frame far ahead, each taken in the cycle before a transmit boundary, which
  // a realigning strobe places there, and cancelled again
  task automatic arm_before_boundaries();
    longint reg_edge;
    int taken;
    logic [15:0] frame;
    for (int m = 0; m < MODULES; m++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        reg_edge = next_reg_edge(now_ps() + 300 * longint'(period_ps));
        taken = label_at(reg_edge + 10000) + WRITE_TAKEN;
        realign_at(taken - 254 + offset);
        frame = top_frame(core_label) + 16'd2000;
        while (now_ps() < reg_edge - 5000) @(posedge core_clk);
        arm(m, frame, 4'b0001);
        arm(m, frame, 4'b0000);
        checked("ARM writes taken next to a transmit boundary");
      end
      expect_arm(m, 4'b0000, arm_frame[m], "ARM after writes next to a transmit boundary");
      expect_module(m, EVENTS, 32'h00, 32'h1F, "EVENTS after ARM writes next to a transmit boundary");
      expect_module(m, STATUS, status_word(0, 0, 0, 0, 0, 0, 0, 0), 32'hFF, "STATUS after ARM writes next to a transmit boundary");
    end
  endtask

  // every cycle with the strobe high is slot 0 of a new frame
  task automatic hold_frame_start(int count);
    int first;
    logic [15:0] frame;
    wait_top_slot(8, 200);
    @(posedge core_clk);
    first = core_label + 1;
    frame = top_frame(first - 1);
    aligned = 0;
    align_frame = frame + 16'(count);
    align_label = first + count - 1;
    #(0.1);
    st_frame_start = 1'b1;
    while (core_label < first + count - 1) @(posedge core_clk);
    #(0.1);
    st_frame_start = 1'b0;
    aligned = 1;
  endtask

  task automatic run_frames();
    logic [31:0] value;
    longint reg_edge;
    bit found;
    int waited;

    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    // module 0's forwarded clock is high for a quarter period and its words change after the
    // falling edge, inside the input delay, so a write on that edge takes the old word
    fwd_high_ps[0] = period_ps / 4;
    launch_ps[0] = 320;
    bring_up();
    arm_before_boundaries();

    // training and traffic at frames above 4095
    hold_frame_start(4400);
    check_slot_register("SLOT after the strobe was held");
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    start_training(8'hFF, 8'hFF);
    wait_trained(8'hFF, 6000);
    cycles(600);
    require("receive words", 8 * 400);

    // far receive sides held back by seven broken lanes, so that each block waits two to five
    // frames for the far DONE, in two rounds one frame apart
    for (int round = 0; round < 2; round++) begin
      for (int m = 0; m < MODULES; m++) break_lanes(m, TX, 20'h0007F, STUCK0);
      start_training(8'hFF, 8'hFF);
      for (int m = 0; m < MODULES; m++) begin
        tx_map[m] = NO_FAILURE;
        fork
          automatic int module_index = m;
          automatic int delay = 900 + 96 * m + 256 * round;
          begin
            cycles(delay);
            break_lanes(module_index, TX, 20'h0007F, GOOD);
          end
        join_none
      end
      wait_trained(8'hFF, 5000);
    end

    // training restarts while each block waits for the far DONE, one in each slot of a 16-slot
    // group, after which DONE must stay clear until a new Check could have ended
    for (int m = 0; m < MODULES; m++) break_lanes(m, TX, 20'h0007F, STUCK0);
    start_training(8'hFF, 8'hFF);
    for (int k = 0; k < 16; k++) begin
      cycles(700);
      reg_edge = next_reg_edge(now_ps() + 30 * longint'(period_ps));
      while (label_at(reg_edge + 10000) % 16 != k) reg_edge += 10000;
      while (now_ps() < reg_edge - 5000) @(posedge core_clk);
      start_training(8'hFF, 8'h00);
      checked("training restarts while waiting for the far DONE");
    end
    cycles(700);
    for (int m = 0; m < MODULES; m++) heal_lanes(m);

    // information lane cut once the block's DONE is out, so no later frame number reaches it
    start_training(8'hFF, 8'hFF);
    cycles(16);
    for (int m = 0; m < MODULES; m++) begin
      fork
        automatic int module_index = m;
        begin
          while (block_done_label[module_index] == 0) @(posedge core_clk);
          // a torn information word can load any transmit map, so transmit words are not judged
          info_lane_cut[module_index] = 1;
          rx_phase[module_index] = RXP_DEAD;
          tx_phase[module_index] = TXP_UNSURE;
          break_lanes(module_index, RX, 20'h00001, STUCK0);
        end
      join_none
    end
    waited = 0;
    for (int m = 0; m < MODULES; m++) begin
      while (!info_lane_cut[m] && waited < 3000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!info_lane_cut[m]) fail($sformatf("module %0d: no DONE from the block after a training start", m));
    end
    cycles(700);
    for (int m = 0; m < MODULES; m++) begin
      read_module(m, RX_COUNT, value);
      found = 0;
      for (int l = u_reg.request_label - 16; l <= u_reg.ack_label + 2; l++) begin
        if (value == {far_count_log[m][l % 512][23:8], 8'b0, far_count_log[m][l % 512][7:0]}) found = 1;
      end
      if (!found) fail($sformatf("module %0d: RX_COUNT %h with the information lane cut matches no far count of the read's cycles", m, value));
      checked("receive count reads with the information lane cut");
    end
    require("ARM writes taken next to a transmit boundary", 3 * MODULES);
    require("block DONE clear after a training start", 16 * MODULES);
  endtask

  // cycles until a core reset has acted
  localparam int RESET_ACTS = 8;

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] status;
    bit finished;

    // one failed lane each way, so that no active map is at its reset value
    for (int m = 0; m < MODULES; m++) begin
      phase_ps[m] = random_phase();
      break_lanes(m, RX, 20'h1 << (2 * m + 1), STUCK0);
      break_lanes(m, TX, 20'h1 << (16 - 2 * m), STUCK1);
    end
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    start_training(8'hFF, 8'hFF);
    wait_trained(8'hFF, 6000);
    cycles(200);

    // state for the reset to clear
    for (int m = 0; m < MODULES; m++) begin
      write_map(m, RX, {1'b1, 5'(m + 9), 5'(m)});
      write_map(m, TX, {1'b0, 5'(NONE), 5'(m + 3)});
      write_map(m, TX, {1'b0, 5'd3, 5'd3});
      arm(m, top_frame(core_label) + 16'h0100, 4'b1111);
    end
    for (int m = 0; m < 4; m++) begin
      rx_phase[m] = RXP_LOOSE;
      drop_label[m] = core_label + 20;
      drop_edges[m] = 3;
    end
    cycles(60);
    for (int m = 0; m < 4; m++) rx_phase[m] = RXP_DEAD;
    cycles(200);
    expect_module(0, SLIP_COUNT, 32'h1, 32'hFFFF, "SLIP_COUNT before a core reset");
    expect_module(7, ARM, {12'b0, 4'b1111, arm_frame[7]}, '1, "ARM before a core reset");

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
    for (int m = 0; m < MODULES; m++) begin
      expect_module(m, STATUS, 32'h0, 32'hFF, "STATUS after a core reset");
      expect_module(m, EVENTS, 32'h0, 32'h1F, "EVENTS after a core reset");
      expect_module(m, SLIP_COUNT, 32'h0, '1, "SLIP_COUNT after a core reset");
      expect_module(m, RX_MAP, 32'h3FF, '1, "RX_MAP after a core reset");
      expect_module(m, TX_MAP, 32'h3FF, '1, "TX_MAP after a core reset");
      if (m != 0) expect_module(m, RX_MAP_SHADOW, 32'h3FF, '1, "RX_MAP_SHADOW after a core reset");
      if (m != 1) expect_module(m, TX_MAP_SHADOW, 32'h3FF, '1, "TX_MAP_SHADOW after a core reset");
      expect_module(m, ARM, 32'h0, '1, "ARM after a core reset");
      expect_module(m, TRAIN_RESULT, 32'h0, '1, "TRAIN_RESULT after a core reset");
    end
    for (int m = 0; m < MODULES; m++) begin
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
    logic [15:0] unused [9];
    logic [9:0] illegal [6];
    int read_only [4];
    logic [10:0] map;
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

    // read-only writes, then reset values
    read_only = '{STATUS, RX_MAP, TX_MAP, TRAIN_RESULT};
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_TRAIN_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_SLOT, 32'hFFFF_FFFF);
    for (int m = 0; m < MODULES; m++) begin
      write_reg(module_reg(m, read_only[m % 4]), 32'hFFFF_FFFF);
      write_reg(module_reg(m, read_only[(m + 1) % 4]), 32'hFFFF_FFFF);
    end
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(REG_TRAIN_STATUS, 32'h0, '1, "TRAIN_STATUS after a write");
    check_slot_register("SLOT after a write");
    for (int m = 0; m < MODULES; m++) begin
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

    // write-one-to-clear
    write_reg(REG_SLOT_STATUS, 32'h0);
    expect_reg(REG_SLOT_STATUS, 32'h1, '1, "SLOT_STATUS after writing 0");
    write_reg(REG_SLOT_STATUS, 32'h1);
    expect_reg(REG_SLOT_STATUS, 32'h0, '1, "SLOT_STATUS after writing 1");

    // map shadows
    // three legal maps hold every field bit at both values, and a refused map between the first
    // two sets BAD_MAP
    illegal = '{{5'd9, 5'd31}, {5'd4, 5'd9}, {5'd7, 5'd7}, {5'd31, 5'd18}, {5'd30, 5'd2}, {5'd0, 5'd17}};
    for (int m = 0; m < MODULES; m++) begin
      for (int dir = 0; dir < 2; dir++) begin
        map = {dir == RX ? 1'b1 : 1'b0, 5'(m % 2 == 1 ? 16 : 17), 5'd0};
        write_map(m, dir, map);
        write_map(m, dir, {1'b0, illegal[(2 * m + dir) % 6]});
        expect_module(m, dir == TX ? TX_MAP_SHADOW : RX_MAP_SHADOW, {21'b0, map}, '1, "map shadow after a refused map");
        map = {1'b0, 5'(m % 2 == 1 ? 15 : 14), 5'(m)};
        write_map(m, dir, map);
        expect_module(m, dir == TX ? TX_MAP_SHADOW : RX_MAP_SHADOW, {21'b0, map}, '1, "map shadow");
        map = {1'b0, NO_FAILURE};
        write_map(m, dir, map);
        expect_module(m, dir == TX ? TX_MAP_SHADOW : RX_MAP_SHADOW, {21'b0, map}, '1, "map shadow with no failed lane");
      end
      expect_module(m, EVENTS, 32'h10, '1, "EVENTS after refused maps");
      write_reg(module_reg(m, EVENTS), 32'h10);
    end

    // unused addresses
    unused[0] = 16'h0006;
    unused[1] = 16'h00FF;
    unused[2] = 16'h0100;
    unused[3] = 16'h0FFF;
    unused[4] = module_reg(0, 'h00C);
    unused[5] = module_reg(0, 'h3FF);
    unused[6] = module_reg(5, 'h00C);
    unused[7] = 16'h5000;
    unused[8] = 16'hFFFF;
    foreach (unused[i]) write_reg(unused[i], 32'hFFFF_FFFF);
    foreach (unused[i]) expect_reg(unused[i], 32'h0, '1, "unused address");
    expect_reg(REG_ID, ID_VALUE, '1, "ID after writes to unused addresses");
    expect_module(0, TX_MAP_SHADOW, 32'h3FF, '1, "TX_MAP_SHADOW after writes to unused addresses");
    expect_module(5, ARM, 32'h0, '1, "ARM after writes to unused addresses");
    expect_reg(REG_TRAIN_STATUS, 32'h0, '1, "TRAIN_STATUS after writes to unused addresses");

    // drop counts
    @(posedge core_clk);
    for (int m = 0; m < MODULES; m++) st_valid_pct[m] = 100 - 10 * m;
    cycles(37);
    for (int m = 0; m < MODULES; m++) st_valid_pct[m] = 0;
    cycles(8);
    for (int m = 0; m < MODULES; m++) begin
      expect_module(m, DROP_COUNT, 32'(drop_expected[m]), '1, "DROP_COUNT of an untrained module");
      if (drop_expected[m] < 5) fail($sformatf("too few words presented to module %0d", m));
      write_reg(module_reg(m, DROP_COUNT), 32'h1234);
    end
    for (int m = 0; m < MODULES; m++) begin
      expect_module(m, DROP_COUNT, 32'h0, '1, "DROP_COUNT after a write");
      drop_expected[m] = 0;
    end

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

    // edges of the frame comparison
    // counted from the next slot 0, targets 1 and 32,767 frames past fire there with LATE, and one
    // 32,768 frames past stays armed
    for (int m = 0; m < MODULES; m++) begin
      wait_top_slot(8, 100);
      arm(m, top_frame(core_label + 1), 4'b0001);
    end
    for (int m = 0; m < MODULES; m++) begin
      expect_arm(m, 4'b0000, arm_frame[m], "ARM after a switch armed for the current frame");
      wait_top_slot(8, 100);
      arm(m, top_frame(core_label + 1) - 16'h7FFE, 4'b0001);
    end
    for (int m = 0; m < MODULES; m++) begin
      expect_arm(m, 4'b0000, arm_frame[m], "ARM after a switch armed 32767 frames back");
      wait_top_slot(8, 100);
      arm(m, top_frame(core_label + 1) - 16'h7FFF, 4'b0001);
    end
    for (int m = 0; m < MODULES; m++) begin
      expect_arm(m, 4'b0001, arm_frame[m], "ARM armed 32768 frames back");
      arm(m, arm_frame[m], 4'b0000);
      expect_module(m, EVENTS, 32'h04, '1, "EVENTS after late switches");
    end
    checked("switches at the edges of the frame comparison", 3 * MODULES);

    // ARM writes around slot 0
    // each is for the frame after, which the switch must wait for wherever the write lands
    for (int n = 0; n < MODULES; n++) begin
      logic [15:0] target;
      wait_top_slot(226, 226);
      target = top_frame(core_label + 64) + 16'd1;
      arm(n % MODULES, target, 4'b0001);
      expect_arm(n % MODULES, 4'b0001, target, "ARM written at a slot-0 boundary, read before its switch");
      checked("ARM writes at a slot-0 boundary");
    end
    wait_arms(8'hFF);

    // status reads during training
    for (int m = 0; m < MODULES; m++) st_valid_pct[m] = 100;
    start_training(8'hFF, 8'hFF);
    block_followed[5] = 0;
    fork
      begin
        cycles(1200);
        tx_phase[5] = TXP_FAILED;
      end
    join_none
    status_reads(8'h01, 8'h01, 40);
    wait_trained(8'h9F, 6000);
    cycles(100);

    // three lanes dead from the start fail training, seven keep the module in Seek
    expect_reg(REG_TRAIN_STATUS, 32'h0040_209F, '1, "TRAIN_STATUS after training");
    expect_module(5, TRAIN_RESULT, 32'h1_0204, '1, "TRAIN_RESULT with three dead lanes");
    expect_module(6, STATUS, status_word(0, 0, 1, 0, 0, 0, tx_bank[6], rx_bank[6]), 32'hDF, "STATUS with seven dead lanes");
    expect_module(4, TRAIN_RESULT, 32'h0_0040, '1, "TRAIN_RESULT with a failed lane");
    expect_module(4, RX_MAP, 32'h3E6, '1, "RX_MAP with a failed lane");
    expect_module(4, TX_MAP, 32'h3EB, '1, "TX_MAP with a failed lane");
    for (int m = 0; m < MODULES; m++) begin
      bit found;
      if (m == 5 || m == 6) continue;
      read_module(m, RX_COUNT, value);
      found = 0;
      for (int l = u_reg.request_label - 16; l <= u_reg.ack_label + 2; l++) begin
        if (value == {far_count_log[m][l % 512][23:8], 8'b0, far_count_log[m][l % 512][7:0]}) found = 1;
      end
      if (!found) fail($sformatf("module %0d: RX_COUNT %h matches no far count of the read's cycles", m, value));
      checked("receive count reads");
    end
    require("status reads during training", 4);
  endtask

  // status reads until the modules of done_mask are seen trained
  task automatic status_reads(logic [7:0] read_mask, logic [7:0] done_mask, int limit);
    logic [31:0] value;
    logic [31:0] previous [MODULES];
    logic [7:0] seen_training;
    logic [7:0] seen_trained;
    int m;
    seen_training = '0;
    seen_trained = '0;
    for (int i = 0; i < MODULES; i++) previous[i] = '0;
    m = 0;
    for (int i = 0; i < limit && (seen_trained & done_mask) != done_mask; i++) begin
      while (!read_mask[m]) m = (m + 1) % MODULES;
      read_module(m, STATUS, value);
      if (!legal_status(value[7:0])) begin
        fail($sformatf("module %0d: STATUS %h read at cycles %0d to %0d is no state of one cycle", m, value, u_reg.request_label, u_reg.ack_label));
      end
      if (((previous[m][7:0] & 8'h38) & ~(value[7:0] & 8'h38)) != 8'h00) fail($sformatf("module %0d: STATUS went from %h back to %h", m, previous[m], value));
      seen_training[m] |= value[ST_TRAINING];
      seen_trained[m] |= value[ST_TRAINED];
      previous[m] = value;
      checked("status reads during training");
      if (i % 2 == 0) begin
        read_reg(REG_TRAIN_STATUS, value);
        if ((value[7:0] & value[23:16]) != 8'h00) begin
          fail($sformatf("TRAIN_STATUS %h read at cycles %0d to %0d shows a module trained and training", value, u_reg.request_label, u_reg.ack_label));
        end
        checked("status reads during training");
      end
      m = (m + 1) % MODULES;
    end
    if ((seen_training & done_mask) != done_mask || (seen_trained & done_mask) != done_mask) begin
      fail($sformatf("status reads saw modules %b training and %b trained", seen_training, seen_trained));
    end
  endtask

  // status reads of every module over three trainings
  task automatic run_status_reads();
    for (int m = 0; m < MODULES; m++) phase_ps[m] = random_phase();
    bring_up();
    for (int m = 0; m < MODULES; m++) set_far_offset(m, rand_below(RNG_TEST, 256));
    for (int round = 0; round < 3; round++) begin
      start_training(8'hFF, 8'hFF);
      status_reads(8'hFF, 8'hFF, 80);
      wait_trained(8'hFF, 6000);
      cycles(100);
    end
    require("status reads during training", 3 * 16);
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
      "workload", "swaps", "repair", "training", "phase", "clock_faults", "control_tracks", "resets", "registers", "crossbar", "realigned_switches", "status_reads", "frames", "retrain_edge": test_ready = 1;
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

  initial begin : realigned_switches_run
    wait (test_ready);
    if (test == "realigned_switches") begin
      run_realigned_switches();
      finish_run();
    end
  end

  initial begin : status_reads_run
    wait (test_ready);
    if (test == "status_reads") begin
      run_status_reads();
      finish_run();
    end
  end

  initial begin : frames_run
    wait (test_ready);
    if (test == "frames") begin
      run_frames();
      finish_run();
    end
  end

  initial begin : crossbar_run
    wait (test_ready);
    if (test == "crossbar") begin
      run_crossbar();
      finish_run();
    end
  end

  initial begin : retrain_edge_run
    wait (test_ready);
    if (test == "retrain_edge") begin
      run_retrain_edge();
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
