module phase_fifo (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         fwd_clk,
  input  logic         scan_en,
  input  logic [287:0] phy_rx_data,
  input  logic [3:0]   phy_rx_ctl,
  input  logic         align,
  input  logic         point_hold,
  input  logic         point_restore,
  output logic         phase_tick,
  output logic         point_later,
  output logic         point_earlier,
  output logic [287:0] read_data,
  output logic [3:0]   read_ctl
);

  logic fwd_rst_n;
  logic [4:0] write_select;
  logic round_mark;
  logic [4:0][291:0] entry;
  logic phase_sync;
  logic phase_seen;
  logic [4:0] read_select;
  logic [4:0] held_select;
  logic [291:0] read_word;

  // forwarded clock domain
  reset_sync u_fwd_reset (
    .clk      (fwd_clk),
    .rst_in_n (rst_n),
    .rst_out_n(fwd_rst_n)
  );

  // shared write pointer, and a mark that is high after the writes of entries 0 and 1
  always_ff @(posedge fwd_clk) begin
    if (!fwd_rst_n) begin
      write_select <= 5'b00001;
      round_mark <= 1'b0;
    end else begin
      write_select <= {write_select[3:0], write_select[4]};
      round_mark <= write_select[0] || write_select[1];
    end
  end

  // R0, one clock gate per entry, so each flop is clocked once in five edges
  for (genvar i = 0; i < 5; i++) begin : g_entry
    logic entry_clk;
    logic [291:0] word;

    clock_gate u_gate (
      .clk        (fwd_clk),
      .enable     (write_select[i] && fwd_rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {phy_rx_ctl, phy_rx_data};
    end

    assign entry[i] = word;
  end

  // write pointer phase seen in the core domain
  sync_cell u_phase_sync (
    .clk     (core_clk),
    .data_in (round_mark),
    .data_out(phase_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
    end else begin
      phase_seen <= phase_sync;
    end
  end

  assign phase_tick = phase_sync && !phase_seen;

  // shared read pointer
  // a tick comes two cycles after the cycle of the entry 0 write (three near a
  // core edge), so entry 0 is read in the tick cycle, two to three cycles after its write
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_select <= 5'b00001;
    end else if (align && phase_tick) begin
      read_select <= 5'b00010;
    end else if (point_restore) begin
      read_select <= {held_select[3:0], held_select[4]};
    end else begin
      read_select <= {read_select[3:0], read_select[4]};
    end
  end

  // read pointer of the last count load, which alignment leaves in place
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held_select <= 5'b00001;
    end else if (point_hold) begin
      held_select <= {read_select[3:0], read_select[4]};
    end else begin
      held_select <= {held_select[3:0], held_select[4]};
    end
  end

  // the held pointer one entry ahead delivers each word a cycle before the read pointer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      point_later <= 1'b0;
      point_earlier <= 1'b0;
    end else begin
      point_later <= held_select == {read_select[3:0], read_select[4]};
      point_earlier <= read_select == {held_select[3:0], held_select[4]};
    end
  end

  always_comb begin
    read_word = '0;
    for (int i = 0; i < 5; i++) begin
      read_word = read_word | ({292{read_select[i]}} & entry[i]);
    end
  end

  // R1
  always_ff @(posedge core_clk) begin
    read_data <= read_word[287:0];
    read_ctl <= read_word[291:288];
  end

endmodule
