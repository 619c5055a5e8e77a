module slot_counter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       module_rst_n,
  input  logic             frame_start,
  input  logic             realigned_clear,
  output logic [7:0]       slot_count,
  output logic [15:0]      frame_count,
  output logic             realigned,
  output logic [7:0]       ctl_slot_zero,
  output logic [7:0][15:0] ctl_frame
);

  logic        first_slot;
  logic        last_slot;
  logic [15:0] frame_ahead;
  logic        realign;
  logic        frame_advance;
  logic [15:0] word_frame;

  // slot and frame of the word at the stream port
  // The strobe acts in its own cycle, ahead of any register, because the word it marks
  // reaches the partitions one cycle later with its slot mark. The next frame number and
  // the slot flags are registered to leave the strobe only a select to drive.
  assign realign = frame_start && !first_slot;
  assign frame_advance = realign || (!frame_start && last_slot);
  assign word_frame = realign ? frame_ahead : frame_count;

  // counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 8'd0;
      first_slot <= 1'b1;
      last_slot <= 1'b0;
      frame_count <= 16'd0;
      frame_ahead <= 16'd1;
    end else begin
      slot_count <= frame_start ? 8'd1 : slot_count + 8'd1;
      first_slot <= !frame_start && last_slot;
      last_slot <= !frame_start && (slot_count == 8'd254);
      if (frame_advance) begin
        frame_count <= frame_ahead;
        frame_ahead <= frame_ahead + 16'd1;
      end
    end
  end

  // realignment flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realigned <= 1'b0;
    end else if (realign) begin
      realigned <= 1'b1;
    end else if (realigned_clear) begin
      realigned <= 1'b0;
    end
  end

  // slot mark and frame for each partition
  // ctl_frame has no reset because it copies frame_count, which is held at 0 in reset.
  for (genvar m = 0; m < 8; m++) begin : copy
    always_ff @(posedge clk) begin
      if (!module_rst_n[m]) begin
        ctl_slot_zero[m] <= 1'b0;
      end else begin
        ctl_slot_zero[m] <= frame_start || first_slot;
      end
    end

    always_ff @(posedge clk) begin
      ctl_frame[m] <= word_frame;
    end
  end

endmodule
