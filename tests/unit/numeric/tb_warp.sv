// Unit testbench of the warp with behavioural stand-ins for the loader's WW port and the mesh fitter's FM port.
module tb;

  localparam int MAX_WINDOWS = 400;
  localparam int WINDOW_WORDS = 757;
  localparam int WORDS = 1 + MAX_WINDOWS * WINDOW_WORDS;

  logic            clk;
  logic            rst_n;
  logic            rst_early_n;
  logic [5:0]      cfg_lane_tiles;
  logic [1:0]      ww_full;
  logic [14:0]     ww_tag0;
  logic [14:0]     ww_tag1;
  logic            ww_order;
  logic [1:0]      ww_release;
  logic            ww_rd_en;
  logic            ww_rd_buf;
  logic [7:0]      ww_rd_addr;
  logic [63:0]     ww_rd_data;
  logic            fit_busy;
  logic [9:0]      last_row_start;
  logic            last_row_start_valid;
  logic            fm_rd_en;
  logic [7:0]      fm_rd_addr;
  logic            fm_rd_gnt;
  logic [31:0]     fm_rd_data;
  logic [7:0][9:0] fm_slot_row;
  logic [7:0]      fm_slot_valid;
  logic            wr_valid;
  logic            wr_ready;
  logic [63:0]     wr_data;
  logic [15:0]     wr_tag;
  logic            err_drop;
  logic            drop_inc;
  logic            clamp_inc;
  logic            warp_busy;

  dme_warp dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .test_mode(1'b0),
    .cfg_lane_tiles(cfg_lane_tiles),
    .ww_full(ww_full),
    .ww_tag0(ww_tag0),
    .ww_tag1(ww_tag1),
    .ww_order(ww_order),
    .ww_release(ww_release),
    .ww_rd_en(ww_rd_en),
    .ww_rd_buf(ww_rd_buf),
    .ww_rd_addr(ww_rd_addr),
    .ww_rd_data(ww_rd_data),
    .fit_busy(fit_busy),
    .last_row_start(last_row_start),
    .last_row_start_valid(last_row_start_valid),
    .fm_rd_en(fm_rd_en),
    .fm_rd_addr(fm_rd_addr),
    .fm_rd_gnt(fm_rd_gnt),
    .fm_rd_data(fm_rd_data),
    .fm_slot_row(fm_slot_row),
    .fm_slot_valid(fm_slot_valid),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_tag(wr_tag),
    .err_drop(err_drop),
    .drop_inc(drop_inc),
    .clamp_inc(clamp_inc),
    .warp_busy(warp_busy)
  );

  logic [31:0] table_words [0:WORDS-1];
  int          window_count;
  int          fast;
  int          ready_percent;
  int          grant_percent;
  int          errors;

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  function automatic int base_of(int n);
    return 1 + n * WINDOW_WORDS;
  endfunction

  function automatic logic [9:0] row_of(int n);
    return table_words[base_of(n)][9:0];
  endfunction

  function automatic logic [4:0] col_of(int n);
    return table_words[base_of(n) + 1][4:0];
  endfunction

  function automatic logic [5:0] lanes_of(int n);
    return table_words[base_of(n) + 2][5:0];
  endfunction

  function automatic bit drop_of(int n);
    return table_words[base_of(n) + 3][0];
  endfunction

  function automatic int clamps_of(int n);
    return int'(table_words[base_of(n) + 4]);
  endfunction

  task automatic fail(string text);
    if (errors < 20) begin
      $display("ERROR at %0t: %s", $time, text);
    end
    errors++;
  endtask

  // LOADER STAND-IN
  // Same ownership rules as the loader's buffer pair: a release frees a buffer at the end of its
  // cycle, order names the older full buffer, and a read of a buffer that is not full is an error.
  logic [63:0] window_mem [2][200];
  int          window_in [2];
  logic        fill_now;
  logic        fill_buf;
  logic [1:0]  kept;
  logic [2:0]  read_pipe_valid;
  logic [63:0] read_pipe_data [3];
  int          filled;
  int          released;
  int          reads_this_tile;
  int          most_reads;

  assign kept = ww_full & ~ww_release;

  always @(posedge clk) begin
    if (!rst_n) begin
      ww_full <= 2'b00;
      ww_order <= 1'b0;
      read_pipe_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (ww_release[b]) begin
          if (!ww_full[b]) begin
            fail($sformatf("release of buffer %0d, which is not full", b));
          end
          released++;
        end
      end
      ww_full <= kept | (fill_now ? (fill_buf ? 2'b10 : 2'b01) : 2'b00);
      if (fill_now) begin
        ww_order <= kept[~fill_buf] ? ~fill_buf : fill_buf;
      end else if (!kept[ww_order] && kept[~ww_order]) begin
        ww_order <= ~ww_order;
      end
      read_pipe_valid <= {read_pipe_valid[1:0], ww_rd_en};
      read_pipe_data[0] <= window_mem[ww_rd_buf][ww_rd_addr];
      read_pipe_data[1] <= read_pipe_data[0];
      read_pipe_data[2] <= read_pipe_data[1];
      if (ww_rd_en) begin
        reads_this_tile++;
        if (!ww_full[ww_rd_buf] || ww_rd_addr >= 8'd200) begin
          fail($sformatf("read of buffer %0d address %0d", ww_rd_buf, ww_rd_addr));
        end
      end
    end
  end

  assign ww_rd_data = read_pipe_valid[2] ? read_pipe_data[2] : {$urandom, $urandom};

  // LANE_TILES of the window the warp would take next
  logic [1:0] takeable;
  logic       next_buf;

  assign takeable = ww_full & ~ww_release;
  assign next_buf = (&takeable) ? ww_order : takeable[1];
  assign cfg_lane_tiles = lanes_of(window_in[next_buf]);

  task automatic fill_windows(int first, int last);
    for (int n = first; n <= last; n++) begin
      int b;
      @(posedge clk);
      while ((ww_full | {1'b0, fill_now} | {fill_now, 1'b0}) == 2'b11 || ww_full == 2'b11) begin
        @(posedge clk);
      end
      if (!fast) begin
        repeat ($urandom_range(0, 12)) @(posedge clk);
      end
      #1;
      b = ww_full[0] ? 1 : 0;
      for (int a = 0; a < 200; a++) begin
        int w;
        w = base_of(n) + 5 + 2 * a;
        window_mem[b][a] = {table_words[w], table_words[w + 1]};
      end
      window_in[b] = n;
      if (b == 0) begin
        ww_tag0 = {row_of(n), col_of(n)};
      end else begin
        ww_tag1 = {row_of(n), col_of(n)};
      end
      fill_buf = 1'(b);
      fill_now = 1'b1;
      @(posedge clk);
      #1 fill_now = 1'b0;
      filled++;
    end
  endtask

  // MESH FITTER STAND-IN
  logic [31:0] fm_mem [256];
  logic [2:0]  fm_pipe_valid;
  logic [31:0] fm_pipe_data [3];
  logic        grant_roll;
  bit          allowed;
  int          grants;

  assign fm_rd_gnt = fm_rd_en && grant_roll;

  always @(posedge clk) begin
    grant_roll <= fast ? 1'b1 : (int'($urandom_range(99)) < grant_percent);
    fm_pipe_valid <= {fm_pipe_valid[1:0], fm_rd_gnt};
    fm_pipe_data[0] <= fm_mem[fm_rd_addr];
    fm_pipe_data[1] <= fm_pipe_data[0];
    fm_pipe_data[2] <= fm_pipe_data[1];
    if (rst_n && fm_rd_gnt) begin
      grants++;
      if (!allowed) begin
        fail("FM read before the decision was allowed");
      end
    end
  end

  assign fm_rd_data = fm_pipe_valid[2] ? fm_pipe_data[2] : $urandom;

  task automatic set_mesh(int n);
    logic [9:0] row;
    row = row_of(n);
    for (int s = 0; s < 8; s++) begin
      fm_slot_row[s] = 10'($urandom);
      fm_slot_valid[s] = 1'($urandom);
    end
    for (int r = 0; r < 3; r++) begin
      logic [9:0] mesh_row;
      mesh_row = row - 10'd1 + 10'(r);
      fm_slot_row[mesh_row[2:0]] = mesh_row;
      fm_slot_valid[mesh_row[2:0]] = 1'b1;
      for (int c = 0; c < 32; c++) begin
        fm_mem[{mesh_row[2:0], 5'(c)}] = table_words[base_of(n) + 405 + 32 * r + c];
      end
    end
    if (drop_of(n)) begin
      logic [9:0] bad_row;
      bad_row = row - 10'd1 + 10'($urandom_range(2));
      if ($urandom_range(1) == 0) begin
        fm_slot_valid[bad_row[2:0]] = 1'b0;
      end else begin
        fm_slot_row[bad_row[2:0]] = bad_row + 10'd8;
      end
    end
  endtask

  // SCENARIO
  // Each window first sees a row start that is not yet late enough, or a fit in progress, and must
  // wait. Then the decision is allowed and the warp either fetches the mesh or drops the window.
  // The fit also reads busy while the warp has already decided on the window the scenario is set
  // up for, so a quick second decision never sees the conditions of the previous window.
  int   decided;
  int   decisions;
  int   scenario_window;
  logic scenario_busy;

  assign fit_busy = scenario_busy || (decisions != scenario_window);

  always @(posedge clk) begin
    if (!rst_n) begin
      decisions <= 0;
    end else if (dut.state_q == dut.WARP_WAIT && dut.decide) begin
      decisions <= decisions + 1;
    end
  end
  int drops_seen;
  int fetch_start_cycle;
  int tile_cycles_max;
  int tile_cycles_sum;
  int tiles_timed;
  int period_max;
  int last_fetch_cycle;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic run_scenario(int first, int last);
    for (int n = first; n <= last; n++) begin
      logic [9:0] row;
      int         grants_before;
      row = row_of(n);
      set_mesh(n);
      allowed = 0;
      if (!fast) begin
        case ($urandom_range(2))
          0: begin
            last_row_start = row + 10'd2 - 10'($urandom_range(3));
            last_row_start_valid = 1'b1;
            scenario_busy = 1'($urandom);
          end
          1: begin
            last_row_start = row + 10'd3 + 10'($urandom_range(508));
            last_row_start_valid = 1'b0;
            scenario_busy = 1'($urandom);
          end
          default: begin
            last_row_start = row + 10'd3 + 10'($urandom_range(508));
            last_row_start_valid = 1'b1;
            scenario_busy = 1'b1;
          end
        endcase
        scenario_window = decisions;
        repeat ($urandom_range(0, 40)) @(posedge clk);
        #1;
        last_row_start = row + 10'd3 + 10'($urandom_range(508));
        last_row_start_valid = 1'b1;
        scenario_busy = 1'b1;
        repeat ($urandom_range(0, 8)) @(posedge clk);
        #1;
      end else begin
        last_row_start = row + 10'd3;
        last_row_start_valid = 1'b1;
        scenario_window = decisions;
      end
      grants_before = grants;
      allowed = 1;
      scenario_busy = 1'b0;

      // wait for the drop, or for the nine mesh words to land
      while (!(err_drop || grants == grants_before + 9)) begin
        @(posedge clk);
      end
      if (err_drop) begin
        if (!drop_of(n)) begin
          fail($sformatf("window %0d dropped with its mesh rows valid", n));
        end
        drops_seen++;
        @(posedge clk);
      end else begin
        if (drop_of(n)) begin
          fail($sformatf("window %0d warped without its mesh rows", n));
        end
        repeat (4) @(posedge clk);
      end
      #1;
      allowed = 0;
      scenario_busy = 1'b1;
      decided++;
    end
  endtask

  // timing of each warped tile, from its first mesh request to its last beat entering the queue
  logic fm_rd_en_before;

  always @(posedge clk) begin
    fm_rd_en_before <= fm_rd_en;
    if (rst_n && fm_rd_en && !fm_rd_en_before) begin
      if (tiles_timed > 0 || fetch_start_cycle > 0) begin
        if (cycle - last_fetch_cycle > period_max) begin
          period_max = cycle - last_fetch_cycle;
        end
      end
      last_fetch_cycle = cycle;
      fetch_start_cycle = cycle;
      reads_this_tile = 0;
    end
    if (rst_n && dut.beat_tile_last) begin
      tile_cycles_sum += cycle - fetch_start_cycle;
      if (cycle - fetch_start_cycle > tile_cycles_max) begin
        tile_cycles_max = cycle - fetch_start_cycle;
      end
      if (reads_this_tile > most_reads) begin
        most_reads = reads_this_tile;
      end
      tiles_timed++;
    end
  end

  // OUTPUT CHECK
  int          tile_index;    // window of the tile being received
  int          beat_index;
  int          clamp_expected;
  int          clamp_seen;
  int          drop_pulses;
  logic        held_valid;
  logic [63:0] held_data;
  logic [15:0] held_tag;

  bit hold_ready;
  int idle_cycles;
  int idle_gated_edges;

  always @(posedge dut.gclk) begin
    if (rst_n && rst_early_n && !warp_busy && ww_full == 2'b00 && !err_drop && !clamp_inc && ww_release == 2'b00) begin
      idle_gated_edges++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && !warp_busy && ww_full == 2'b00) begin
      idle_cycles++;
    end
    if (rst_n) begin
      wr_ready <= hold_ready ? 1'b0 : fast ? 1'b1 : (int'($urandom_range(99)) < ready_percent);
      if (clamp_inc) begin
        clamp_seen++;
      end
      if (err_drop !== drop_inc) begin
        fail("err_drop and drop_inc differ");
      end
      if (err_drop) begin
        drop_pulses++;
      end
      if (held_valid && (!wr_valid || wr_data !== held_data || wr_tag !== held_tag)) begin
        fail("wr_ beat changed before it was taken");
      end
      held_valid <= wr_valid && !wr_ready;
      held_data <= wr_data;
      held_tag <= wr_tag;
      if (wr_valid && wr_ready) begin
        int w;
        while (tile_index < window_count && drop_of(tile_index)) begin
          tile_index++;
        end
        if (tile_index >= window_count) begin
          fail("beat after the last expected tile");
        end else begin
          w = base_of(tile_index) + 501 + 2 * beat_index;
          if (wr_tag !== {1'b1, row_of(tile_index), col_of(tile_index)}) begin
            fail($sformatf("window %0d beat %0d: tag %04x", tile_index, beat_index, wr_tag));
          end
          if (wr_data !== {table_words[w], table_words[w + 1]}) begin
            fail($sformatf("window %0d beat %0d: got %016x expected %016x", tile_index, beat_index,
                           wr_data, {table_words[w], table_words[w + 1]}));
          end
          beat_index++;
          if (beat_index == 128) begin
            clamp_expected += clamps_of(tile_index);
            beat_index = 0;
            tile_index++;
          end
        end
      end
    end else begin
      wr_ready <= 1'b0;
      held_valid <= 1'b0;
    end
  end

  // MAIN
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    if (!$value$plusargs("fast=%d", fast)) begin
      fast = 0;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 60;
    end
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 60;
    end
    $readmemh(path, table_words);
    window_count = int'(table_words[0]);
    if (window_count < 1 || window_count > MAX_WINDOWS) begin
      $fatal(1, "bad window count %0d in %s", window_count, path);
    end
    $display("warp bench: %0d windows from %s, %s", window_count, path,
             fast ? "no waits, no back-pressure" : $sformatf("wr_ready %0d%%, FM grant %0d%%", ready_percent, grant_percent));

    errors = 0;
    cycle = 0;
    filled = 0;
    released = 0;
    decided = 0;
    drops_seen = 0;
    tile_cycles_max = 0;
    tile_cycles_sum = 0;
    tiles_timed = 0;
    period_max = 0;
    fetch_start_cycle = 0;
    last_fetch_cycle = 0;
    most_reads = 0;
    reads_this_tile = 0;
    tile_index = 0;
    beat_index = 0;
    clamp_expected = 0;
    clamp_seen = 0;
    drop_pulses = 0;
    grants = 0;
    allowed = 0;
    ww_tag0 = '0;
    ww_tag1 = '0;
    scenario_busy = 1'b1;
    scenario_window = 0;
    hold_ready = 0;
    idle_cycles = 0;
    idle_gated_edges = 0;
    fill_now = 1'b0;
    fill_buf = 1'b0;
    window_in[0] = 0;
    window_in[1] = 0;
    last_row_start = '0;
    last_row_start_valid = 1'b0;
    fm_slot_row = '0;
    fm_slot_valid = '0;
    rst_n = 1'b0;
    rst_early_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_early_n = 1'b1;
    @(posedge clk);
    #1 rst_n = 1'b1;

    fork
      fill_windows(0, window_count - 1);
      run_scenario(0, window_count - 1);
    join

    // let the last tile drain
    begin
      int timeout;
      timeout = 0;
      while ((tile_index < window_count || warp_busy) && timeout < 50000) begin
        @(posedge clk);
        timeout++;
        while (tile_index < window_count && drop_of(tile_index)) begin
          tile_index++;
        end
      end
    end
    repeat (20) @(posedge clk);

    if (released != window_count) begin
      fail($sformatf("%0d windows released of %0d", released, window_count));
    end
    if (clamp_seen != clamp_expected) begin
      fail($sformatf("%0d clamp pulses, expected %0d", clamp_seen, clamp_expected));
    end
    if (drop_pulses != drops_seen) begin
      fail($sformatf("%0d drop pulses, %0d drops", drop_pulses, drops_seen));
    end
    if (warp_busy || ww_full != 2'b00) begin
      fail("warp not idle at the end");
    end

    // RESET IN MID-TILE
    // The port flops must clear on rst_early_n, one cycle before the asynchronous reset.
    begin
      int w;
      w = 0;
      while (drop_of(w)) begin
        w++;
      end
      hold_ready = 1;
      fork
        fill_windows(w, w);
        run_scenario(w, w);
      join
      while (int'(dut.count_q) != dut.OUTPUT_DEPTH) begin
        @(posedge clk);
      end
      repeat (5) @(posedge clk);
      #1 rst_early_n = 1'b0;
      @(posedge clk);
      #1;
      if (wr_valid !== 1'b0 || wr_data !== 64'd0 || wr_tag !== 16'd0) begin
        fail("wr_ port flops not cleared by the early reset");
      end
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #1 rst_early_n = 1'b1;
      @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (5) @(posedge clk);
      if (warp_busy || wr_valid || ww_rd_en || fm_rd_en || ww_release != 2'b00) begin
        fail("warp not idle after the reset");
      end
      hold_ready = 0;
    end

    $display("warp: %0d gated clock edges in %0d idle cycles", idle_gated_edges, idle_cycles);
    $display("warp: %0d tiles, %0d dropped; tile from first mesh request to last beat queued: max %0d, mean %0d cycles;",
             tiles_timed, drops_seen, tile_cycles_max, tiles_timed ? tile_cycles_sum / tiles_timed : 0);
    $display("warp: longest gap between tile starts %0d cycles; most window reads in a tile %0d; %0d clamped pixels",
             period_max, most_reads, clamp_seen);
    if (errors == 0) begin
      $display("PASS warp: %0d windows, all beats bit-exact", window_count);
    end else begin
      $error("FAIL warp: %0d errors", errors);
    end
    $finish;
  end

endmodule
