module schedule_sequencer #(
  parameter int SEG_WIDTH = 16,
  localparam int SPLIT = SEG_WIDTH / 16,
  localparam int SOURCES = 16 / SPLIT,
  localparam int FIELD = (SEG_WIDTH == 16) ? 4 : 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic [7:0]            load_address,
  input  logic                  bank,
  input  logic                  select_enable,
  output logic                  boundary,
  output logic [16*SOURCES-1:0] select,

  input  logic                  shadow_enable,
  input  logic                  shadow_write,
  input  logic [7:0]            shadow_address,
  input  logic [63:0]           shadow_write_data,
  output logic [63:0]           shadow_read_data,

  output logic                  ram0_enable,
  output logic                  ram0_write,
  output logic [7:0]            ram0_address,
  output logic [63:0]           ram0_write_data,
  input  logic [63:0]           ram0_read_data,
  output logic                  ram1_enable,
  output logic                  ram1_write,
  output logic [7:0]            ram1_address,
  output logic [63:0]           ram1_write_data,
  input  logic [63:0]           ram1_read_data
);

  logic       running;
  logic [7:0] address;
  logic       data_bank;
  logic       shadow_bank;
  logic [63:0] slot_word;

  // active bank address, two cycles ahead of the crossbar
  // the enable stays low until reset has set the address, because an unknown
  // address with the enable high corrupts the whole SRAM model
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      address <= 8'd0;
    end else begin
      running <= 1'b1;
      if (load) begin
        address <= load_address;
      end else begin
        address <= address + 8'd1;
      end
    end
  end

  assign boundary = running && (address == 8'hFF);

  // active bank pins to the sequencer, shadow bank pins to the register port
  assign ram0_enable = bank ? shadow_enable : running;
  assign ram0_write = bank ? shadow_write : 1'b0;
  assign ram0_address = bank ? shadow_address : address;
  assign ram0_write_data = shadow_write_data;
  assign ram1_enable = bank ? running : shadow_enable;
  assign ram1_write = bank ? 1'b0 : shadow_write;
  assign ram1_address = bank ? address : shadow_address;
  assign ram1_write_data = shadow_write_data;

  // read data steering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_bank <= 1'b0;
      shadow_bank <= 1'b1;
    end else begin
      data_bank <= bank;
      if (shadow_enable) begin
        shadow_bank <= !bank;
      end
    end
  end

  assign slot_word = data_bank ? ram1_read_data : ram0_read_data;
  assign shadow_read_data = shadow_bank ? ram1_read_data : ram0_read_data;

  // one-hot selects, one group per 16-bit crossbar output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        for (int j = 0; j < SOURCES; j++) begin
          select[SOURCES*c + j] <= select_enable && (slot_word[FIELD*(c/SPLIT) +: FIELD] == FIELD'(j));
        end
      end
    end
  end

endmodule
