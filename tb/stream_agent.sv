`timescale 1ns/1ps

module stream_agent
  import d2d_tb_pkg::*;
#(
  parameter int M = 0
) (
  input  logic         core_clk,
  output logic         st_tx_valid,
  output logic [255:0] st_tx_data,
  input  logic         st_rx_valid,
  input  logic [255:0] st_rx_data,
  input  logic [3:0]   phy_tx_ctl,
  input  logic [287:0] phy_tx_data
);

  // inside the 377 ps input delay
  localparam real DRIVE_NS = 0.1;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_TRAFFIC = 1;
  localparam int CHECK_ZERO = 2;
  localparam int CHECK_RESET = 3;

  typedef struct packed {
    logic [287:0] data;
    logic [3:0] ctl;
    logic valid;
    logic exact;
    logic [1:0] mode;
    logic [31:0] label;
  } tx_word_t;

  tx_word_t presented [16];
  logic [255:0] st_tx_data_next;

  initial begin
    st_tx_valid = 1'b0;
    st_tx_data = '0;
    for (int i = 0; i < 16; i++) presented[i] = '0;
  end

  function automatic int find_transmit_latency(logic [287:0] data, int label);
    for (int latency = 2; latency <= 8; latency++) begin
      tx_word_t word;
      word = presented[(label - latency) % 16];
      if (word.label == 32'(label - latency) && word.mode == 2'(CHECK_TRAFFIC) && word.valid && word.data == data) return latency;
    end
    return -1;
  endfunction

  function automatic void check_transmit(int label, logic [3:0] ctl, logic [287:0] data);
    tx_word_t word;
    int latency;
    if (!judge || label < 20 || label < check_from[M]) return;
    word = presented[(label - 4) % 16];
    if (word.label != 32'(label - 4)) return;
    case (int'(word.mode))
      CHECK_TRAFFIC: begin
        if (ctl !== word.ctl) begin
          fail($sformatf("module %0d: phy_tx_ctl %b, expected %b for the word presented at cycle %0d", M, ctl, word.ctl, label - 4));
        end else if (word.valid && (word.exact ? data !== word.data : !same_or_unknown(data, word.data))) begin
          latency = find_transmit_latency(data, label);
          if (latency > 0) note_tx_latency(latency);
          fail($sformatf("module %0d: phy_tx_data wrong for the word presented at cycle %0d (found at latency %0d)\n  got      %h\n  expected %h",
                         M, label - 4, latency, data, word.data));
        end else if (word.valid) begin
          count_check(CK_TX_WORDS);
          note_tx_latency(4);
          if (label >= window_start && label < window_end) window_tx[M]++;
        end else begin
          count_check(CK_TX_IDLE);
        end
      end
      CHECK_ZERO: begin
        if (data !== '0) fail($sformatf("module %0d: phy_tx_data not 0 while untrained", M));
        count_check(CK_TX_ZERO);
      end
      CHECK_RESET: begin
        if (data !== '0 || ctl !== '0) fail($sformatf("module %0d: phy_tx not 0 in reset", M));
        count_check(CK_TX_RESET);
      end
      default: ;
    endcase
  endfunction

  function automatic void check_receive(int label, logic valid, logic [255:0] data);
    rx_word_t word;
    int latency;

    if (!judge || label < check_from[M]) return;
    if (rx_phase[M] == RXP_QUIET && rx_queue[M].size() > 0 && label - int'(rx_queue[M][0].label) >= 4) rx_phase[M] = RXP_LIVE;

    if (rx_phase[M] == RXP_DEAD) begin
      while (rx_queue[M].size() > 0 && label - int'(rx_queue[M][0].label) >= 9) void'(rx_queue[M].pop_front());
    end
    if (rx_phase[M] == RXP_QUIET || rx_phase[M] == RXP_DEAD) begin
      if (valid !== 1'b0) fail($sformatf("module %0d: st_rx_valid %b while the receive side is not in traffic", M, valid));
      else if (data !== '0) fail($sformatf("module %0d: st_rx_data not 0 while the receive side is not in traffic", M));
      count_check(CK_RX_QUIET);
      return;
    end

    while (rx_queue[M].size() > 0 && label - int'(rx_queue[M][0].label) >= 9) begin
      word = rx_queue[M].pop_front();
      if (word.valid && rx_phase[M] == RXP_LIVE) begin
        fail($sformatf("module %0d: the word captured at cycle %0d was never delivered", M, word.label));
      end
    end
    if (valid === 1'b0) return;

    while (rx_queue[M].size() > 0 && !rx_queue[M][0].valid && label - int'(rx_queue[M][0].label) >= 3) void'(rx_queue[M].pop_front());
    if (rx_queue[M].size() == 0 || label - int'(rx_queue[M][0].label) < 3) begin
      if (rx_phase[M] == RXP_LIVE) fail($sformatf("module %0d: st_rx delivered a word that was not sent (valid %b)", M, valid));
      return;
    end

    word = rx_queue[M].pop_front();
    latency = label - int'(word.label) + 1;
    if (rx_phase[M] == RXP_LOOSE) begin
      if (data === word.data) checked("receive words before a fault was found");
      return;
    end
    if (valid !== 1'b1 || (word.exact ? data !== word.data : !same_or_unknown({32'b0, data}, {32'b0, word.data}))) begin
      fail($sformatf("module %0d: st_rx_data wrong at cycle %0d for the word captured at cycle %0d\n  got      %h\n  expected %h",
                     M, label, word.label, data, word.data));
      return;
    end

    count_check(CK_RX_WORDS);
    if (label >= window_start && label < window_end) window_rx[M]++;
    note_rx_latency(latency, rx_lat_in_figure[M]);
    if (latency < rx_lat_low[M] || latency > rx_lat_high[M]) begin
      fail($sformatf("module %0d: receive latency %0d cycles, allowed %0d to %0d", M, latency, rx_lat_low[M], rx_lat_high[M]));
    end
    if (rx_lat_first[M] < 0) begin
      rx_lat_first[M] = latency;
    end else if (rx_lat_constant[M] && latency != rx_lat_first[M]) begin
      fail($sformatf("module %0d: receive latency moved from %0d to %0d cycles", M, rx_lat_first[M], latency));
    end
  endfunction

  function automatic tx_word_t present(int label);
    tx_word_t word;
    logic [7:0] slot;
    logic [255:0] data;
    int bank;
    bit traffic;

    slot = top_slot(label);
    if (aligned && slot == 8'd0) fire_tx_arms(M, top_frame(label), label);
    bank = tx_bank[M];
    traffic = tx_phase[M] == TXP_TRAINING && tx_traffic_label[M] != 0 && label >= tx_traffic_label[M];

    word = '0;
    word.label = 32'(label);
    word.valid = rand_below(RNG_AGENT + M, 100) < st_valid_pct[M];
    if (tx_phase[M] == TXP_SKIP) word.valid = 1'b0;
    word.exact = known[M][TX][bank][slot] == 2'b11;
    data = word.exact ? loaded_word(M, TX, slot, RNG_AGENT + M) : uniform256(RNG_AGENT + M);
    st_tx_data_next = data;

    if (traffic) begin
      word.mode = 2'(CHECK_TRAFFIC);
      word.ctl = control_bits(slot == 8'd0, word.valid);
      word.data = tx_remap(tx_crossbar(data, sched[M][TX][bank][slot]), tx_map[M]);
    end else begin
      case (tx_phase[M])
        TXP_RESET: word.mode = 2'(CHECK_RESET);
        TXP_OFF, TXP_FAILED: word.mode = 2'(CHECK_ZERO);
        default: word.mode = 2'(CHECK_NONE);
      endcase
      if (word.valid && (tx_phase[M] == TXP_OFF || tx_phase[M] == TXP_TRAINING || tx_phase[M] == TXP_FAILED)) drop_expected[M]++;
      if (word.valid && tx_phase[M] == TXP_UNSURE) drop_maybe[M]++;
    end
    return word;
  endfunction

  always @(posedge core_clk) begin : stream
    int label;
    tx_word_t word;
    label = core_label;
    check_transmit(label, phy_tx_ctl, phy_tx_data);
    check_receive(label, st_rx_valid, st_rx_data);
    word = present(label + 1);
    presented[(label + 1) % 16] = word;
    #(DRIVE_NS);
    st_tx_valid = word.valid;
    st_tx_data = st_tx_data_next;
  end

endmodule
