module mesh_pipeline (
  input  logic         clk,
  input  logic [511:0] east_in,
  output logic [511:0] east_out,
  input  logic [511:0] west_in,
  output logic [511:0] west_out
);

  // east_stage1 and west_stage2 stand in channel 2, east_stage2 and west_stage1 in channel 6
  logic [511:0] east_stage1;
  logic [511:0] east_stage2;
  logic [511:0] west_stage1;
  logic [511:0] west_stage2;

  always_ff @(posedge clk) begin
    east_stage1 <= east_in;
    east_stage2 <= east_stage1;
    west_stage1 <= west_in;
    west_stage2 <= west_stage1;
  end

  assign east_out = east_stage2;
  assign west_out = west_stage2;

endmodule
