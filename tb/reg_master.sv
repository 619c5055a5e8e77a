`timescale 1ns/1ps

module reg_master
  import d2d_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack
);

  // inside 40% of the period
  localparam real DRIVE_NS = 1.0;
  localparam int TIMEOUT_CYCLES = 200;

  int request_label;
  int ack_label;
  int accesses;
  bit aborted;
  int last_ack_cycles;
  int access_cycles;
  realtime end_time;

  // accesses run in the process below, so that each call site compiles small
  bit busy;
  bit next_write;
  logic [15:0] next_address;
  logic [31:0] next_data;
  logic [31:0] read_data;

  function automatic void request(bit write, logic [15:0] address, logic [31:0] data);
    next_write = write;
    next_address = address;
    next_data = data;
    busy = 1;
  endfunction

  initial begin : server
    busy = 0;
    forever begin
      wait (busy);
      access(next_write, next_address, next_data, read_data);
      busy = 0;
    end
  end

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    accesses = 0;
    aborted = 0;
    access_cycles = 0;
    end_time = -1.0;
  end

  // a reg_rst_n pulse ends the handshake early and sets aborted
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] result);
    int waited;
    int start_label;
    result = '0;
    aborted = 0;
    // a request that follows at once starts on the edge that saw reg_ack fall
    if ($realtime != end_time) @(posedge reg_clk);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b before the request to %h", reg_ack, address));
    start_label = core_label;
    #(DRIVE_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    request_label = core_label;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_rst_n !== 1'b1) begin
        aborted = 1;
        #(DRIVE_NS);
        reg_req = 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles for %s %h", TIMEOUT_CYCLES, write ? "write" : "read", address));
      #(DRIVE_NS);
      reg_req = 1'b0;
      return;
    end
    last_ack_cycles = waited;
    result = reg_rdata;
    ack_label = core_label;

    #(DRIVE_NS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1 && reg_rdata !== result) fail($sformatf("reg_rdata changed while reg_ack was high, address %h", address));
    end while (reg_ack !== 1'b0 && waited < TIMEOUT_CYCLES);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stayed high after the request fell, address %h", address));
    end_time = $realtime;
    if (core_label - start_label > access_cycles) access_cycles = core_label - start_label;
    accesses++;
    checked("register accesses");
  endtask

endmodule
