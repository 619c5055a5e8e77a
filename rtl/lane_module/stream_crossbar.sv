module stream_crossbar #(
  parameter int SEG_WIDTH = 16,
  localparam int SPLIT = SEG_WIDTH / 16,
  localparam int SOURCES = 16 / SPLIT
) (
  input  logic [255:0]          data_in,
  input  logic [16*SOURCES-1:0] select,
  output logic [255:0]          data_out
);

  // output chunk c takes input chunk SPLIT*j + c % SPLIT under select j of chunk c
  always_comb begin
    data_out = '0;
    for (int c = 0; c < 16; c++) begin
      for (int j = 0; j < SOURCES; j++) begin
        data_out[16*c +: 16] = data_out[16*c +: 16] | ({16{select[SOURCES*c + j]}} & data_in[16*(SPLIT*j + c % SPLIT) +: 16]);
      end
    end
  end

endmodule
