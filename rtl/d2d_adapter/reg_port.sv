module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [15:0] PORT_STATUS_ADDRESS = 16'h0001;

  logic        request;
  logic        write;
  logic [15:0] address;
  logic [31:0] wdata;
  logic        request_level;
  logic        dropped;
  logic        core_ready;
  logic        core_busy;
  logic        core_done;
  logic        request_seen;
  logic        listening;
  logic        busy;
  logic        done;
  logic        response_dropped;
  logic [31:0] response_data;

  // input registers
  // write, address and data also serve as the held request that the core domain reads
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    write <= reg_we;
    address <= reg_addr;
    wdata <= reg_wdata;
  end

  // crossings
  sync_cell u_request_sync (
    .clk     (core_clk),
    .data_in (request_level),
    .data_out(request_seen)
  );

  sync_cell u_ready_sync (
    .clk     (reg_clk),
    .data_in (core_rst_n),
    .data_out(core_ready)
  );

  sync_cell u_busy_sync (
    .clk     (reg_clk),
    .data_in (busy),
    .data_out(core_busy)
  );

  sync_cell u_done_sync (
    .clk     (reg_clk),
    .data_in (done),
    .data_out(core_done)
  );

  // reg_clk side
  // A request starts only when the core side is idle. After a reg_clk reset the core side
  // may still be finishing the cut-off request, whose answer must not be taken for the next.
  logic reg_idle;
  logic start;
  logic local_access;
  logic finish;
  logic finish_dropped;

  assign reg_idle = !request_level && !reg_ack;
  assign start = reg_idle && request && !core_busy && !core_done;
  assign local_access = address == PORT_STATUS_ADDRESS;
  assign finish = request_level && (core_done || !core_ready);
  assign finish_dropped = !core_done || response_dropped;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      dropped <= 1'b0;
    end else if (start && local_access) begin
      reg_ack <= 1'b1;
      reg_rdata <= write ? 32'd0 : {30'd0, dropped, core_ready};
      dropped <= dropped && !(write && wdata[1]);
    end else if (start && !core_ready) begin
      reg_ack <= 1'b1;
      reg_rdata <= 32'd0;
      dropped <= 1'b1;
    end else if (start) begin
      request_level <= 1'b1;
    end else if (finish) begin
      request_level <= 1'b0;
      reg_ack <= 1'b1;
      reg_rdata <= finish_dropped ? 32'd0 : response_data;
      dropped <= dropped || finish_dropped;
    end else if (reg_ack && !request) begin
      reg_ack <= 1'b0;
    end
  end

  // core_clk side
  // A request that is already high when the core reset ends is answered as dropped and
  // not performed, because it may have been performed before the reset.
  logic accept;

  assign accept = listening && !busy && request_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      listening <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      if (done) begin
        if (!request_seen) begin
          listening <= 1'b1;
          busy <= 1'b0;
          done <= 1'b0;
        end
      end else if (busy) begin
        done <= access_done;
      end else if (request_seen) begin
        busy <= 1'b1;
        done <= !listening;
      end else begin
        listening <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      access_write <= write;
      access_address <= address;
      access_wdata <= wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!done) begin
      response_dropped <= !listening;
      response_data <= access_rdata;
    end
  end

endmodule
