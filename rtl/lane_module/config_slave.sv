module config_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic [5:0]  train_status,
  input  logic [19:0] train_result,
  input  logic [7:0]  rx_slot,
  input  logic [15:0] rx_frame,
  input  logic        slip,
  input  logic        clock_lost,
  input  logic        drop,
  input  logic        offset_moved,
  input  logic        offset_held,
  input  logic [7:0]  held_offset,
  output logic        offset_clear,

  input  logic        tx_boundary,
  input  logic [15:0] tx_next_frame,
  input  logic        rx_boundary,
  input  logic [15:0] rx_next_frame,
  input  logic        rx_map_load,
  input  logic [10:0] rx_map_value,
  input  logic        tx_map_load,
  input  logic [9:0]  tx_map_value,
  output logic        tx_bank,
  output logic        rx_bank,
  output logic [9:0]  tx_map,
  output logic [10:0] rx_map,

  output logic        tx_shadow_enable,
  output logic        rx_shadow_enable,
  output logic        shadow_write,
  output logic [7:0]  shadow_address,
  output logic [63:0] shadow_write_data,
  input  logic [63:0] tx_shadow_read_data,
  input  logic [63:0] rx_shadow_read_data
);

  localparam logic [9:0] NO_FAILURE = 10'h3FF;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    STORE
  } access_t;

  logic        request;
  logic        request_write;
  logic [10:0] request_address;
  logic [31:0] request_data;
  logic        command;
  logic [11:0] target;
  logic        schedule;
  logic        receive;
  access_t     access;

  logic [5:0]  events;
  logic [15:0] slip_count;
  logic [31:0] drop_count;
  logic        drop_low_full;
  logic [10:0] rx_map_shadow;
  logic [9:0]  tx_map_shadow;
  logic [15:0] arm_frame;
  logic        arm_tx_swap;
  logic        arm_rx_swap;
  logic        arm_tx_map;
  logic        arm_rx_map;
  logic [1:0]  tx_map_pending;

  logic        swap_armed;
  logic        armed;
  logic        register_write;
  logic        refused;
  logic        bad_map;
  logic        late;
  logic        clear_slips;
  logic        clear_drops;
  logic [31:0] register_value;
  logic [63:0] shadow_word;
  logic        arm_write;
  logic        arm_cancel;
  logic        arm_enables_set;
  logic        tx_after;
  logic        tx_on_time;
  logic        rx_after;
  logic        rx_on_time;
  logic        tx_due;
  logic        rx_due;

  // f1 < f2, each a lane 0 to 17 or 31 for none
  function automatic logic map_valid(input logic [4:0] first, input logic [4:0] second);
    logic first_ok;
    logic second_ok;
    first_ok = (first <= 5'd17) || (first == 5'd31);
    second_ok = (second <= 5'd17) || (second == 5'd31);
    map_valid = first_ok && second_ok && ((first < second) || (first == 5'd31 && second == 5'd31));
  endfunction

  function automatic logic reached(input logic [15:0] count, input logic [15:0] goal);
    reached = 16'(count - goal) < 16'h8000;
  endfunction

  // request, held until acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // decode, a cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= 1'b0;
    end else begin
      command <= request;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 12; r++) begin
      target[r] <= !request_address[10] && request_address[9:4] == 6'd0 && request_address[3:0] == 4'(r);
    end
    schedule <= request_address[10];
    receive <= request_address[9];
  end

  assign swap_armed = receive ? arm_rx_swap : arm_tx_swap;
  assign arm_enables_set = request_data[19:16] != 4'd0;
  assign armed = arm_tx_swap || arm_rx_swap || arm_tx_map || arm_rx_map;
  assign register_write = (access == IDLE) && command && request_write;

  assign refused = (access == IDLE) && command && request_write && ((schedule && swap_armed) || (target[8] && armed && arm_enables_set));
  assign bad_map = register_write && (target[6] || target[7]) && !map_valid(request_data[4:0], request_data[9:5]);
  assign clear_slips = register_write && target[2];
  assign clear_drops = register_write && target[3];
  assign offset_clear = register_write && target[11];

  // schedule half-words, read-modify-write of the shadow word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= IDLE;
    end else begin
      case (access)
        IDLE: begin
          if (command && schedule && !refused) begin
            access <= FETCH;
          end
        end
        FETCH: begin
          access <= request_write ? STORE : IDLE;
        end
        default: begin
          access <= IDLE;
        end
      endcase
    end
  end

  assign tx_shadow_enable = !receive && (((access == IDLE) && command && schedule && !refused) || (access == STORE));
  assign rx_shadow_enable = receive && (((access == IDLE) && command && schedule && !refused) || (access == STORE));
  assign shadow_write = (access == STORE);
  assign shadow_address = request_address[8:1];
  assign shadow_word = receive ? rx_shadow_read_data : tx_shadow_read_data;

  always_ff @(posedge clk) begin
    if (access == FETCH) begin
      if (request_address[0]) begin
        shadow_write_data <= {request_data, shadow_word[31:0]};
      end else begin
        shadow_write_data <= {shadow_word[63:32], request_data};
      end
    end
  end

  // register read
  always_comb begin
    register_value = ({32{target[0]}} & {24'd0, rx_bank, tx_bank, train_status})
                   | ({32{target[1]}} & {26'd0, events})
                   | ({32{target[2]}} & {16'd0, slip_count})
                   | ({32{target[3]}} & drop_count)
                   | ({32{target[4]}} & {21'd0, rx_map})
                   | ({32{target[5]}} & {22'd0, tx_map})
                   | ({32{target[6]}} & {21'd0, rx_map_shadow})
                   | ({32{target[7]}} & {22'd0, tx_map_shadow})
                   | ({32{target[8]}} & {12'd0, arm_rx_map, arm_tx_map, arm_rx_swap, arm_tx_swap, arm_frame})
                   | ({32{target[9]}} & {rx_frame, 8'd0, rx_slot})
                   | ({32{target[10]}} & {12'd0, train_result})
                   | ({32{target[11]}} & {23'd0, offset_held, held_offset});
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
      if (access == IDLE && command && (!schedule || refused)) begin
        cfg_ack <= 1'b1;
        if (!request_write) begin
          cfg_rdata <= register_value;
        end
      end
      if (access == FETCH && !request_write) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= request_address[0] ? shadow_word[63:32] : shadow_word[31:0];
      end
      if (access == STORE) begin
        cfg_ack <= 1'b1;
      end
    end
  end

  // switch timing, fire at the first slot 0 whose frame is F or later (modulo 65536)
  // the frame comparison is registered, and an accepted ARM write is compared
  // at once, so that an arm just before a boundary meets its own frame
  assign arm_write = register_write && target[8] && !armed;
  assign arm_cancel = register_write && target[8] && armed && !arm_enables_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_after <= 1'b0;
      tx_on_time <= 1'b0;
      rx_after <= 1'b0;
      rx_on_time <= 1'b0;
    end else if (arm_write) begin
      tx_after <= reached(tx_next_frame, request_data[15:0]);
      tx_on_time <= tx_next_frame == request_data[15:0];
      rx_after <= reached(rx_next_frame, request_data[15:0]);
      rx_on_time <= rx_next_frame == request_data[15:0];
    end else begin
      tx_after <= reached(tx_next_frame, arm_frame);
      tx_on_time <= tx_next_frame == arm_frame;
      rx_after <= reached(rx_next_frame, arm_frame);
      rx_on_time <= rx_next_frame == arm_frame;
    end
  end

  assign tx_due = tx_boundary && tx_after;
  assign rx_due = rx_boundary && rx_after;
  assign late = (tx_due && (arm_tx_swap || arm_tx_map) && !tx_on_time)
             || (rx_due && (arm_rx_swap || arm_rx_map) && !rx_on_time);

  // the transmit map is used two stages after the bank, so its copy waits two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_map_pending <= 2'b00;
    end else begin
      tx_map_pending <= {tx_map_pending[0], tx_due && arm_tx_map};
    end
  end

  // arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_frame <= 16'd0;
      arm_tx_swap <= 1'b0;
      arm_rx_swap <= 1'b0;
      arm_tx_map <= 1'b0;
      arm_rx_map <= 1'b0;
    end else begin
      if (tx_due) begin
        arm_tx_swap <= 1'b0;
      end
      if (rx_due) begin
        arm_rx_swap <= 1'b0;
        arm_rx_map <= 1'b0;
      end
      if (tx_map_pending[1]) begin
        arm_tx_map <= 1'b0;
      end
      if (arm_cancel) begin
        arm_tx_swap <= 1'b0;
        arm_rx_swap <= 1'b0;
        arm_tx_map <= 1'b0;
        arm_rx_map <= 1'b0;
      end
      // a new arm wins over a boundary in its own cycle, which it must not meet
      if (arm_write) begin
        arm_frame <= request_data[15:0];
        arm_tx_swap <= request_data[16];
        arm_rx_swap <= request_data[17];
        arm_tx_map <= request_data[18];
        arm_rx_map <= request_data[19];
      end
    end
  end

  // active banks and maps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_bank <= 1'b0;
      rx_bank <= 1'b0;
      tx_map <= NO_FAILURE;
      rx_map <= {1'b0, NO_FAILURE};
    end else begin
      if (tx_due && arm_tx_swap) begin
        tx_bank <= !tx_bank;
      end
      if (rx_due && arm_rx_swap) begin
        rx_bank <= !rx_bank;
      end
      if (tx_map_load) begin
        tx_map <= tx_map_value;
      end
      if (tx_map_pending[1]) begin
        tx_map <= tx_map_shadow;
      end
      if (rx_map_load) begin
        rx_map <= rx_map_value;
      end
      if (rx_due && arm_rx_map) begin
        rx_map <= rx_map_shadow;
      end
    end
  end

  // shadow maps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_map_shadow <= {1'b0, NO_FAILURE};
      tx_map_shadow <= NO_FAILURE;
    end else if (register_write && !bad_map) begin
      if (target[6]) begin
        rx_map_shadow <= request_data[10:0];
      end
      if (target[7]) begin
        tx_map_shadow <= request_data[9:0];
      end
    end
  end

  // events, write 1 to clear, a new event wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= 6'd0;
    end else begin
      if (register_write && target[1]) begin
        events <= events & ~request_data[5:0];
      end
      if (slip) begin
        events[0] <= 1'b1;
      end
      if (clock_lost) begin
        events[1] <= 1'b1;
      end
      if (late) begin
        events[2] <= 1'b1;
      end
      if (refused) begin
        events[3] <= 1'b1;
      end
      if (bad_map) begin
        events[4] <= 1'b1;
      end
      if (offset_moved) begin
        events[5] <= 1'b1;
      end
    end
  end

  // saturating counters, a write clears
  // the drop count carries into its upper half from a flag, to keep the increment short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_count <= 16'd0;
      drop_count <= 32'd0;
      drop_low_full <= 1'b0;
    end else begin
      if (clear_slips) begin
        slip_count <= {15'd0, slip || clock_lost};
      end else if ((slip || clock_lost) && slip_count != 16'hFFFF) begin
        slip_count <= slip_count + 16'd1;
      end
      if (clear_drops) begin
        drop_count <= {31'd0, drop};
        drop_low_full <= 1'b0;
      end else if (drop && !(drop_low_full && drop_count[31:16] == 16'hFFFF)) begin
        drop_count[15:0] <= drop_count[15:0] + 16'd1;
        if (drop_low_full) begin
          drop_count[31:16] <= drop_count[31:16] + 16'd1;
        end
        drop_low_full <= drop_count[15:0] == 16'hFFFE;
      end
    end
  end

endmodule
