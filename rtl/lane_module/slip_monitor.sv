module slip_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic in_traffic,
  input  logic phase_tick,
  input  logic frame_mark,
  input  logic slot_zero,
  output logic slip,
  output logic clock_lost
);

  logic [2:0] since_tick;

  // core cycles since the write pointer last came round
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_tick <= 3'd0;
    end else if (phase_tick) begin
      since_tick <= 3'd0;
    end else if (since_tick != 3'd6) begin
      since_tick <= since_tick + 3'd1;
    end
  end

  // the pointer comes round every 5 cycles, 4 or 6 near a core edge, and 7 is the limit
  assign clock_lost = in_traffic && !phase_tick && (since_tick == 3'd6);

  assign slip = in_traffic && (frame_mark != slot_zero);

endmodule
