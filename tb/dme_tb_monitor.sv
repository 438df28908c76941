module dme_tb_monitor (
  input logic        clk,
  input logic        cfg_clk,
  input logic        rst_n,
  input logic        cfg_rst_n,
  input int          restarts,      // segment starts, where the sources may drop a beat
  input logic        st_valid,
  input logic        st_ready,
  input logic [63:0] st_data,
  input logic [15:0] st_tag,
  input logic        rw_valid,
  input logic        rw_ready,
  input logic [63:0] rw_data,
  input logic [15:0] rw_tag,
  input logic        wr_valid,
  input logic        wr_ready,
  input logic [63:0] wr_data,
  input logic [15:0] wr_tag,
  input logic        mn_valid,
  input logic        mn_ready,
  input logic [47:0] mn_data,
  input logic        axil_awvalid,
  input logic        axil_awready,
  input logic        axil_wvalid,
  input logic        axil_wready,
  input logic        axil_bvalid,
  input logic        axil_bready,
  input logic [1:0]  axil_bresp,
  input logic        axil_arvalid,
  input logic        axil_arready,
  input logic        axil_rvalid,
  input logic        axil_rready,
  input logic [31:0] axil_rdata,
  input logic [1:0]  axil_rresp,
  input logic        irq
);

  int   errors;

  // Reset port samples of each domain, newest in bit 0
  logic [3:0] clk_history;
  logic [3:0] cfg_history;
  bit         clk_reset_seen;
  bit         cfg_reset_seen;
  int         clk_dead_run;       // clk edges with clk_alive low, as the reset ports give it

  initial begin
    errors = 0;
    clk_history = '1;
    cfg_history = '1;
    clk_reset_seen = 1'b0;
    cfg_reset_seen = 1'b0;
    clk_dead_run = 0;
  end

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s at %0t", text, $time);
    $error("%s", text);
  endtask

  // CLK DOMAIN
  // The synchroniser's third stage holds the port sample of three edges before, so a transfer at
  // this edge is refused when clk_history[2] is low.
  logic        last_st_valid;
  logic        last_st_ready;
  logic [79:0] last_st_beat;
  logic        last_rw_valid;
  logic        last_rw_ready;
  logic [79:0] last_rw_beat;
  logic        last_wr_valid;
  logic        last_wr_ready;
  logic [79:0] last_wr_beat;
  logic        last_mn_valid;
  logic        last_mn_ready;
  logic [47:0] last_mn_beat;
  int          last_restarts;

  initial begin
    last_st_valid = 1'b0;
    last_st_ready = 1'b0;
    last_rw_valid = 1'b0;
    last_rw_ready = 1'b0;
    last_wr_valid = 1'b0;
    last_wr_ready = 1'b0;
    last_mn_valid = 1'b0;
    last_mn_ready = 1'b0;
    last_restarts = 0;
  end

  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_rvalid;
  logic        last_rready;
  logic [33:0] last_rbeat;
  bit          write_open;
  bit          read_open;
  bit          response_due;

  initial begin
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_bresp = '0;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_rbeat = '0;
    write_open = 1'b0;
    read_open = 1'b0;
    response_due = 1'b0;
  end

  always @(posedge clk) begin
    bit in_reset;
    bit reset_near;
    bit alive;
    in_reset = clk_history[2] == 1'b0;
    reset_near = clk_history[2:1] != 2'b11;
    if (in_reset) begin
      clk_reset_seen = 1'b1;
    end

    // no transfer in reset
    if (clk_reset_seen && in_reset) begin
      if (st_ready !== 1'b0) fail("st_ready is not low while clk is in reset");
      if (rw_ready !== 1'b0) fail("rw_ready is not low while clk is in reset");
      if (wr_valid !== 1'b0) fail("wr_valid is not low while clk is in reset");
      if (mn_valid !== 1'b0) fail("mn_valid is not low while clk is in reset");
    end

    // known control outputs
    if (clk_reset_seen) begin
      if ($isunknown({st_ready, rw_ready, wr_valid, mn_valid})) fail("clk control output is unknown");
      if (wr_valid === 1'b1 && $isunknown({wr_tag, wr_data})) fail("wr_ beat is unknown");
      if (mn_valid === 1'b1 && $isunknown(mn_data)) fail("mn_ beat is unknown");
    end

    // East handshakes
    if (clk_reset_seen && !reset_near) begin
      if (last_wr_valid && !last_wr_ready) begin
        if (wr_valid !== 1'b1) fail("wr_valid dropped before wr_ready");
        else if ({wr_tag, wr_data} !== last_wr_beat) fail("wr_ beat changed while stalled");
      end
      if (last_mn_valid && !last_mn_ready) begin
        if (mn_valid !== 1'b1) fail("mn_valid dropped before mn_ready");
        else if (mn_data !== last_mn_beat) fail("mn_ beat changed while stalled");
      end
    end

    // West handshakes, as the testbench drives them
    if (!reset_near && rst_n && restarts == last_restarts) begin
      if (last_st_valid && !last_st_ready) begin
        if (!st_valid || {st_tag, st_data} != last_st_beat) fail("st_ source broke its handshake");
      end
      if (last_rw_valid && !last_rw_ready) begin
        if (!rw_valid || {rw_tag, rw_data} != last_rw_beat) fail("rw_ source broke its handshake");
      end
    end

    last_st_valid = st_valid;
    last_st_ready = st_ready;
    last_st_beat = {st_tag, st_data};
    last_rw_valid = rw_valid;
    last_rw_ready = rw_ready;
    last_rw_beat = {rw_tag, rw_data};
    last_wr_valid = wr_valid === 1'b1;
    last_wr_ready = wr_ready;
    last_wr_beat = {wr_tag, wr_data};
    last_mn_valid = mn_valid === 1'b1;
    last_mn_ready = mn_ready;
    last_mn_beat = mn_data;
    last_restarts = restarts;

    clk_history = {clk_history[2:0], rst_n};

    // clk_alive rises in the second cycle after the synchroniser releases
    alive = clk_history[2] && clk_history[3];

    // CFG_CLK DOMAIN
    // cfg_clk rises with every other clk rise, and the clock process sets both before this wakes
    if (cfg_clk) begin
      bit cfg_in_reset;
      bit cfg_reset_near;
      cfg_in_reset = cfg_history[2] == 1'b0;
      cfg_reset_near = cfg_history[2:1] != 2'b11;
      if (cfg_in_reset) begin
        cfg_reset_seen = 1'b1;
        write_open = 1'b0;
        read_open = 1'b0;
        response_due = 1'b0;
      end

      if (cfg_reset_seen && cfg_in_reset) begin
        if (axil_awready !== 1'b0) fail("axil_awready is not low while cfg_clk is in reset");
        if (axil_wready !== 1'b0) fail("axil_wready is not low while cfg_clk is in reset");
        if (axil_arready !== 1'b0) fail("axil_arready is not low while cfg_clk is in reset");
        if (axil_bvalid !== 1'b0) fail("axil_bvalid is not low while cfg_clk is in reset");
        if (axil_rvalid !== 1'b0) fail("axil_rvalid is not low while cfg_clk is in reset");
        if (irq !== 1'b0) fail("irq is not low while cfg_clk is in reset");
      end

      if (cfg_reset_seen) begin
        if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid, irq})) begin
          fail("cfg_clk control output is unknown");
        end
        if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) fail("axil_bresp is unknown");
        if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata})) fail("axil_ read data is unknown");
      end

      if (cfg_reset_seen && !cfg_reset_near) begin
        // write address and data are taken together, and answered on the next edge
        if (axil_awready !== axil_wready) fail("axil_awready and axil_wready differ");
        if (axil_awready === 1'b1 && !(axil_awvalid && axil_wvalid)) fail("axil_awready without both valids");
        if (response_due && axil_bvalid !== 1'b1) fail("axil_bvalid not on the edge after the write");
        response_due = 1'b0;
        if (axil_bvalid === 1'b1 && !write_open) fail("axil_bvalid without a write");
        if (axil_rvalid === 1'b1 && !read_open) fail("axil_rvalid without a read");
        if (last_bvalid && !last_bready) begin
          if (axil_bvalid !== 1'b1) fail("axil_bvalid dropped before axil_bready");
          else if (axil_bresp !== last_bresp) fail("axil_bresp changed while stalled");
        end
        if (last_rvalid && !last_rready) begin
          if (axil_rvalid !== 1'b1) fail("axil_rvalid dropped before axil_rready");
          else if ({axil_rresp, axil_rdata} !== last_rbeat) fail("axil_ read data changed while stalled");
        end
        if (axil_bvalid === 1'b1 && axil_bready) write_open = 1'b0;
        if (axil_rvalid === 1'b1 && axil_rready) read_open = 1'b0;
        if (axil_awvalid && axil_awready === 1'b1) begin
          if (clk_dead_run >= 6) fail("AXI write taken while clk is in reset");
          write_open = 1'b1;
          response_due = 1'b1;
        end
        if (axil_arvalid && axil_arready === 1'b1) read_open = 1'b1;
      end

      last_bvalid = axil_bvalid === 1'b1;
      last_bready = axil_bready;
      last_bresp = axil_bresp;
      last_rvalid = axil_rvalid === 1'b1;
      last_rready = axil_rready;
      last_rbeat = {axil_rresp, axil_rdata};

      cfg_history = {cfg_history[2:0], cfg_rst_n};
    end

    clk_dead_run = alive ? 0 : clk_dead_run + 1;
  end

endmodule
