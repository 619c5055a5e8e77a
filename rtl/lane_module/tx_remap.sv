module tx_remap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] lanes,
  input  logic         valid,
  input  logic [9:0]   map,
  input  logic         traffic,
  input  logic         pattern,
  input  logic [7:0]   slot,
  input  logic [2:0]   info,
  input  logic         frame_mark,
  output logic [287:0] phy_data,
  output logic [3:0]   phy_ctl
);

  logic [17:0][2:0] take;
  logic [17:0][15:0] steered;
  logic mark_bit;
  logic valid_bit;

  // logical lane l goes to physical lane l + (l >= f1) + (l >= f2 - 1)
  function automatic logic [5:0] physical(input logic [5:0] lane, input logic [4:0] first, input logic [4:0] second);
    physical = lane + 6'(lane >= {1'b0, first}) + 6'(lane + 6'd1 >= {1'b0, second});
  endfunction

  // take[p][k] selects logical lane p - k for physical lane p
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 18; p++) begin
        take[p] <= (p < 16) ? 3'b001 : 3'b000;
      end
    end else begin
      for (int p = 0; p < 18; p++) begin
        for (int k = 0; k < 3; k++) begin
          if (p - k >= 0 && p - k < 16) begin
            take[p][k] <= physical(6'(p - k), map[4:0], map[9:5]) == 6'(p);
          end else begin
            take[p][k] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 18; p++) begin
      steered[p] = '0;
      for (int k = 0; k < 3; k++) begin
        if (p - k >= 0 && p - k < 16) begin
          steered[p] = steered[p] | ({16{take[p][k]}} & lanes[16*(p-k) +: 16]);
        end
      end
    end
  end

  assign mark_bit = (traffic || pattern) && frame_mark;
  assign valid_bit = traffic ? valid : (pattern && slot[0]);

  // T3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_data <= '0;
      phy_ctl <= '0;
    end else begin
      for (int p = 0; p < 18; p++) begin
        if (traffic) begin
          phy_data[16*p +: 16] <= steered[p];
        end else if (pattern) begin
          phy_data[16*p +: 16] <= {slot, 5'(p), info};
        end else begin
          phy_data[16*p +: 16] <= 16'd0;
        end
      end
      phy_ctl <= {mark_bit, valid_bit, mark_bit, valid_bit};
    end
  end

endmodule
