module config_master (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       module_rst_n,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [15:0]      access_address,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata,
  input  logic [7:0]       slot_count,
  input  logic [15:0]      frame_count,
  input  logic             realigned,
  input  logic [23:0]      train_status,
  output logic             realigned_clear,
  output logic [7:0]       train_start,
  output logic [7:0]       cfg_valid,
  output logic [7:0]       cfg_write,
  output logic [7:0][10:0] cfg_addr,
  output logic [7:0][31:0] cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4D44_0001;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] SLOT_ADDRESS = 8'h02;
  localparam logic [7:0] SLOT_STATUS_ADDRESS = 8'h03;
  localparam logic [7:0] TRAIN_START_ADDRESS = 8'h04;
  localparam logic [7:0] TRAIN_STATUS_ADDRESS = 8'h05;

  logic       top_hit;
  logic [7:0] module_hit;
  logic       select_top;
  logic [7:0] select_module;
  logic       select_none;

  // address decode
  // bits 15 to 11 hold m + 2 for module m
  assign top_hit = access_address[15:8] == 8'h00;

  for (genvar m = 0; m < 8; m++) begin : decode
    assign module_hit[m] = access_address[15:11] == 5'(m + 2);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_top <= 1'b0;
      select_module <= 8'h00;
      select_none <= 1'b0;
    end else begin
      select_top <= access_valid && top_hit;
      select_module <= access_valid ? module_hit : 8'h00;
      select_none <= access_valid && !top_hit && (module_hit == 8'h00);
    end
  end

  // top registers
  logic [31:0] top_rdata;
  logic        top_write;

  always_comb begin
    case (access_address[7:0])
      ID_ADDRESS: top_rdata = BLOCK_ID;
      SLOT_ADDRESS: top_rdata = {frame_count, 8'h00, slot_count};
      SLOT_STATUS_ADDRESS: top_rdata = {31'd0, realigned};
      TRAIN_STATUS_ADDRESS: top_rdata = {8'h00, train_status};
      default: top_rdata = 32'd0;
    endcase
  end

  assign top_write = select_top && access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realigned_clear <= 1'b0;
      train_start <= 8'h00;
    end else begin
      realigned_clear <= top_write && (access_address[7:0] == SLOT_STATUS_ADDRESS) && access_wdata[0];
      train_start <= (top_write && (access_address[7:0] == TRAIN_START_ADDRESS)) ? access_wdata[7:0] : 8'h00;
    end
  end

  // configuration bus, one request and one response register beside each partition
  logic [7:0]       response_ack;
  logic [7:0][31:0] response_rdata;

  for (genvar m = 0; m < 8; m++) begin : bus
    always_ff @(posedge clk) begin
      if (!module_rst_n[m]) begin
        cfg_valid[m] <= 1'b0;
        response_ack[m] <= 1'b0;
      end else begin
        cfg_valid[m] <= select_module[m];
        response_ack[m] <= cfg_ack[m];
      end
    end

    // request fields are held through the access and need no enable
    always_ff @(posedge clk) begin
      cfg_write[m] <= access_write;
      cfg_addr[m] <= access_address[10:0];
      cfg_wdata[m] <= access_wdata;
      response_rdata[m] <= cfg_rdata[m];
    end
  end

  // response
  logic [31:0] module_rdata;

  always_comb begin
    module_rdata = 32'd0;
    for (int m = 0; m < 8; m++) begin
      module_rdata = module_rdata | (response_ack[m] ? response_rdata[m] : 32'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= select_top || select_none || (response_ack != 8'h00);
    end
  end

  // writes read 0
  always_ff @(posedge clk) begin
    access_rdata <= access_write ? 32'd0 : (select_top ? top_rdata : module_rdata);
  end

endmodule
