module stream_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_valid_in,
  input  logic [255:0] tx_data_in,
  output logic         tx_valid_out,
  output logic [255:0] tx_data_out,
  input  logic         rx_valid_in,
  input  logic [255:0] rx_data_in,
  output logic         rx_valid_out,
  output logic [255:0] rx_data_out
);

  // T0 and R4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_out <= 1'b0;
      rx_valid_out <= 1'b0;
    end else begin
      tx_valid_out <= tx_valid_in;
      rx_valid_out <= rx_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    tx_data_out <= tx_data_in;
    rx_data_out <= rx_data_in;
  end

endmodule
