module copper_dme_tb;

  // OPERATIONS OF A CASE PROGRAM
  // Every operation takes four words: code, a, b, c
  localparam int OP_END        = 'h00;
  localparam int OP_WRITE      = 'h01;   // a = address | strobe << 16, b = data
  localparam int OP_READ       = 'h02;   // a = address, b = expected, c = mask
  localparam int OP_POLL       = 'h03;   // a = address, b = value, c = mask
  localparam int OP_SEGMENT    = 'h04;   // a = segment
  localparam int OP_WAIT_DONE  = 'h05;   // a = timeout in clk cycles or 0, b = wr_ beats, c = mn_ beats
  localparam int OP_RESET      = 'h06;   // a = domains (1 clk, 2 cfg_clk), b = clk cycles, c = flags below
  localparam int OP_WAIT_COUNT = 'h07;   // a = counter (0 st_, 1 rw_, 2 wr_, 3 mn_), b = beats
  localparam int OP_WAIT       = 'h08;   // a = clk cycles
  localparam int OP_MODE       = 'h09;   // a = West gaps, b = wr_ready mode, c = mn_ready mode
  localparam int OP_HOLD       = 'h0A;   // a = stream (0 st_, 1 rw_), b = beat, all ones releases
  localparam int OP_MEASURE    = 'h0B;   // a = lane tiles, b = tiles before steady state
  localparam int OP_IRQ        = 'h0C;   // a = expected level
  localparam int OP_WRITE_READ = 'h0D;   // a = address | read delay in cfg_clk cycles << 20, b = new, c = old
  localparam int OP_WATCHDOG   = 'h0E;   // a = clk cycles for the whole run
  localparam int OP_WAIT_RESET = 'h0F;   // waits for a reset started in the background
  localparam int OP_FIGURES    = 'h10;
  localparam int OP_AXI_DELAYS = 'h11;   // a = random AXI valid and ready delays
  localparam int OP_EAST_HOLD  = 'h12;   // a = stream (2 wr_, 3 mn_), b = beat, c = clk cycles of ready low
  localparam int OP_SKIPPED    = 'h13;   // a = mesh rows missing from mn_ since the start of the run

  // Reset flags: bit 0 the cfg_clk phase (0 asserted after a clk edge where cfg_clk rose, 1 where it fell),
  // bit 1 background, bits 15:8 the offset after that edge in percent of the clk period, bits 31:16 clk
  // cycles to wait before looking for the edge.

  localparam int PROGRAM_WORDS = 16384;
  localparam int SEGMENT_WORDS = 10;
  localparam int SEGMENTS = 64;

  // CLOCKS AND RESETS
  logic clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  real  period;
  longint cycle;

  initial begin
    period = 7.8125;
    if ($value$plusargs("period_ns=%f", period)) begin
      $display("INFO clk period %0.4f ns", period);
    end
  end

  // Both clocks come from this one process, so cfg_clk rises on every other clk rise
  initial begin
    real next_edge;
    clk = 1'b0;
    cfg_clk = 1'b0;
    next_edge = period / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      next_edge = next_edge + period / 2.0;
      #(next_edge - $realtime);
      clk = 1'b0;
      next_edge = next_edge + period / 2.0;
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // DESIGN
  logic        st_valid;
  logic        st_ready;
  logic [63:0] st_data;
  logic [15:0] st_tag;
  logic        rw_valid;
  logic        rw_ready;
  logic [63:0] rw_data;
  logic [15:0] rw_tag;
  logic        wr_valid;
  logic        wr_ready;
  logic [63:0] wr_data;
  logic [15:0] wr_tag;
  logic        mn_valid;
  logic        mn_ready;
  logic [47:0] mn_data;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic [2:0]  axil_awprot;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic [2:0]  axil_arprot;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        irq;
  logic [7:0]  scan_out;

  copper_dme dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .st_tag       (st_tag),
    .rw_valid     (rw_valid),
    .rw_ready     (rw_ready),
    .rw_data      (rw_data),
    .rw_tag       (rw_tag),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_tag       (wr_tag),
    .mn_valid     (mn_valid),
    .mn_ready     (mn_ready),
    .mn_data      (mn_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (axil_awprot),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (axil_arprot),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq)
  );

  // TESTBENCH PARTS
  int wr_seen;
  int no_gate;
  int restarts;

  assign wr_seen = u_wr.received;
  assign no_gate = 0;

  dme_tb_source #(.PORT("st_"), .DEPTH(65536)) u_st (
    .clk   (clk),
    .valid (st_valid),
    .ready (st_ready),
    .data  (st_data),
    .tag   (st_tag)
  );

  dme_tb_source #(.PORT("rw_"), .DEPTH(131072)) u_rw (
    .clk   (clk),
    .valid (rw_valid),
    .ready (rw_ready),
    .data  (rw_data),
    .tag   (rw_tag)
  );

  dme_tb_sink #(.PORT("wr_"), .WIDTH(80), .DEPTH(32768)) u_wr (
    .clk        (clk),
    .valid      (wr_valid),
    .ready      (wr_ready),
    .beat       ({wr_tag, wr_data}),
    .gate_count (no_gate)
  );

  dme_tb_sink #(.PORT("mn_"), .WIDTH(48), .DEPTH(8192)) u_mn (
    .clk        (clk),
    .valid      (mn_valid),
    .ready      (mn_ready),
    .beat       (mn_data),
    .gate_count (wr_seen)
  );

  dme_tb_axi_master u_axi (
    .cfg_clk (cfg_clk),
    .awvalid (axil_awvalid),
    .awready (axil_awready),
    .awaddr  (axil_awaddr),
    .awprot  (axil_awprot),
    .wvalid  (axil_wvalid),
    .wready  (axil_wready),
    .wdata   (axil_wdata),
    .wstrb   (axil_wstrb),
    .bvalid  (axil_bvalid),
    .bready  (axil_bready),
    .bresp   (axil_bresp),
    .arvalid (axil_arvalid),
    .arready (axil_arready),
    .araddr  (axil_araddr),
    .arprot  (axil_arprot),
    .rvalid  (axil_rvalid),
    .rready  (axil_rready),
    .rdata   (axil_rdata),
    .rresp   (axil_rresp)
  );

  dme_tb_monitor u_monitor (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .restarts     (restarts),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .st_tag       (st_tag),
    .rw_valid     (rw_valid),
    .rw_ready     (rw_ready),
    .rw_data      (rw_data),
    .rw_tag       (rw_tag),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_tag       (wr_tag),
    .mn_valid     (mn_valid),
    .mn_ready     (mn_ready),
    .mn_data      (mn_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .irq          (irq)
  );

  // CASE FILES
  logic [31:0] program_words [PROGRAM_WORDS];
  logic [31:0] segment_words [SEGMENTS * SEGMENT_WORDS];
  string       test_name;
  string       case_path;
  int          seed;
  int          errors;
  int          pc;
  longint      watchdog_cycles;
  int          lane_tiles;
  int          steady_from;
  int          resets_running;
  int          reads_checked;
  int          beats_checked [2];

  initial begin
    errors = 0;
    pc = 0;
    watchdog_cycles = 3000000;
    lane_tiles = 32;
    steady_from = 0;
    restarts = 0;
    resets_running = 0;
    reads_checked = 0;
    beats_checked = '{0, 0};
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case_path = {"tests/cases/", test_name, "/"};
    $display("INFO test %s, seed %0d", test_name, seed);
    foreach (program_words[i]) begin
      program_words[i] = '0;
    end
    $readmemh({case_path, "prog.hex"}, program_words);
    $readmemh({case_path, "segs.hex"}, segment_words);
    u_st.load({case_path, "st.hex"});
    u_rw.load({case_path, "rw.hex"});
    u_wr.load({case_path, "wr.hex"});
    u_mn.load({case_path, "mn.hex"});
    u_axi.skew = period * 0.2;
  end

  // LANE WIDTH RULE
  // The clk side takes LANE_TILES at the first tile after a clk reset, the first tag change on either West
  // stream, and keeps it through later writes and a cfg_clk reset alone until the next clk reset. A program
  // must leave the register settled for a few cycles before that tile, since the model takes the width by the
  // order of events and not by the cycle.
  localparam logic [11:0] LANE_TILES_ADDRESS = 12'h008;
  localparam int          LANE_SETTLE_CYCLES = 8;

  int          lane_written;    // as last written, 32 after a cfg_clk reset
  int          lane_in_use;     // 0 until the first tile after a clk reset
  bit          lane_writing;
  longint      lane_settled;    // clk cycle of the last LANE_TILES write or cfg_clk reset
  bit          st_tag_seen;
  bit          rw_tag_seen;
  logic [15:0] st_last_tag;
  logic [15:0] rw_last_tag;

  initial begin
    lane_written = 32;
    lane_in_use = 0;
    lane_writing = 1'b0;
    lane_settled = 0;
    st_tag_seen = 1'b0;
    rw_tag_seen = 1'b0;
    st_last_tag = '0;
    rw_last_tag = '0;
  end

  always @(posedge clk) begin
    bit first_tile;
    if (!cfg_rst_n) begin
      lane_written = 32;
      lane_settled = cycle;
    end
    first_tile = 1'b0;
    if (!rst_n) begin
      lane_in_use = 0;
      st_tag_seen = 1'b0;
      rw_tag_seen = 1'b0;
    end else begin
      if (st_valid === 1'b1 && st_ready === 1'b1) begin
        first_tile |= st_tag_seen && st_tag != st_last_tag;
        st_tag_seen = 1'b1;
        st_last_tag = st_tag;
      end
      if (rw_valid === 1'b1 && rw_ready === 1'b1) begin
        first_tile |= rw_tag_seen && rw_tag != rw_last_tag;
        rw_tag_seen = 1'b1;
        rw_last_tag = rw_tag;
      end
    end
    if (first_tile && lane_in_use == 0) begin
      lane_in_use = lane_written;
      if (lane_writing) begin
        fail("LANE_TILES write in flight at the first tile after a clk reset");
      end else if (cycle - lane_settled < LANE_SETTLE_CYCLES) begin
        fail($sformatf("LANE_TILES changed %0d clk cycles before the first tile after a clk reset",
                       cycle - lane_settled));
      end else begin
        $display("INFO lane width %0d from the first tile after a clk reset, clk cycle %0d", lane_in_use, cycle);
      end
    end
  end

  // MESH ROWS MISSING FROM MN_
  // A fit that never runs, or runs without its three raw-shift rows, commits no mesh row
  int          mn_rows_skipped;
  bit          mn_row_seen;
  logic [9:0]  mn_last_row;

  initial begin
    mn_rows_skipped = 0;
    mn_row_seen = 1'b0;
    mn_last_row = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mn_row_seen = 1'b0;
    end else if (mn_valid === 1'b1 && mn_ready) begin
      if (mn_row_seen && mn_data[14:5] != mn_last_row) begin
        mn_rows_skipped += int'(10'(mn_data[14:5] - mn_last_row - 10'd1));
      end
      mn_row_seen = 1'b1;
      mn_last_row = mn_data[14:5];
    end
  end

  // HELPERS
  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s (operation %0d, clk cycle %0d)", text, pc / 4, cycle);
    $error("%s", text);
  endtask

  // The program runs a quarter period after clk edges, clear of every edge
  task automatic resume();
    @(posedge clk);
    #(period * 0.25);
  endtask

  // Long waits look at the testbench every few cycles, which keeps the run fast
  task automatic pause_cycles(input int cycles);
    #(period * cycles);
  endtask

  task automatic reset_pulse(input int domains, input int length, input int flags);
    bit  phase;
    real offset;
    resets_running++;
    repeat (flags[31:16]) begin
      @(posedge clk);
    end
    phase = flags[0];
    offset = (flags[15:8] == 0) ? 0.4 : real'(flags[15:8]) / 100.0;
    if (offset < 0.2 || offset > 0.8) begin
      offset = 0.4;
    end

    // cfg_clk has just risen on a phase 0 edge and just fallen on a phase 1 edge
    do begin
      @(posedge clk);
    end while (cfg_clk != !phase);
    #(period * offset);
    if (domains[0]) begin
      rst_n = 1'b0;
      u_st.stop();
      u_rw.stop();
    end
    if (domains[1]) cfg_rst_n = 1'b0;
    $display("INFO reset %0d asserted at clk cycle %0d for %0d cycles", domains, cycle, length);
    repeat (length) begin
      @(posedge clk);
    end
    #(period * offset);
    if (domains[0]) rst_n = 1'b1;

    // The AXI master gives up what the reset cut only now, since the ports keep running for two edges after
    // the reset is asserted and are certainly quiet until three edges after its release
    if (domains[1]) begin
      cfg_rst_n = 1'b1;
      u_axi.aborts++;
    end
    resets_running--;
  endtask

  // A transfer cut by a cfg_clk reset is reported and not checked
  task automatic write_register(input int word_a, input logic [31:0] value);
    logic [1:0] response;
    bit         timed_out;
    bit         aborted;
    logic [3:0] strobe;
    strobe = (word_a[19:16] == 4'h0) ? 4'hF : word_a[19:16];
    lane_writing = word_a[11:0] == LANE_TILES_ADDRESS;
    u_axi.write(word_a[11:0], value, strobe, response, timed_out, aborted);
    if (lane_writing) begin
      lane_writing = 1'b0;
      lane_settled = cycle;
    end
    if (aborted) $display("INFO write to register %h cut by reset", word_a[11:0]);
    else if (timed_out) fail($sformatf("write of %h to register %h got no response", value, word_a[11:0]));
    else if (response != 2'b00) fail($sformatf("write to register %h answered %0d", word_a[11:0], response));
    else if (word_a[11:0] == LANE_TILES_ADDRESS) lane_written = (value == 0 || value > 32) ? 32 : int'(value);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value, output bit aborted);
    logic [1:0] response;
    bit         timed_out;
    u_axi.read(address, value, response, timed_out, aborted);
    if (aborted) $display("INFO read of register %h cut by reset", address);
    else if (timed_out) fail($sformatf("read of register %h got no response", address));
    else if (response != 2'b00) fail($sformatf("read of register %h answered %0d", address, response));
  endtask

  function automatic int segment_word(input int index, input int field);
    return int'(segment_words[index * SEGMENT_WORDS + field]);
  endfunction

  task automatic start_segment(input int index);
    beats_checked[0] += u_wr.received;
    beats_checked[1] += u_mn.received;
    restarts++;
    u_wr.start(segment_word(index, 4), segment_word(index, 5), index);
    u_mn.start(segment_word(index, 6), segment_word(index, 7), index);
    u_st.start(segment_word(index, 0), segment_word(index, 1), segment_word(index, 8));
    u_rw.start(segment_word(index, 2), segment_word(index, 3), segment_word(index, 9));
    $display("INFO segment %0d: st_ %0d, rw_ %0d, wr_ %0d, mn_ %0d beats", index,
             segment_word(index, 1), segment_word(index, 3), segment_word(index, 5), segment_word(index, 7));
  endtask

  function automatic string progress();
    return $sformatf("st_ %0d of %0d sent, rw_ %0d of %0d sent, wr_ %0d of %0d and mn_ %0d of %0d seen",
                     u_st.sent, u_st.count, u_rw.sent, u_rw.count, u_wr.received, u_wr.count,
                     u_mn.received, u_mn.count);
  endfunction

  // The sources are done at the end of the segment or at their hold, the sinks when they have seen the beats
  function automatic bit segment_done(input int wr_beats, input int mn_beats);
    return u_st.done() && u_rw.done() && u_wr.received >= wr_beats && u_mn.received >= mn_beats;
  endfunction

  task automatic report_figures();
    longint longest_tile;
    longint longest_row;
    longint last_row_end;
    int     tiles;
    longest_tile = 0;
    longest_row = 0;
    last_row_end = -1;
    tiles = u_st.tile_end.size();
    for (int i = steady_from; i < tiles; i++) begin
      if (i + 1 < tiles && u_st.tile_end[i + 1] - u_st.tile_end[i] > longest_tile) begin
        longest_tile = u_st.tile_end[i + 1] - u_st.tile_end[i];
      end
      if (u_st.tile_column[i] == lane_tiles - 1) begin
        if (last_row_end >= 0 && u_st.tile_end[i] - last_row_end > longest_row) begin
          longest_row = u_st.tile_end[i] - last_row_end;
        end
        last_row_end = u_st.tile_end[i];
      end
    end
    $display("INFO %0d st_ tiles accepted, steady state from tile %0d", tiles, steady_from);
    $display("FIGURE tile_cycles %0d", longest_tile);
    $display("FIGURE row_cycles %0d", longest_row);
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog after %0d clk cycles: %s", cycle, progress()));
      $finish;
    end
  end

  // PROGRAM
  initial begin
    int          code;
    int          word_a;
    int          word_b;
    int          word_c;
    logic [31:0] value;
    longint      limit;
    bit          stop;
    bit          aborted;

    // Let the case files load before the first operation
    #(period * 0.25);
    stop = 1'b0;
    while (!stop) begin
      code = int'(program_words[pc]);
      word_a = int'(program_words[pc + 1]);
      word_b = int'(program_words[pc + 2]);
      word_c = int'(program_words[pc + 3]);
      case (code)
        OP_END: begin
          stop = 1'b1;
        end

        OP_WRITE: begin
          write_register(word_a, word_b);
        end

        OP_READ: begin
          read_register(word_a[11:0], value, aborted);
          reads_checked += !aborted;
          if (!aborted && (value & word_c) != (word_b & word_c)) begin
            fail($sformatf("register %h read %h, expected %h under mask %h", word_a[11:0], value, word_b, word_c));
          end
        end

        OP_POLL: begin
          limit = cycle + 400000;
          read_register(word_a[11:0], value, aborted);
          while ((value & word_c) != (word_b & word_c) && cycle < limit) begin
            pause_cycles(16);
            read_register(word_a[11:0], value, aborted);
          end
          if ((value & word_c) != (word_b & word_c)) begin
            fail($sformatf("register %h stayed at %h, waiting for %h under mask %h", word_a[11:0], value, word_b, word_c));
          end
        end

        OP_SEGMENT: begin
          start_segment(word_a);
        end

        OP_WAIT_DONE: begin
          limit = cycle + ((word_a == 0) ? 2000000 : word_a);
          while (!segment_done(word_b, word_c) && cycle < limit) begin
            pause_cycles(64);
          end
          if (!segment_done(word_b, word_c)) begin
            fail({"segment not done: ", progress()});
          end
        end

        OP_RESET: begin
          if (word_c[1]) begin
            fork
              reset_pulse(word_a, word_b, word_c);
            join_none
            #0;
          end else begin
            reset_pulse(word_a, word_b, word_c);
          end
        end

        OP_WAIT_COUNT: begin
          limit = cycle + 2000000;
          forever begin
            if (word_a == 0 && u_st.sent >= word_b) break;
            if (word_a == 1 && u_rw.sent >= word_b) break;
            if (word_a == 2 && u_wr.received >= word_b) break;
            if (word_a == 3 && u_mn.received >= word_b) break;
            if (cycle >= limit) begin
              fail($sformatf("counter %0d never reached %0d", word_a, word_b));
              break;
            end
            pause_cycles(16);
          end
        end

        OP_WAIT: begin
          pause_cycles(word_a);
        end

        OP_MODE: begin
          u_st.set_gaps(word_a[0]);
          u_rw.set_gaps(word_a[0]);
          u_wr.set_mode(word_b);
          u_mn.set_mode(word_c);
        end

        OP_HOLD: begin
          if (word_a == 0) u_st.set_hold(word_b);
          else u_rw.set_hold(word_b);
        end

        OP_MEASURE: begin
          lane_tiles = word_a;
          steady_from = word_b;
        end

        OP_IRQ: begin
          repeat (4) @(posedge cfg_clk);
          if (irq !== word_a[0]) fail($sformatf("irq is %b, expected %0d", irq, word_a[0]));
          #(period * 0.25);
        end

        OP_WRITE_READ: begin
          logic [31:0] seen;
          fork
            write_register(word_a[11:0], word_b);
            begin
              #(period * 2 * word_a[23:20]);
              read_register(word_a[11:0], seen, aborted);
            end
          join
          if (u_axi.read_edge <= u_axi.write_edge) begin
            value = word_c;
          end else begin
            value = word_b;
          end
          $display("INFO read of register %h %0d cfg_clk edges after the write", word_a[11:0],
                   u_axi.read_edge - u_axi.write_edge);
          if (seen != value) fail($sformatf("register %h read %h beside a write, expected %h", word_a[11:0], seen, value));
        end

        OP_WATCHDOG: begin
          watchdog_cycles = word_a;
        end

        OP_WAIT_RESET: begin
          wait (resets_running == 0);
        end

        OP_FIGURES: begin
          report_figures();
        end

        OP_AXI_DELAYS: begin
          u_axi.random_delays = word_a[0];
        end

        OP_EAST_HOLD: begin
          if (word_a == 2) u_wr.set_hold(word_b, word_c);
          else u_mn.set_hold(word_b, word_c);
        end

        OP_SKIPPED: begin
          if (mn_rows_skipped != word_a) begin
            fail($sformatf("%0d mesh rows missing from mn_, expected %0d", mn_rows_skipped, word_a));
          end else begin
            $display("INFO %0d mesh rows missing from mn_", mn_rows_skipped);
          end
        end

        default: begin
          fail($sformatf("unknown operation %h", code));
          stop = 1'b1;
        end
      endcase
      pc = pc + 4;
    end

    pause_cycles(2000);
    $display("INFO checked %0d wr_ beats, %0d mn_ beats and %0d register reads in %0d clk cycles",
             beats_checked[0] + u_wr.received, beats_checked[1] + u_mn.received, reads_checked, cycle);
    $display("INFO wr_ refused %0d offered beats, mn_ refused %0d, the comparator held mn_ready %0d cycles",
             u_wr.stalled, u_mn.stalled, u_mn.gated);
    errors = errors + u_monitor.errors + u_wr.errors + u_mn.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
