module core_reset (
  input  logic       clk,
  input  logic       rst_in_n,
  output logic [7:0] module_rst_n,
  output logic       control_rst_n
);

  logic synced_rst_n;

  reset_sync u_sync (
    .clk      (clk),
    .rst_in_n (rst_in_n),
    .rst_out_n(synced_rst_n)
  );

  // Every copy is one register behind the synchroniser. Each partition registers its
  // copy once more at its port, so the modules leave reset one cycle after the top.
  always_ff @(posedge clk) begin
    module_rst_n <= {8{synced_rst_n}};
    control_rst_n <= synced_rst_n;
  end

endmodule
