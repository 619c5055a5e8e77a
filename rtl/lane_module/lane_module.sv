module lane_module #(
  parameter int SEG_WIDTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fwd_clk,

  input  logic         st_tx_valid,
  input  logic [255:0] st_tx_data,
  output logic         st_rx_valid,
  output logic [255:0] st_rx_data,

  output logic [3:0]   phy_tx_ctl,
  output logic [287:0] phy_tx_data,
  input  logic [3:0]   phy_rx_ctl,
  input  logic [287:0] phy_rx_data,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [10:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         ctl_slot_zero,
  input  logic [15:0]  ctl_frame,
  input  logic         ctl_train,
  output logic         sts_trained,
  output logic         sts_failed,
  output logic         sts_training,

  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int SOURCES = 256 / SEG_WIDTH;

  logic         rst_n;
  logic         slot_zero;
  logic [15:0]  frame;
  logic         train;

  logic         tx_valid_t1;
  logic [255:0] tx_data_t1;
  logic         tx_valid_t2;
  logic [255:0] tx_lanes_t2;
  logic [255:0] tx_crossed;
  logic [16*SOURCES-1:0] tx_select;
  logic         tx_boundary;

  logic [287:0] rx_data_r1;
  logic [3:0]   rx_ctl_r1;
  logic [255:0] rx_lanes_r2;
  logic         rx_valid_r2;
  logic [255:0] rx_crossed;
  logic [16*SOURCES-1:0] rx_select;
  logic         rx_boundary;
  logic         frame_mark;
  logic         phase_tick;
  logic         slip;
  logic         clock_lost;
  logic         deliver;

  logic         tx_traffic;
  logic         tx_pattern;
  logic [7:0]   tx_slot;
  logic [2:0]   tx_info;
  logic         tx_frame_mark;
  logic [15:0]  tx_next_frame;
  logic         align;
  logic         rx_traffic;
  logic [7:0]   rx_slot;
  logic         rx_slot_zero;
  logic [15:0]  rx_frame;
  logic [15:0]  rx_next_frame;
  logic         rx_loaded;
  logic         count_load;
  logic [7:0]   count_load_address;
  logic         point_later;
  logic         point_earlier;
  logic         point_restore;
  logic         offset_clear;
  logic         offset_moved;
  logic         offset_held;
  logic [7:0]   held_offset;
  logic         rx_map_load;
  logic [10:0]  rx_map_value;
  logic         tx_map_load;
  logic [9:0]   tx_map_value;
  logic         far_done;
  logic         training;
  logic         failed;
  logic [19:0]  train_result;

  logic         tx_bank;
  logic         rx_bank;
  logic [9:0]   tx_map;
  logic [10:0]  rx_map;
  logic         tx_shadow_enable;
  logic         rx_shadow_enable;
  logic         shadow_write;
  logic [7:0]   shadow_address;
  logic [63:0]  shadow_write_data;
  logic [63:0]  tx_shadow_read_data;
  logic [63:0]  rx_shadow_read_data;

  logic         tx_ram0_enable;
  logic         tx_ram0_write;
  logic [7:0]   tx_ram0_address;
  logic [63:0]  tx_ram0_write_data;
  logic [63:0]  tx_ram0_read_data;
  logic         tx_ram1_enable;
  logic         tx_ram1_write;
  logic [7:0]   tx_ram1_address;
  logic [63:0]  tx_ram1_write_data;
  logic [63:0]  tx_ram1_read_data;
  logic         rx_ram0_enable;
  logic         rx_ram0_write;
  logic [7:0]   rx_ram0_address;
  logic [63:0]  rx_ram0_write_data;
  logic [63:0]  rx_ram0_read_data;
  logic         rx_ram1_enable;
  logic         rx_ram1_write;
  logic [7:0]   rx_ram1_address;
  logic [63:0]  rx_ram1_write_data;
  logic [63:0]  rx_ram1_read_data;

  // entry registers
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_zero <= 1'b0;
      train <= 1'b0;
      tx_valid_t1 <= 1'b0;
    end else begin
      slot_zero <= ctl_slot_zero;
      train <= ctl_train;
      tx_valid_t1 <= st_tx_valid;
    end
  end

  // T1
  always_ff @(posedge core_clk) begin
    frame <= ctl_frame;
    tx_data_t1 <= st_tx_data;
  end

  // transmit schedule, addressed two cycles ahead of T1
  schedule_sequencer #(
    .SEG_WIDTH(SEG_WIDTH)
  ) u_tx_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .load             (slot_zero),
    .load_address     (8'd3),
    .bank             (tx_bank),
    .select_enable    (1'b1),
    .boundary         (tx_boundary),
    .select           (tx_select),
    .shadow_enable    (tx_shadow_enable),
    .shadow_write     (shadow_write),
    .shadow_address   (shadow_address),
    .shadow_write_data(shadow_write_data),
    .shadow_read_data (tx_shadow_read_data),
    .ram0_enable      (tx_ram0_enable),
    .ram0_write       (tx_ram0_write),
    .ram0_address     (tx_ram0_address),
    .ram0_write_data  (tx_ram0_write_data),
    .ram0_read_data   (tx_ram0_read_data),
    .ram1_enable      (tx_ram1_enable),
    .ram1_write       (tx_ram1_write),
    .ram1_address     (tx_ram1_address),
    .ram1_write_data  (tx_ram1_write_data),
    .ram1_read_data   (tx_ram1_read_data)
  );

  schedule_ram u_tx_ram0 (
    .clk       (core_clk),
    .enable    (tx_ram0_enable),
    .write     (tx_ram0_write),
    .address   (tx_ram0_address),
    .write_data(tx_ram0_write_data),
    .read_data (tx_ram0_read_data)
  );

  schedule_ram u_tx_ram1 (
    .clk       (core_clk),
    .enable    (tx_ram1_enable),
    .write     (tx_ram1_write),
    .address   (tx_ram1_address),
    .write_data(tx_ram1_write_data),
    .read_data (tx_ram1_read_data)
  );

  // T2
  stream_crossbar #(
    .SEG_WIDTH(SEG_WIDTH)
  ) u_tx_crossbar (
    .data_in (tx_data_t1),
    .select  (tx_select),
    .data_out(tx_crossed)
  );

  always_ff @(posedge core_clk) begin
    tx_lanes_t2 <= tx_crossed;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_valid_t2 <= 1'b0;
    end else begin
      tx_valid_t2 <= tx_valid_t1;
    end
  end

  // T3
  tx_remap u_tx_remap (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .lanes     (tx_lanes_t2),
    .valid     (tx_valid_t2),
    .map       (tx_map),
    .traffic   (tx_traffic),
    .pattern   (tx_pattern),
    .slot      (tx_slot),
    .info      (tx_info),
    .frame_mark(tx_frame_mark),
    .phy_data  (phy_tx_data),
    .phy_ctl   (phy_tx_ctl)
  );

  // R0 and R1
  phase_fifo u_phase_fifo (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .fwd_clk      (fwd_clk),
    .scan_en      (scan_en),
    .phy_rx_data  (phy_rx_data),
    .phy_rx_ctl   (phy_rx_ctl),
    .align        (align),
    .point_hold   (count_load),
    .point_restore(point_restore),
    .phase_tick   (phase_tick),
    .point_later  (point_later),
    .point_earlier(point_earlier),
    .read_data    (rx_data_r1),
    .read_ctl     (rx_ctl_r1)
  );

  // R2
  rx_remap u_rx_remap (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .phy_data  (rx_data_r1),
    .phy_ctl   (rx_ctl_r1),
    .map       (rx_map),
    .deliver   (deliver),
    .frame_mark(frame_mark),
    .lanes     (rx_lanes_r2),
    .valid     (rx_valid_r2)
  );

  slip_monitor u_slip_monitor (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_traffic(rx_traffic),
    .phase_tick(phase_tick),
    .frame_mark(frame_mark),
    .slot_zero (rx_slot_zero),
    .slip      (slip),
    .clock_lost(clock_lost)
  );

  // a slip stops delivery from the word that shows it
  assign deliver = rx_traffic && !slip && !clock_lost;

  // receive schedule, addressed two cycles ahead of R2
  schedule_sequencer #(
    .SEG_WIDTH(SEG_WIDTH)
  ) u_rx_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .load             (count_load),
    .load_address     (count_load_address),
    .bank             (rx_bank),
    .select_enable    (deliver),
    .boundary         (rx_boundary),
    .select           (rx_select),
    .shadow_enable    (rx_shadow_enable),
    .shadow_write     (shadow_write),
    .shadow_address   (shadow_address),
    .shadow_write_data(shadow_write_data),
    .shadow_read_data (rx_shadow_read_data),
    .ram0_enable      (rx_ram0_enable),
    .ram0_write       (rx_ram0_write),
    .ram0_address     (rx_ram0_address),
    .ram0_write_data  (rx_ram0_write_data),
    .ram0_read_data   (rx_ram0_read_data),
    .ram1_enable      (rx_ram1_enable),
    .ram1_write       (rx_ram1_write),
    .ram1_address     (rx_ram1_address),
    .ram1_write_data  (rx_ram1_write_data),
    .ram1_read_data   (rx_ram1_read_data)
  );

  schedule_ram u_rx_ram0 (
    .clk       (core_clk),
    .enable    (rx_ram0_enable),
    .write     (rx_ram0_write),
    .address   (rx_ram0_address),
    .write_data(rx_ram0_write_data),
    .read_data (rx_ram0_read_data)
  );

  schedule_ram u_rx_ram1 (
    .clk       (core_clk),
    .enable    (rx_ram1_enable),
    .write     (rx_ram1_write),
    .address   (rx_ram1_address),
    .write_data(rx_ram1_write_data),
    .read_data (rx_ram1_read_data)
  );

  // R3
  stream_crossbar #(
    .SEG_WIDTH(SEG_WIDTH)
  ) u_rx_crossbar (
    .data_in (rx_lanes_r2),
    .select  (rx_select),
    .data_out(rx_crossed)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      st_rx_valid <= 1'b0;
      st_rx_data <= '0;
    end else begin
      st_rx_valid <= rx_valid_r2;
      st_rx_data <= rx_crossed;
    end
  end

  // training
  lane_training u_training (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .train             (train),
    .slot_zero         (slot_zero),
    .frame             (frame),
    .tx_traffic        (tx_traffic),
    .tx_pattern        (tx_pattern),
    .tx_slot           (tx_slot),
    .tx_info           (tx_info),
    .tx_frame_mark     (tx_frame_mark),
    .tx_next_frame     (tx_next_frame),
    .phy_data          (rx_data_r1),
    .phy_ctl           (rx_ctl_r1),
    .phase_tick        (phase_tick),
    .rx_stop           (slip || clock_lost),
    .rx_map            (rx_map[9:0]),
    .align             (align),
    .rx_traffic        (rx_traffic),
    .rx_slot           (rx_slot),
    .rx_slot_zero      (rx_slot_zero),
    .rx_frame          (rx_frame),
    .rx_next_frame     (rx_next_frame),
    .rx_loaded         (rx_loaded),
    .count_load        (count_load),
    .count_load_address(count_load_address),
    .point_later       (point_later),
    .point_earlier     (point_earlier),
    .offset_clear      (offset_clear),
    .point_restore     (point_restore),
    .offset_moved      (offset_moved),
    .offset_held       (offset_held),
    .held_offset       (held_offset),
    .rx_map_load       (rx_map_load),
    .rx_map_value      (rx_map_value),
    .tx_map_load       (tx_map_load),
    .tx_map_value      (tx_map_value),
    .far_done          (far_done),
    .training          (training),
    .failed            (failed),
    .result            (train_result)
  );

  // registers
  config_slave u_config (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .train_status       ({far_done, tx_traffic, rx_traffic, training, failed, tx_traffic && rx_traffic}),
    .train_result       (train_result),
    .rx_slot            (rx_slot),
    .rx_frame           (rx_frame),
    .slip               (slip),
    .clock_lost         (clock_lost),
    .drop               (tx_valid_t2 && !tx_traffic),
    .offset_moved       (offset_moved),
    .offset_held        (offset_held),
    .held_offset        (held_offset),
    .offset_clear       (offset_clear),
    .tx_boundary        (tx_boundary),
    .tx_next_frame      (tx_next_frame),
    .rx_boundary        (rx_boundary && rx_loaded),
    .rx_next_frame      (rx_next_frame),
    .rx_map_load        (rx_map_load),
    .rx_map_value       (rx_map_value),
    .tx_map_load        (tx_map_load),
    .tx_map_value       (tx_map_value),
    .tx_bank            (tx_bank),
    .rx_bank            (rx_bank),
    .tx_map             (tx_map),
    .rx_map             (rx_map),
    .tx_shadow_enable   (tx_shadow_enable),
    .rx_shadow_enable   (rx_shadow_enable),
    .shadow_write       (shadow_write),
    .shadow_address     (shadow_address),
    .shadow_write_data  (shadow_write_data),
    .tx_shadow_read_data(tx_shadow_read_data),
    .rx_shadow_read_data(rx_shadow_read_data)
  );

  // status toward the top
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sts_trained <= 1'b0;
      sts_failed <= 1'b0;
      sts_training <= 1'b0;
    end else begin
      sts_trained <= tx_traffic && rx_traffic;
      sts_failed <= failed;
      sts_training <= training;
    end
  end

  // the scan chains are stitched in the layout
  assign scan_out = 6'd0;

endmodule
