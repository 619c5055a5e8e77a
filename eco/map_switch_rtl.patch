--- rtl/lane_module/config_slave.sv
+++ rtl/lane_module/config_slave.sv
@@ -9,6 +9,7 @@
   output logic        cfg_ack,
   output logic [31:0] cfg_rdata,
 
+  input  logic        train,
   input  logic [5:0]  train_status,
   input  logic [19:0] train_result,
   input  logic [7:0]  rx_slot,
@@ -73,6 +74,7 @@
   logic        arm_tx_map;
   logic        arm_rx_map;
   logic [1:0]  tx_map_pending;
+  logic        tx_map_committed;
 
   logic        swap_armed;
   logic        armed;
@@ -268,6 +270,19 @@
     end
   end
 
+  // a transmit map switch wins over training's reload: from its commitment until
+  // training restarts, no reload changes the active transmit map, and a reload in
+  // the cycle of the commitment is overwritten by the copy two cycles later
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tx_map_committed <= 1'b0;
+    end else if (train) begin
+      tx_map_committed <= 1'b0;
+    end else if (tx_due && arm_tx_map) begin
+      tx_map_committed <= 1'b1;
+    end
+  end
+
   // arm
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -318,7 +333,7 @@
       if (rx_due && arm_rx_swap) begin
         rx_bank <= !rx_bank;
       end
-      if (tx_map_load) begin
+      if (tx_map_load && !tx_map_committed) begin
         tx_map <= tx_map_value;
       end
       if (tx_map_pending[1]) begin
--- rtl/lane_module/lane_module.sv
+++ rtl/lane_module/lane_module.sv
@@ -398,6 +398,7 @@
     .cfg_wdata          (cfg_wdata),
     .cfg_ack            (cfg_ack),
     .cfg_rdata          (cfg_rdata),
+    .train              (train),
     .train_status       ({far_done, tx_traffic, rx_traffic, training, failed, tx_traffic && rx_traffic}),
     .train_result       (train_result),
     .rx_slot            (rx_slot),
