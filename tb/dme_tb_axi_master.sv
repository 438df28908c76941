module dme_tb_axi_master (
  input  logic        cfg_clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  real    skew;
  bit     random_delays;
  longint cycle;                 // cfg_clk edges
  longint write_edge;            // edge of the last AW and W handshake
  longint read_edge;             // edge of the last AR handshake
  int     timeout;
  int     aborts;                // cfg_clk resets released so far, which end any transfer in progress

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
    skew = 2.0;
    random_delays = 1'b0;
    cycle = 0;
    write_edge = -1;
    read_edge = -1;
    timeout = 200000;
    aborts = 0;
  end

  always @(posedge cfg_clk) begin
    cycle <= cycle + 1;
  end

  function automatic int pick_delay();
    if (!random_delays) begin
      return 0;
    end
    return $urandom_range(2);
  endfunction

  // Returns with the response; the caller checks it. Every task starts between edges.
  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                       output logic [1:0] response, output bit timed_out, output bit aborted);
    int  aborts_before;
    int  data_delay;
    int  ready_delay;
    int  waited;
    bit  address_done;
    bit  data_done;
    data_delay = pick_delay();
    ready_delay = pick_delay();
    timed_out = 1'b0;
    aborted = 1'b0;
    aborts_before = aborts;
    response = 2'b11;
    awaddr = address;
    awprot = 3'b000;
    awvalid = 1'b1;
    wdata = value;
    wstrb = strobe;
    wvalid = data_delay == 0;
    bready = ready_delay == 0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (awvalid && awready) begin
        address_done = 1'b1;
        write_edge = cycle;
      end
      if (wvalid && wready) begin
        data_done = 1'b1;
      end
      #(skew);
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end else if (!wvalid) begin
        data_delay--;
        wvalid = data_delay <= 0;
      end
      waited++;
      if (aborts != aborts_before) begin
        aborted = 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      if (waited > timeout) begin
        timed_out = 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (bvalid && bready) begin
        response = bresp;
        #(skew);
        bready = 1'b0;
        break;
      end
      #(skew);
      if (!bready) begin
        ready_delay--;
        bready = ready_delay <= 0;
      end
      waited++;
      if (aborts != aborts_before) begin
        aborted = 1'b1;
        bready = 1'b0;
        return;
      end
      if (waited > timeout) begin
        timed_out = 1'b1;
        bready = 1'b0;
        return;
      end
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response,
                      output bit timed_out, output bit aborted);
    int waited;
    int ready_delay;
    int aborts_before;
    ready_delay = pick_delay();
    timed_out = 1'b0;
    aborted = 1'b0;
    aborts_before = aborts;
    value = '0;
    response = 2'b11;
    araddr = address;
    arprot = 3'b000;
    arvalid = 1'b1;
    rready = 1'b0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (arvalid && arready) begin
        read_edge = cycle;
        #(skew);
        arvalid = 1'b0;
        break;
      end
      #(skew);
      waited++;
      if (aborts != aborts_before) begin
        aborted = 1'b1;
        arvalid = 1'b0;
        return;
      end
      if (waited > timeout) begin
        timed_out = 1'b1;
        arvalid = 1'b0;
        return;
      end
    end
    rready = ready_delay == 0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (rvalid && rready) begin
        value = rdata;
        response = rresp;
        #(skew);
        rready = 1'b0;
        break;
      end
      #(skew);
      if (!rready) begin
        ready_delay--;
        rready = ready_delay <= 0;
      end
      waited++;
      if (aborts != aborts_before) begin
        aborted = 1'b1;
        rready = 1'b0;
        return;
      end
      if (waited > timeout) begin
        timed_out = 1'b1;
        rready = 1'b0;
        return;
      end
    end
  endtask

endmodule
