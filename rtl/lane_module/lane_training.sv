module lane_training (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         train,

  input  logic         slot_zero,
  input  logic [15:0]  frame,
  output logic         tx_traffic,
  output logic         tx_pattern,
  output logic [7:0]   tx_slot,
  output logic [2:0]   tx_info,
  output logic         tx_frame_mark,
  output logic [15:0]  tx_next_frame,

  input  logic [287:0] phy_data,
  input  logic [3:0]   phy_ctl,
  input  logic         phase_tick,
  input  logic         rx_stop,
  input  logic [9:0]   rx_map,
  output logic         align,
  output logic         rx_traffic,
  output logic [7:0]   rx_slot,
  output logic         rx_slot_zero,
  output logic [15:0]  rx_frame,
  output logic [15:0]  rx_next_frame,
  output logic         rx_loaded,
  output logic         count_load,
  output logic [7:0]   count_load_address,
  input  logic         point_later,
  input  logic         point_earlier,
  input  logic         offset_clear,
  output logic         point_restore,
  output logic         offset_moved,
  output logic         offset_held,
  output logic [7:0]   held_offset,
  output logic         rx_map_load,
  output logic [10:0]  rx_map_value,
  output logic         tx_map_load,
  output logic [9:0]   tx_map_value,

  output logic         far_done,
  output logic         training,
  output logic         failed,
  output logic [19:0]  result
);

  typedef enum logic [3:0] {
    IDLE,
    ALIGN,
    SEEK,
    CHECK,
    LOCATE,
    MAP,
    INFO,
    FAR,
    TRAFFIC
  } state_t;

  state_t state;
  logic [8:0]  step;
  logic        phase_seen;

  logic [17:0][7:0] previous_slot;
  logic [17:0] in_step;
  logic        steady;
  logic [7:0]  seek_slot;
  logic [7:0]  lowest_slot;
  logic [7:0]  seek_offset;
  logic [7:0]  offset_change;
  logic        seek_done;
  logic        restore_ready;

  logic [17:0] lane_error;
  logic [1:0]  track_error;
  logic [17:0] lane_fail;
  logic [1:0]  track_fail;
  logic [4:0]  first_failed;
  logic [17:0] other_failed;
  logic [4:0]  second_failed;
  logic        too_many;
  logic        map_fails;

  logic [17:0] info_lane;
  logic [2:0]  info_bits;
  logic [27:0] info;
  logic        group_started;
  logic        group_done;
  logic        frame_load;
  logic        last_seen;
  logic        rx_done;
  logic        rx_slot_last;

  logic [15:0] info_frame;
  logic [9:0]  info_map;
  logic        info_done;
  logic        info_last;
  logic [1:0]  done_frames;
  logic [47:0] info_word;

  function automatic logic [4:0] lowest(input logic [17:0] bits);
    lowest = 5'd31;
    for (int p = 17; p >= 0; p--) begin
      if (bits[p]) begin
        lowest = 5'(p);
      end
    end
  endfunction

  function automatic logic [17:0] lowest_only(input logic [17:0] bits);
    lowest_only = bits & (~bits + 18'd1);
  endfunction

  function automatic logic [4:0] ones(input logic [17:0] bits);
    ones = 5'd0;
    for (int p = 0; p < 18; p++) begin
      ones = ones + 5'(bits[p]);
    end
  endfunction

  // transmit slot, frame and pattern information, aligned with T2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_slot <= 8'd0;
      tx_frame_mark <= 1'b0;
      tx_next_frame <= 16'd0;
      info_frame <= 16'd0;
      info_map <= 10'h3FF;
    end else begin
      tx_frame_mark <= slot_zero;
      if (slot_zero) begin
        tx_slot <= 8'd0;
        tx_next_frame <= frame + 16'd1;
        info_frame <= frame;
        info_map <= rx_done ? rx_map : 10'h3FF;
      end else begin
        tx_slot <= tx_slot + 8'd1;
      end
    end
  end

  // leaving the pattern, checked at each transmit slot 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_traffic <= 1'b0;
      info_done <= 1'b0;
      info_last <= 1'b0;
      done_frames <= 2'd0;
    end else if (train) begin
      tx_traffic <= 1'b0;
      info_done <= 1'b0;
      info_last <= 1'b0;
      done_frames <= 2'd0;
    end else if (slot_zero) begin
      if (!info_done) begin
        done_frames <= 2'd0;
      end else if (done_frames != 2'd2) begin
        done_frames <= done_frames + 2'd1;
      end
      info_done <= rx_done;
      info_last <= training && far_done && !tx_traffic && !info_last && info_done && (done_frames != 2'd0);
      if (info_last) begin
        tx_traffic <= 1'b1;
      end
    end
  end

  assign tx_pattern = training && !tx_traffic;
  assign info_word = {20'd0, info_map, info_last, info_done, info_frame};
  assign tx_info = info_word[3*tx_slot[3:0] +: 3];

  // lanes in step, with their own lane number and a slot one more than before
  always_comb begin
    lowest_slot = previous_slot[17];
    for (int p = 17; p >= 0; p--) begin
      if (in_step[p]) begin
        lowest_slot = previous_slot[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 18; p++) begin
      previous_slot[p] <= phy_data[16*p+8 +: 8];
      in_step[p] <= (phy_data[16*p+3 +: 5] == 5'(p)) && (phy_data[16*p+8 +: 8] == previous_slot[p] + 8'd1);
    end
    steady <= ones(in_step) >= 5'd12;
    seek_slot <= lowest_slot;
  end

  // seek_slot was read two cycles before the load, so the count takes it plus three
  assign seek_done = (state == SEEK) && steady && (step == 9'd31);
  assign count_load = seek_done && !restore_ready;
  assign count_load_address = seek_slot + 8'd4;

  // receive offset, the receive count less the top's count, where tx_slot lags the
  // top by three cycles and a load adds two to seek_slot - tx_slot
  always_ff @(posedge clk) begin
    seek_offset <= seek_slot - tx_slot - 8'd1;
    offset_change <= seek_offset - held_offset;
  end

  // a read point one cycle from the held one that brings back the held offset is
  // taken in place of the new one, and Seek then runs again from the held point
  assign restore_ready = offset_held && ((point_later && offset_change == 8'hFF) || (point_earlier && offset_change == 8'h01));
  assign point_restore = seek_done && restore_ready;
  assign offset_moved = count_load && offset_held && (offset_change != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_held <= 1'b0;
      held_offset <= 8'd0;
    end else if (offset_clear) begin
      offset_held <= 1'b0;
      held_offset <= 8'd0;
    end else if (count_load) begin
      offset_held <= 1'b1;
      held_offset <= seek_offset;
    end
  end

  // pattern check against the receive count
  always_comb begin
    for (int p = 0; p < 18; p++) begin
      lane_error[p] = phy_data[16*p+3 +: 13] != {rx_slot, 5'(p)};
    end
    for (int t = 0; t < 2; t++) begin
      track_error[t] = (phy_ctl[2*t+1] != rx_slot_zero) || (phy_ctl[2*t] != rx_slot[0]);
    end
  end

  // information word from the lowest working lane, slots 0 to 9 of a 16-slot group
  always_comb begin
    info_bits = 3'd0;
    for (int p = 0; p < 18; p++) begin
      info_bits = info_bits | ({3{info_lane[p]}} & phy_data[16*p +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 28; b++) begin
      if (rx_slot[3:0] == 4'(b / 3)) begin
        info[b] <= info_bits[b % 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_started <= 1'b0;
      group_done <= 1'b0;
    end else begin
      if (state != INFO && state != FAR) begin
        group_started <= 1'b0;
      end else if (rx_slot[3:0] == 4'd0) begin
        group_started <= 1'b1;
      end
      group_done <= group_started && (state == INFO || state == FAR) && (rx_slot[3:0] == 4'd9);
    end
  end

  assign frame_load = (state == INFO) && group_done;

  // receive count, aligned with R1, with flags for slots 0 and 255
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_slot <= 8'd0;
      rx_slot_zero <= 1'b1;
      rx_slot_last <= 1'b0;
      rx_frame <= 16'd0;
      rx_next_frame <= 16'd1;
    end else begin
      if (count_load) begin
        rx_slot <= seek_slot + 8'd3;
        rx_slot_zero <= seek_slot == 8'd253;
        rx_slot_last <= seek_slot == 8'd252;
      end else begin
        rx_slot <= rx_slot + 8'd1;
        rx_slot_zero <= rx_slot_last;
        rx_slot_last <= rx_slot == 8'd254;
      end
      if (frame_load) begin
        rx_frame <= info[15:0];
        rx_next_frame <= info[15:0] + 16'd1;
      end else if (rx_slot_last && !count_load) begin
        rx_frame <= rx_next_frame;
        rx_next_frame <= rx_next_frame + 16'd1;
      end
    end
  end

  // map from the check result
  assign map_fails = too_many || (track_fail == 2'b11);
  assign rx_map_load = (state == MAP) && !map_fails;
  assign rx_map_value = {track_fail[0], second_failed, first_failed};
  assign tx_map_load = (state == FAR) && group_done && info[16] && !tx_traffic;
  assign tx_map_value = info[27:18];
  assign align = (state == ALIGN);

  // receive training
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 9'd0;
      phase_seen <= 1'b0;
      lane_fail <= 18'd0;
      track_fail <= 2'd0;
      first_failed <= 5'd31;
      info_lane <= 18'd0;
      result <= 20'd0;
      rx_traffic <= 1'b0;
      rx_loaded <= 1'b0;
      rx_done <= 1'b0;
      last_seen <= 1'b0;
      far_done <= 1'b0;
      failed <= 1'b0;
      training <= 1'b0;
    end else if (train) begin
      state <= ALIGN;
      step <= 9'd0;
      phase_seen <= 1'b0;
      rx_traffic <= 1'b0;
      rx_loaded <= 1'b0;
      rx_done <= 1'b0;
      last_seen <= 1'b0;
      far_done <= 1'b0;
      failed <= 1'b0;
      training <= 1'b1;
    end else begin
      case (state)
        ALIGN: begin
          step <= step + 9'd1;
          if (phase_tick) begin
            phase_seen <= 1'b1;
          end
          if (step == 9'd15) begin
            step <= 9'd0;
            phase_seen <= 1'b0;
            if (phase_seen || phase_tick) begin
              state <= SEEK;
            end
          end
        end
        SEEK: begin
          if (!steady) begin
            step <= 9'd0;
          end else if (step == 9'd31) begin
            step <= 9'd0;
            if (!restore_ready) begin
              lane_fail <= 18'd0;
              track_fail <= 2'd0;
              state <= CHECK;
            end
          end else begin
            step <= step + 9'd1;
          end
        end
        CHECK: begin
          step <= step + 9'd1;
          lane_fail <= lane_fail | lane_error;
          track_fail <= track_fail | track_error;
          if (step == 9'd511) begin
            step <= 9'd0;
            state <= LOCATE;
          end
        end
        LOCATE: begin
          first_failed <= lowest(lane_fail);
          info_lane <= lowest_only(~lane_fail);
          result <= {track_fail, lane_fail};
          state <= MAP;
        end
        MAP: begin
          if (map_fails) begin
            failed <= 1'b1;
            training <= 1'b0;
            state <= IDLE;
          end else begin
            state <= INFO;
          end
        end
        INFO: begin
          if (group_done) begin
            rx_loaded <= 1'b1;
            rx_done <= 1'b1;
            state <= FAR;
          end
        end
        FAR: begin
          if (group_done && info[16]) begin
            far_done <= 1'b1;
          end
          if (group_done && info[17]) begin
            last_seen <= 1'b1;
          end
          if (last_seen && rx_slot_last) begin
            rx_traffic <= 1'b1;
            state <= TRAFFIC;
          end
        end
        TRAFFIC: begin
          if (rx_stop) begin
            rx_traffic <= 1'b0;
            training <= 1'b0;
            state <= IDLE;
          end else if (tx_traffic) begin
            training <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // second failed lane and the limit of two
  always_comb begin
    for (int p = 0; p < 18; p++) begin
      other_failed[p] = lane_fail[p] && (first_failed != 5'(p));
    end
    second_failed = lowest(other_failed);
    too_many = ones(lane_fail) > 5'd2;
  end

endmodule
