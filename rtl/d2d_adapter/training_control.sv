module training_control (
  input  logic        clk,
  input  logic [7:0]  module_rst_n,
  input  logic [7:0]  train_start,
  input  logic [7:0]  sts_trained,
  input  logic [7:0]  sts_failed,
  input  logic [7:0]  sts_training,
  output logic [7:0]  ctl_train,
  output logic [23:0] train_status
);

  logic [7:0] trained;
  logic [7:0] failed;
  logic [7:0] training;

  // start pulse and status capture beside each partition
  for (genvar m = 0; m < 8; m++) begin : module_control
    always_ff @(posedge clk) begin
      if (!module_rst_n[m]) begin
        ctl_train[m] <= 1'b0;
        trained[m] <= 1'b0;
        failed[m] <= 1'b0;
        training[m] <= 1'b0;
      end else begin
        ctl_train[m] <= train_start[m];
        trained[m] <= sts_trained[m];
        failed[m] <= sts_failed[m];
        training[m] <= sts_training[m];
      end
    end
  end

  assign train_status = {training, failed, trained};

endmodule
