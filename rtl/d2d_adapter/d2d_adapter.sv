module d2d_adapter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fwd_clk0,
  input  logic         fwd_clk1,
  input  logic         fwd_clk2,
  input  logic         fwd_clk3,
  input  logic         fwd_clk4,
  input  logic         fwd_clk5,
  input  logic         fwd_clk6,
  input  logic         fwd_clk7,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  input  logic         st_frame_start,
  input  logic         st_tx_valid0,
  input  logic         st_tx_valid1,
  input  logic         st_tx_valid2,
  input  logic         st_tx_valid3,
  input  logic         st_tx_valid4,
  input  logic         st_tx_valid5,
  input  logic         st_tx_valid6,
  input  logic         st_tx_valid7,
  input  logic [255:0] st_tx_data0,
  input  logic [255:0] st_tx_data1,
  input  logic [255:0] st_tx_data2,
  input  logic [255:0] st_tx_data3,
  input  logic [255:0] st_tx_data4,
  input  logic [255:0] st_tx_data5,
  input  logic [255:0] st_tx_data6,
  input  logic [255:0] st_tx_data7,
  output logic         st_rx_valid0,
  output logic         st_rx_valid1,
  output logic         st_rx_valid2,
  output logic         st_rx_valid3,
  output logic         st_rx_valid4,
  output logic         st_rx_valid5,
  output logic         st_rx_valid6,
  output logic         st_rx_valid7,
  output logic [255:0] st_rx_data0,
  output logic [255:0] st_rx_data1,
  output logic [255:0] st_rx_data2,
  output logic [255:0] st_rx_data3,
  output logic [255:0] st_rx_data4,
  output logic [255:0] st_rx_data5,
  output logic [255:0] st_rx_data6,
  output logic [255:0] st_rx_data7,
  output logic [3:0]   phy_tx_ctl0,
  output logic [3:0]   phy_tx_ctl1,
  output logic [3:0]   phy_tx_ctl2,
  output logic [3:0]   phy_tx_ctl3,
  output logic [3:0]   phy_tx_ctl4,
  output logic [3:0]   phy_tx_ctl5,
  output logic [3:0]   phy_tx_ctl6,
  output logic [3:0]   phy_tx_ctl7,
  output logic [287:0] phy_tx_data0,
  output logic [287:0] phy_tx_data1,
  output logic [287:0] phy_tx_data2,
  output logic [287:0] phy_tx_data3,
  output logic [287:0] phy_tx_data4,
  output logic [287:0] phy_tx_data5,
  output logic [287:0] phy_tx_data6,
  output logic [287:0] phy_tx_data7,
  input  logic [3:0]   phy_rx_ctl0,
  input  logic [3:0]   phy_rx_ctl1,
  input  logic [3:0]   phy_rx_ctl2,
  input  logic [3:0]   phy_rx_ctl3,
  input  logic [3:0]   phy_rx_ctl4,
  input  logic [3:0]   phy_rx_ctl5,
  input  logic [3:0]   phy_rx_ctl6,
  input  logic [3:0]   phy_rx_ctl7,
  input  logic [287:0] phy_rx_data0,
  input  logic [287:0] phy_rx_data1,
  input  logic [287:0] phy_rx_data2,
  input  logic [287:0] phy_rx_data3,
  input  logic [287:0] phy_rx_data4,
  input  logic [287:0] phy_rx_data5,
  input  logic [287:0] phy_rx_data6,
  input  logic [287:0] phy_rx_data7,
  input  logic [511:0] mesh_e_in,
  output logic [511:0] mesh_e_out,
  input  logic [511:0] mesh_w_in,
  output logic [511:0] mesh_w_out,
  input  logic         scan_en,
  // the top's own chains are stitched in the layout, so scan_in[8:0] is read by no RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [56:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [56:0]  scan_out
);

  logic [7:0]        module_rst_n;
  logic              control_rst_n;
  logic              reg_port_rst_n;

  logic [7:0]        lane_tx_valid;
  logic [7:0][255:0] lane_tx_data;
  logic [7:0]        lane_rx_valid;
  logic [7:0][255:0] lane_rx_data;

  logic [7:0]        cfg_valid;
  logic [7:0]        cfg_write;
  logic [7:0][10:0]  cfg_addr;
  logic [7:0][31:0]  cfg_wdata;
  logic [7:0]        cfg_ack;
  logic [7:0][31:0]  cfg_rdata;

  logic [7:0]        ctl_slot_zero;
  logic [7:0][15:0]  ctl_frame;
  logic [7:0]        ctl_train;
  logic [7:0]        sts_trained;
  logic [7:0]        sts_failed;
  logic [7:0]        sts_training;

  logic              access_valid;
  logic              access_write;
  logic [15:0]       access_address;
  logic [31:0]       access_wdata;
  logic              access_done;
  logic [31:0]       access_rdata;

  logic [7:0]        slot_count;
  logic [15:0]       frame_count;
  logic              realigned;
  logic              realigned_clear;
  logic [7:0]        train_start;
  logic [23:0]       train_status;

  // resets
  core_reset u_core_reset (
    .clk          (core_clk),
    .rst_in_n     (core_rst_n),
    .module_rst_n (module_rst_n),
    .control_rst_n(control_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk      (reg_clk),
    .rst_in_n (reg_rst_n),
    .rst_out_n(reg_port_rst_n)
  );

  // register port and configuration
  reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_port_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_clk      (core_clk),
    .core_rst_n    (control_rst_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  config_master u_config (
    .clk            (core_clk),
    .rst_n          (control_rst_n),
    .module_rst_n   (module_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .slot_count     (slot_count),
    .frame_count    (frame_count),
    .realigned      (realigned),
    .train_status   (train_status),
    .realigned_clear(realigned_clear),
    .train_start    (train_start),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  // slots and training
  slot_counter u_slot (
    .clk            (core_clk),
    .rst_n          (control_rst_n),
    .module_rst_n   (module_rst_n),
    .frame_start    (st_frame_start),
    .realigned_clear(realigned_clear),
    .slot_count     (slot_count),
    .frame_count    (frame_count),
    .realigned      (realigned),
    .ctl_slot_zero  (ctl_slot_zero),
    .ctl_frame      (ctl_frame)
  );

  training_control u_training (
    .clk         (core_clk),
    .module_rst_n(module_rst_n),
    .train_start (train_start),
    .sts_trained (sts_trained),
    .sts_failed  (sts_failed),
    .sts_training(sts_training),
    .ctl_train   (ctl_train),
    .train_status(train_status)
  );

  // stream registers above each partition
  stream_pipeline u_stream0 (
    .clk         (core_clk),
    .rst_n       (module_rst_n[0]),
    .tx_valid_in (st_tx_valid0),
    .tx_data_in  (st_tx_data0),
    .tx_valid_out(lane_tx_valid[0]),
    .tx_data_out (lane_tx_data[0]),
    .rx_valid_in (lane_rx_valid[0]),
    .rx_data_in  (lane_rx_data[0]),
    .rx_valid_out(st_rx_valid0),
    .rx_data_out (st_rx_data0)
  );

  stream_pipeline u_stream1 (
    .clk         (core_clk),
    .rst_n       (module_rst_n[1]),
    .tx_valid_in (st_tx_valid1),
    .tx_data_in  (st_tx_data1),
    .tx_valid_out(lane_tx_valid[1]),
    .tx_data_out (lane_tx_data[1]),
    .rx_valid_in (lane_rx_valid[1]),
    .rx_data_in  (lane_rx_data[1]),
    .rx_valid_out(st_rx_valid1),
    .rx_data_out (st_rx_data1)
  );

  stream_pipeline u_stream2 (
    .clk         (core_clk),
    .rst_n       (module_rst_n[2]),
    .tx_valid_in (st_tx_valid2),
    .tx_data_in  (st_tx_data2),
    .tx_valid_out(lane_tx_valid[2]),
    .tx_data_out (lane_tx_data[2]),
    .rx_valid_in (lane_rx_valid[2]),
    .rx_data_in  (lane_rx_data[2]),
    .rx_valid_out(st_rx_valid2),
    .rx_data_out (st_rx_data2)
  );

  stream_pipeline u_stream3 (
    .clk         (core_clk),
    .rst_n       (module_rst_n[3]),
    .tx_valid_in (st_tx_valid3),
    .tx_data_in  (st_tx_data3),
    .tx_valid_out(lane_tx_valid[3]),
    .tx_data_out (lane_tx_data[3]),
    .rx_valid_in (lane_rx_valid[3]),
    .rx_data_in  (lane_rx_data[3]),
    .rx_valid_out(st_rx_valid3),
    .rx_data_out (st_rx_data3)
  );

  stream_pipeline u_stream4 (
    .clk         (core_clk),
    .rst_n       (module_rst_n[4]),
    .tx_valid_in (st_tx_valid4),
    .tx_data_in  (st_tx_data4),
    .tx_valid_out(lane_tx_valid[4]),
    .tx_data_out (lane_tx_data[4]),
    .rx_valid_in (lane_rx_valid[4]),
    .rx_data_in  (lane_rx_data[4]),
    .rx_valid_out(st_rx_valid4),
    .rx_data_out (st_rx_data4)
  );

  stream_pipeline u_stream5 (
    .clk         (core_clk),
    .rst_n       (module_rst_n[5]),
    .tx_valid_in (st_tx_valid5),
    .tx_data_in  (st_tx_data5),
    .tx_valid_out(lane_tx_valid[5]),
    .tx_data_out (lane_tx_data[5]),
    .rx_valid_in (lane_rx_valid[5]),
    .rx_data_in  (lane_rx_data[5]),
    .rx_valid_out(st_rx_valid5),
    .rx_data_out (st_rx_data5)
  );

  stream_pipeline u_stream6 (
    .clk         (core_clk),
    .rst_n       (module_rst_n[6]),
    .tx_valid_in (st_tx_valid6),
    .tx_data_in  (st_tx_data6),
    .tx_valid_out(lane_tx_valid[6]),
    .tx_data_out (lane_tx_data[6]),
    .rx_valid_in (lane_rx_valid[6]),
    .rx_data_in  (lane_rx_data[6]),
    .rx_valid_out(st_rx_valid6),
    .rx_data_out (st_rx_data6)
  );

  stream_pipeline u_stream7 (
    .clk         (core_clk),
    .rst_n       (module_rst_n[7]),
    .tx_valid_in (st_tx_valid7),
    .tx_data_in  (st_tx_data7),
    .tx_valid_out(lane_tx_valid[7]),
    .tx_data_out (lane_tx_data[7]),
    .rx_valid_in (lane_rx_valid[7]),
    .rx_data_in  (lane_rx_data[7]),
    .rx_valid_out(st_rx_valid7),
    .rx_data_out (st_rx_data7)
  );

  // mesh link
  mesh_pipeline u_mesh (
    .clk     (core_clk),
    .east_in (mesh_e_in),
    .east_out(mesh_e_out),
    .west_in (mesh_w_in),
    .west_out(mesh_w_out)
  );

  // partitions
  // The PHY ports and forwarded clocks go straight to the partitions, which register them.
  lane_module u_lane0 (
    .core_clk     (core_clk),
    .core_rst_n   (module_rst_n[0]),
    .fwd_clk      (fwd_clk0),
    .st_tx_valid  (lane_tx_valid[0]),
    .st_tx_data   (lane_tx_data[0]),
    .st_rx_valid  (lane_rx_valid[0]),
    .st_rx_data   (lane_rx_data[0]),
    .phy_tx_ctl   (phy_tx_ctl0),
    .phy_tx_data  (phy_tx_data0),
    .phy_rx_ctl   (phy_rx_ctl0),
    .phy_rx_data  (phy_rx_data0),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .ctl_slot_zero(ctl_slot_zero[0]),
    .ctl_frame    (ctl_frame[0]),
    .ctl_train    (ctl_train[0]),
    .sts_trained  (sts_trained[0]),
    .sts_failed   (sts_failed[0]),
    .sts_training (sts_training[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[14:9]),
    .scan_out     (scan_out[14:9])
  );

  lane_module u_lane1 (
    .core_clk     (core_clk),
    .core_rst_n   (module_rst_n[1]),
    .fwd_clk      (fwd_clk1),
    .st_tx_valid  (lane_tx_valid[1]),
    .st_tx_data   (lane_tx_data[1]),
    .st_rx_valid  (lane_rx_valid[1]),
    .st_rx_data   (lane_rx_data[1]),
    .phy_tx_ctl   (phy_tx_ctl1),
    .phy_tx_data  (phy_tx_data1),
    .phy_rx_ctl   (phy_rx_ctl1),
    .phy_rx_data  (phy_rx_data1),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .ctl_slot_zero(ctl_slot_zero[1]),
    .ctl_frame    (ctl_frame[1]),
    .ctl_train    (ctl_train[1]),
    .sts_trained  (sts_trained[1]),
    .sts_failed   (sts_failed[1]),
    .sts_training (sts_training[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[20:15]),
    .scan_out     (scan_out[20:15])
  );

  lane_module u_lane2 (
    .core_clk     (core_clk),
    .core_rst_n   (module_rst_n[2]),
    .fwd_clk      (fwd_clk2),
    .st_tx_valid  (lane_tx_valid[2]),
    .st_tx_data   (lane_tx_data[2]),
    .st_rx_valid  (lane_rx_valid[2]),
    .st_rx_data   (lane_rx_data[2]),
    .phy_tx_ctl   (phy_tx_ctl2),
    .phy_tx_data  (phy_tx_data2),
    .phy_rx_ctl   (phy_rx_ctl2),
    .phy_rx_data  (phy_rx_data2),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .ctl_slot_zero(ctl_slot_zero[2]),
    .ctl_frame    (ctl_frame[2]),
    .ctl_train    (ctl_train[2]),
    .sts_trained  (sts_trained[2]),
    .sts_failed   (sts_failed[2]),
    .sts_training (sts_training[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[26:21]),
    .scan_out     (scan_out[26:21])
  );

  lane_module u_lane3 (
    .core_clk     (core_clk),
    .core_rst_n   (module_rst_n[3]),
    .fwd_clk      (fwd_clk3),
    .st_tx_valid  (lane_tx_valid[3]),
    .st_tx_data   (lane_tx_data[3]),
    .st_rx_valid  (lane_rx_valid[3]),
    .st_rx_data   (lane_rx_data[3]),
    .phy_tx_ctl   (phy_tx_ctl3),
    .phy_tx_data  (phy_tx_data3),
    .phy_rx_ctl   (phy_rx_ctl3),
    .phy_rx_data  (phy_rx_data3),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .ctl_slot_zero(ctl_slot_zero[3]),
    .ctl_frame    (ctl_frame[3]),
    .ctl_train    (ctl_train[3]),
    .sts_trained  (sts_trained[3]),
    .sts_failed   (sts_failed[3]),
    .sts_training (sts_training[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[32:27]),
    .scan_out     (scan_out[32:27])
  );

  lane_module u_lane4 (
    .core_clk     (core_clk),
    .core_rst_n   (module_rst_n[4]),
    .fwd_clk      (fwd_clk4),
    .st_tx_valid  (lane_tx_valid[4]),
    .st_tx_data   (lane_tx_data[4]),
    .st_rx_valid  (lane_rx_valid[4]),
    .st_rx_data   (lane_rx_data[4]),
    .phy_tx_ctl   (phy_tx_ctl4),
    .phy_tx_data  (phy_tx_data4),
    .phy_rx_ctl   (phy_rx_ctl4),
    .phy_rx_data  (phy_rx_data4),
    .cfg_valid    (cfg_valid[4]),
    .cfg_write    (cfg_write[4]),
    .cfg_addr     (cfg_addr[4]),
    .cfg_wdata    (cfg_wdata[4]),
    .cfg_ack      (cfg_ack[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .ctl_slot_zero(ctl_slot_zero[4]),
    .ctl_frame    (ctl_frame[4]),
    .ctl_train    (ctl_train[4]),
    .sts_trained  (sts_trained[4]),
    .sts_failed   (sts_failed[4]),
    .sts_training (sts_training[4]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[38:33]),
    .scan_out     (scan_out[38:33])
  );

  lane_module u_lane5 (
    .core_clk     (core_clk),
    .core_rst_n   (module_rst_n[5]),
    .fwd_clk      (fwd_clk5),
    .st_tx_valid  (lane_tx_valid[5]),
    .st_tx_data   (lane_tx_data[5]),
    .st_rx_valid  (lane_rx_valid[5]),
    .st_rx_data   (lane_rx_data[5]),
    .phy_tx_ctl   (phy_tx_ctl5),
    .phy_tx_data  (phy_tx_data5),
    .phy_rx_ctl   (phy_rx_ctl5),
    .phy_rx_data  (phy_rx_data5),
    .cfg_valid    (cfg_valid[5]),
    .cfg_write    (cfg_write[5]),
    .cfg_addr     (cfg_addr[5]),
    .cfg_wdata    (cfg_wdata[5]),
    .cfg_ack      (cfg_ack[5]),
    .cfg_rdata    (cfg_rdata[5]),
    .ctl_slot_zero(ctl_slot_zero[5]),
    .ctl_frame    (ctl_frame[5]),
    .ctl_train    (ctl_train[5]),
    .sts_trained  (sts_trained[5]),
    .sts_failed   (sts_failed[5]),
    .sts_training (sts_training[5]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[44:39]),
    .scan_out     (scan_out[44:39])
  );

  lane_module u_lane6 (
    .core_clk     (core_clk),
    .core_rst_n   (module_rst_n[6]),
    .fwd_clk      (fwd_clk6),
    .st_tx_valid  (lane_tx_valid[6]),
    .st_tx_data   (lane_tx_data[6]),
    .st_rx_valid  (lane_rx_valid[6]),
    .st_rx_data   (lane_rx_data[6]),
    .phy_tx_ctl   (phy_tx_ctl6),
    .phy_tx_data  (phy_tx_data6),
    .phy_rx_ctl   (phy_rx_ctl6),
    .phy_rx_data  (phy_rx_data6),
    .cfg_valid    (cfg_valid[6]),
    .cfg_write    (cfg_write[6]),
    .cfg_addr     (cfg_addr[6]),
    .cfg_wdata    (cfg_wdata[6]),
    .cfg_ack      (cfg_ack[6]),
    .cfg_rdata    (cfg_rdata[6]),
    .ctl_slot_zero(ctl_slot_zero[6]),
    .ctl_frame    (ctl_frame[6]),
    .ctl_train    (ctl_train[6]),
    .sts_trained  (sts_trained[6]),
    .sts_failed   (sts_failed[6]),
    .sts_training (sts_training[6]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[50:45]),
    .scan_out     (scan_out[50:45])
  );

  lane_module u_lane7 (
    .core_clk     (core_clk),
    .core_rst_n   (module_rst_n[7]),
    .fwd_clk      (fwd_clk7),
    .st_tx_valid  (lane_tx_valid[7]),
    .st_tx_data   (lane_tx_data[7]),
    .st_rx_valid  (lane_rx_valid[7]),
    .st_rx_data   (lane_rx_data[7]),
    .phy_tx_ctl   (phy_tx_ctl7),
    .phy_tx_data  (phy_tx_data7),
    .phy_rx_ctl   (phy_rx_ctl7),
    .phy_rx_data  (phy_rx_data7),
    .cfg_valid    (cfg_valid[7]),
    .cfg_write    (cfg_write[7]),
    .cfg_addr     (cfg_addr[7]),
    .cfg_wdata    (cfg_wdata[7]),
    .cfg_ack      (cfg_ack[7]),
    .cfg_rdata    (cfg_rdata[7]),
    .ctl_slot_zero(ctl_slot_zero[7]),
    .ctl_frame    (ctl_frame[7]),
    .ctl_train    (ctl_train[7]),
    .sts_trained  (sts_trained[7]),
    .sts_failed   (sts_failed[7]),
    .sts_training (sts_training[7]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[56:51]),
    .scan_out     (scan_out[56:51])
  );

  // top chains, stitched in the layout
  assign scan_out[8:0] = 9'd0;

endmodule
