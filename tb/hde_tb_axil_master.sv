// Register interface master

module hde_tb_axil_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [11:0] s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready
);

  import hde_tb_pkg::*;

  // longest wait for any handshake, in reg_clk cycles
  int timeout_cycles = 400;

  // largest random delay of bready and rready
  int response_delay = 0;

  // time of the last write's data handshake, and of the last write and read responses
  realtime write_accept_time = 0;
  realtime write_response_time = 0;
  realtime read_response_time = 0;

  clocking cb @(posedge reg_clk);
    default input #1step output #0;
    input reg_rst_n;
    input s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid;
    input s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid;
    output s_axil_awaddr, s_axil_awvalid, s_axil_wdata, s_axil_wstrb, s_axil_wvalid, s_axil_bready;
    output s_axil_araddr, s_axil_arvalid, s_axil_rready;
  endclocking

  initial begin
    s_axil_awaddr = 12'd0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'd0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    // With random initial values, a drive through the clocking block was seen not to reach an output that the
    // plain assignment above had set, so that a write's address was never shown. Driving each output through the
    // clocking block once, at the first edge, makes the two agree from then on.
    @(cb);
    cb.s_axil_awaddr <= 12'd0;
    cb.s_axil_awvalid <= 1'b0;
    cb.s_axil_wdata <= 32'd0;
    cb.s_axil_wstrb <= 4'd0;
    cb.s_axil_wvalid <= 1'b0;
    cb.s_axil_bready <= 1'b0;
    cb.s_axil_araddr <= 12'd0;
    cb.s_axil_arvalid <= 1'b0;
    cb.s_axil_rready <= 1'b0;
  end

  // The register reset clears the interface state at the third reg_clk edge after reg_rst_n falls, so a transfer
  // goes on until that edge and is abandoned there unless it has finished.

  // write: order 0 presents address and data together, 1 address first, 2 data first
  task automatic write(input logic [11:0] address, input logic [31:0] data, output int response,
                       input int order = 0);
    bit address_done;
    bit data_done;
    bit address_shown;
    bit data_shown;
    int waited;
    int delay;
    int reset_edges;

    reset_edges = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    address_shown = 1'b0;
    data_shown = 1'b0;
    waited = 0;
    response = RESP_ABORTED;
    @(cb);
    while (!cb.reg_rst_n) begin
      @(cb);
    end

    // address and data channels
    while (!(address_done && data_done)) begin
      address_shown = !address_done && (order != 2 || data_done || waited >= 2);
      data_shown = !data_done && (order != 1 || address_done || waited >= 2);
      cb.s_axil_awvalid <= address_shown;
      cb.s_axil_awaddr <= address_shown ? address : 12'(random32());
      cb.s_axil_wvalid <= data_shown;
      cb.s_axil_wdata <= data_shown ? data : random32();
      cb.s_axil_wstrb <= 4'hF;
      @(cb);
      reset_edges = cb.reg_rst_n ? 0 : reset_edges + 1;
      if (address_shown && cb.s_axil_awready) begin
        address_done = 1'b1;
      end
      if (data_shown && cb.s_axil_wready) begin
        data_done = 1'b1;
      end
      if (reset_edges >= 3) begin
        abandon_write();
        return;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("write to %h: no address or data handshake", address));
        abandon_write();
        return;
      end
    end
    write_accept_time = $realtime;
    cb.s_axil_awvalid <= 1'b0;
    cb.s_axil_wvalid <= 1'b0;

    // response channel
    delay = (response_delay > 0) ? random_range(0, response_delay) : 0;
    waited = 0;
    forever begin
      cb.s_axil_bready <= (delay == 0);
      @(cb);
      reset_edges = cb.reg_rst_n ? 0 : reset_edges + 1;
      if (cb.s_axil_bvalid && delay == 0) begin
        response = int'(cb.s_axil_bresp);
        write_response_time = $realtime;
        cb.s_axil_bready <= 1'b0;
        return;
      end
      if (reset_edges >= 3) begin
        abandon_write();
        return;
      end
      if (delay > 0) begin
        delay--;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("write to %h: no response", address));
        abandon_write();
        return;
      end
    end
  endtask

  task automatic abandon_write();
    cb.s_axil_awvalid <= 1'b0;
    cb.s_axil_wvalid <= 1'b0;
    cb.s_axil_bready <= 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int response);
    int waited;
    int delay;
    logic [31:0] held_data;
    bit seen;
    int reset_edges;

    reset_edges = 0;
    data = 32'd0;
    response = RESP_ABORTED;
    waited = 0;
    @(cb);
    while (!cb.reg_rst_n) begin
      @(cb);
    end

    // address channel
    forever begin
      cb.s_axil_arvalid <= 1'b1;
      cb.s_axil_araddr <= address;
      @(cb);
      reset_edges = cb.reg_rst_n ? 0 : reset_edges + 1;
      if (cb.s_axil_arready) begin
        break;
      end
      if (reset_edges >= 3) begin
        abandon_read();
        return;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("read of %h: no address handshake", address));
        abandon_read();
        return;
      end
    end
    cb.s_axil_arvalid <= 1'b0;
    cb.s_axil_araddr <= 12'(random32());

    // data channel, with the data held while rready is low
    delay = (response_delay > 0) ? random_range(0, response_delay) : 0;
    waited = 0;
    seen = 1'b0;
    held_data = 32'd0;
    forever begin
      cb.s_axil_rready <= (delay == 0);
      @(cb);
      reset_edges = cb.reg_rst_n ? 0 : reset_edges + 1;
      if (reset_edges >= 3 && !(cb.s_axil_rvalid && delay == 0)) begin
        abandon_read();
        return;
      end
      if (cb.s_axil_rvalid) begin
        if (seen && cb.s_axil_rdata !== held_data) begin
          fail($sformatf("read of %h: s_axil_rdata changed while waiting", address));
        end
        seen = 1'b1;
        held_data = cb.s_axil_rdata;
        if (delay == 0) begin
          data = cb.s_axil_rdata;
          response = int'(cb.s_axil_rresp);
          read_response_time = $realtime;
          cb.s_axil_rready <= 1'b0;
          return;
        end
      end else if (seen) begin
        fail($sformatf("read of %h: s_axil_rvalid fell before the transfer", address));
      end
      if (delay > 0) begin
        delay--;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("read of %h: no response", address));
        abandon_read();
        return;
      end
    end
  endtask

  task automatic abandon_read();
    cb.s_axil_arvalid <= 1'b0;
    cb.s_axil_rready <= 1'b0;
  endtask

  // Requests on the chosen channels without taking their responses: each valid stays up until its handshake, and
  // bready and rready stay low, so that the slave is left holding a half write, a write response or a read response.
  task automatic request_only(input bit address_channel, input bit data_channel, input bit read_channel,
                              input logic [11:0] write_address, input logic [31:0] write_data,
                              input logic [11:0] read_address);
    bit address_done;
    bit data_done;
    bit read_done;
    int waited;
    address_done = !address_channel;
    data_done = !data_channel;
    read_done = !read_channel;
    waited = 0;
    @(cb);
    cb.s_axil_bready <= 1'b0;
    cb.s_axil_rready <= 1'b0;
    while (!(address_done && data_done && read_done)) begin
      cb.s_axil_awvalid <= !address_done;
      cb.s_axil_awaddr <= address_done ? 12'(random32()) : write_address;
      cb.s_axil_wvalid <= !data_done;
      cb.s_axil_wdata <= data_done ? random32() : write_data;
      cb.s_axil_wstrb <= 4'hF;
      cb.s_axil_arvalid <= !read_done;
      cb.s_axil_araddr <= read_done ? 12'(random32()) : read_address;
      @(cb);
      address_done = address_done || cb.s_axil_awready;
      data_done = data_done || cb.s_axil_wready;
      read_done = read_done || cb.s_axil_arready;
      waited++;
      if (waited > timeout_cycles) begin
        fail("a request without its response was never accepted");
        break;
      end
    end
    cb.s_axil_awvalid <= 1'b0;
    cb.s_axil_wvalid <= 1'b0;
    cb.s_axil_arvalid <= 1'b0;
  endtask

  // Between transfers, bready and rready high in one reg_clk cycle of every period (0 holds them low) until
  // idle_ready_stop is set. The valids stay low.
  bit idle_ready_stop = 1'b0;

  task automatic idle_ready(input int period);
    int cycle;
    cycle = 0;
    while (!idle_ready_stop) begin
      cycle++;
      cb.s_axil_bready <= (period > 0) && (cycle % period == 0);
      cb.s_axil_rready <= (period > 0) && (cycle % period == 0);
      @(cb);
    end
    cb.s_axil_bready <= 1'b0;
    cb.s_axil_rready <= 1'b0;
  endtask

  // One transfer from a master that is not reset with the block: valid rises at the next reg_clk edge and stays up
  // until the handshake, through any reset, and the response ready rises with it or one cycle later. A write shows
  // address and data together. The task returns once the response is taken, or after timeout_cycles without one
  // (response RESP_ABORTED), with the times of the handshake and of the first edge that saw the response valid.
  task automatic transfer_through_reset(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                                        input int ready_lag, output int response, output logic [31:0] read_data,
                                        output bit accepted, output realtime accept_time,
                                        output realtime valid_seen_time, output realtime response_time);
    bit address_done;
    bit data_done;
    int waited;
    response = RESP_ABORTED;
    read_data = 32'd0;
    accepted = 1'b0;
    accept_time = 0;
    valid_seen_time = 0;
    response_time = 0;
    address_done = 1'b0;
    data_done = !is_write;
    waited = 0;

    // request, and the response ready with it when there is no lag
    @(cb);
    if (is_write) begin
      cb.s_axil_awvalid <= 1'b1;
      cb.s_axil_awaddr <= address;
      cb.s_axil_wvalid <= 1'b1;
      cb.s_axil_wdata <= data;
      cb.s_axil_wstrb <= 4'hF;
      cb.s_axil_bready <= (ready_lag == 0);
    end else begin
      cb.s_axil_arvalid <= 1'b1;
      cb.s_axil_araddr <= address;
      cb.s_axil_rready <= (ready_lag == 0);
    end

    forever begin
      @(cb);
      waited++;

      // raise the response ready after its lag
      if (waited == ready_lag) begin
        if (is_write) begin
          cb.s_axil_bready <= 1'b1;
        end else begin
          cb.s_axil_rready <= 1'b1;
        end
      end

      // take the request handshakes at this edge
      if (is_write) begin
        if (!address_done && cb.s_axil_awready) begin
          address_done = 1'b1;
          cb.s_axil_awvalid <= 1'b0;
        end
        if (!data_done && cb.s_axil_wready) begin
          data_done = 1'b1;
          cb.s_axil_wvalid <= 1'b0;
        end
      end else if (!address_done && cb.s_axil_arready) begin
        address_done = 1'b1;
        cb.s_axil_arvalid <= 1'b0;
      end
      if (!accepted && address_done && data_done) begin
        accepted = 1'b1;
        accept_time = $realtime;
      end

      // take the response at an edge where valid and ready are both high
      if (is_write ? cb.s_axil_bvalid : cb.s_axil_rvalid) begin
        if (!accepted) begin
          fail($sformatf("%s of %h: response valid before the request was accepted", is_write ? "write" : "read",
                         address));
        end
        if (valid_seen_time == 0) begin
          valid_seen_time = $realtime;
        end
        if (waited > ready_lag) begin
          response = int'(is_write ? cb.s_axil_bresp : cb.s_axil_rresp);
          read_data = cb.s_axil_rdata;
          response_time = $realtime;
          abandon_write();
          abandon_read();
          return;
        end
      end
      if (waited > timeout_cycles) begin
        abandon_write();
        abandon_read();
        return;
      end
    end
  endtask

endmodule
