module rx_remap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [287:0] phy_data,
  input  logic [3:0]   phy_ctl,
  input  logic [10:0]  map,
  input  logic         deliver,
  output logic         frame_mark,
  output logic [255:0] lanes,
  output logic         valid
);

  logic [15:0][2:0] take;
  logic track;

  function automatic logic [5:0] physical(input logic [5:0] lane, input logic [4:0] first, input logic [4:0] second);
    physical = lane + 6'(lane >= {1'b0, first}) + 6'(lane + 6'd1 >= {1'b0, second});
  endfunction

  // take[l][k] selects physical lane l + k for logical lane l
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < 16; l++) begin
        take[l] <= 3'b001;
      end
      track <= 1'b0;
    end else begin
      for (int l = 0; l < 16; l++) begin
        for (int k = 0; k < 3; k++) begin
          take[l][k] <= physical(6'(l), map[4:0], map[9:5]) == 6'(l + k);
        end
      end
      track <= map[10];
    end
  end

  assign frame_mark = track ? phy_ctl[3] : phy_ctl[1];

  // R2
  always_ff @(posedge clk) begin
    for (int l = 0; l < 16; l++) begin
      lanes[16*l +: 16] <= ({16{take[l][0]}} & phy_data[16*l +: 16])
                         | ({16{take[l][1]}} & phy_data[16*(l+1) +: 16])
                         | ({16{take[l][2]}} & phy_data[16*(l+2) +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= deliver && (track ? phy_ctl[2] : phy_ctl[0]);
    end
  end

endmodule
