// Unit bench of the tile engine: a loader model feeds tiles, the surface stream is compared with the reference.
module tb_engine;

  localparam int SCAN_FILL = 128;
  localparam int WINDOW_FILL = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] cfg_mag_floor;
  logic [1:0]  st_full;
  logic [14:0] st_tag0;
  logic [14:0] st_tag1;
  logic        st_order;
  logic [1:0]  st_release;
  logic        st_rd_en;
  logic        st_rd_buf;
  logic [7:0]  st_rd_addr;
  logic [31:0] st_rd_data;
  logic [1:0]  rw_full;
  logic [14:0] rw_tag0;
  logic [14:0] rw_tag1;
  logic        rw_order;
  logic [1:0]  rw_release;
  logic        rw_rd_en;
  logic        rw_rd_buf;
  logic [7:0]  rw_rd_addr;
  logic [63:0] rw_rd_data;
  logic        pf_valid;
  logic        pf_first;
  logic        pf_last;
  logic [4:0]  pf_x;
  logic [4:0]  pf_y;
  logic [15:0] pf_value;
  logic [14:0] pf_tag;
  logic        row_start;
  logic [9:0]  row_start_row;
  logic        pair_drop;
  logic        engine_busy;

  dme_engine u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .cfg_mag_floor(cfg_mag_floor),
    .st_full(st_full),
    .st_tag0(st_tag0),
    .st_tag1(st_tag1),
    .st_order(st_order),
    .st_release(st_release),
    .st_rd_en(st_rd_en),
    .st_rd_buf(st_rd_buf),
    .st_rd_addr(st_rd_addr),
    .st_rd_data(st_rd_data),
    .rw_full(rw_full),
    .rw_tag0(rw_tag0),
    .rw_tag1(rw_tag1),
    .rw_order(rw_order),
    .rw_release(rw_release),
    .rw_rd_en(rw_rd_en),
    .rw_rd_buf(rw_rd_buf),
    .rw_rd_addr(rw_rd_addr),
    .rw_rd_data(rw_rd_data),
    .pf_valid(pf_valid),
    .pf_first(pf_first),
    .pf_last(pf_last),
    .pf_x(pf_x),
    .pf_y(pf_y),
    .pf_value(pf_value),
    .pf_tag(pf_tag),
    .row_start(row_start),
    .row_start_row(row_start_row),
    .pair_drop(pair_drop),
    .engine_busy(engine_busy)
  );

  always #4 clk = ~clk;

  // VECTORS
  logic [31:0] scan_file [0:8191];
  logic [63:0] window_file [0:8191];
  logic [31:0] expected_file [0:16383];
  logic [9:0]  row_file [0:63];
  int          scan_count;
  int          window_count;
  int          tile_count;
  int          drop_count;
  int          row_count;
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // LOADER MODEL
  // Buffers fill one at a time per pair, with the fill time of a stream running at full rate.
  logic [31:0] st_mem [2][256];
  logic [63:0] rw_mem [2][256];
  logic [31:0] st_pipe [2];
  logic [63:0] rw_pipe [2];
  int          st_next = 0;
  int          rw_next = 0;
  int          st_timer = -1;
  int          rw_timer = -1;
  bit          st_fill_buf;
  bit          rw_fill_buf;

  always @(posedge clk) begin
    logic [1:0] kept;
    if (!rst_n) begin
      st_full <= 2'b00;
      st_order <= 1'b0;
      st_tag0 <= '0;
      st_tag1 <= '0;
      st_timer = -1;
    end else begin
      kept = st_full & ~st_release;
      if (st_timer > 0) begin
        st_timer--;
      end else if (st_timer == 0) begin
        for (int a = 0; a < 256; a++) st_mem[st_fill_buf][a] = scan_file[257 * st_next + 1 + a];
        if (st_fill_buf) st_tag1 <= scan_file[257 * st_next][14:0];
        else st_tag0 <= scan_file[257 * st_next][14:0];
        st_order <= kept[~st_fill_buf] ? ~st_fill_buf : st_fill_buf;
        kept[st_fill_buf] = 1'b1;
        st_next++;
        st_timer = -1;
      end else if (!kept[st_order] && kept[~st_order]) begin
        st_order <= ~st_order;
      end
      if (st_timer < 0 && st_next < scan_count && kept != 2'b11) begin
        st_fill_buf = kept[0];
        st_timer = SCAN_FILL;
      end
      st_full <= kept;
    end
  end

  always @(posedge clk) begin
    logic [1:0] kept;
    if (!rst_n) begin
      rw_full <= 2'b00;
      rw_order <= 1'b0;
      rw_tag0 <= '0;
      rw_tag1 <= '0;
      rw_timer = -1;
    end else begin
      kept = rw_full & ~rw_release;
      if (rw_timer > 0) begin
        rw_timer--;
      end else if (rw_timer == 0) begin
        for (int a = 0; a < 256; a++) rw_mem[rw_fill_buf][a] = window_file[257 * rw_next + 1 + a];
        if (rw_fill_buf) rw_tag1 <= window_file[257 * rw_next][14:0];
        else rw_tag0 <= window_file[257 * rw_next][14:0];
        rw_order <= kept[~rw_fill_buf] ? ~rw_fill_buf : rw_fill_buf;
        kept[rw_fill_buf] = 1'b1;
        rw_next++;
        rw_timer = -1;
      end else if (!kept[rw_order] && kept[~rw_order]) begin
        rw_order <= ~rw_order;
      end
      if (rw_timer < 0 && rw_next < window_count && kept != 2'b11) begin
        rw_fill_buf = kept[0];
        rw_timer = WINDOW_FILL;
      end
      rw_full <= kept;
    end
  end

  // Three-cycle read ports; a read of a buffer that is not full is an error
  always @(posedge clk) begin
    st_pipe[0] <= st_mem[st_rd_buf][st_rd_addr];
    st_pipe[1] <= st_pipe[0];
    st_rd_data <= st_pipe[1];
    rw_pipe[0] <= rw_mem[rw_rd_buf][rw_rd_addr];
    rw_pipe[1] <= rw_pipe[0];
    rw_rd_data <= rw_pipe[1];
    if (rst_n && st_rd_en) check(st_full[st_rd_buf] === 1'b1, "scan read of a buffer that is not full");
    if (rst_n && rw_rd_en) check(rw_full[rw_rd_buf] === 1'b1, "window read of a buffer that is not full");
  end

  // CONFIGURATION
  // The floor of tile t+1 is written once tile t has started, as a register write would be.
  int started = 0;
  int start_cycle [0:63];

  always @(posedge clk) begin
    if (rst_n && u_dut.start_tile) begin
      start_cycle[started] = cycle;
      started++;
      cfg_mag_floor <= expected_file[1026 * started];
    end
  end

  // SURFACE CHECK
  int tile = 0;
  int sample = 0;
  int first_cycle [0:63];

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  always @(posedge clk) begin
    if (rst_n && pf_valid) begin
      if (tile >= tile_count) begin
        check(1'b0, "surface sample after the last tile");
      end else begin
        if (sample == 0) first_cycle[tile] = cycle;
        check(pf_tag == expected_file[1026 * tile + 1][14:0], $sformatf("tile %0d tag %h", tile, pf_tag));
        check(pf_x == 5'(sample / 32) && pf_y == bitrev5(5'(sample % 32)),
              $sformatf("tile %0d sample %0d at x %0d y %0d", tile, sample, pf_x, pf_y));
        check(pf_first == (sample == 0) && pf_last == (sample == 1023),
              $sformatf("tile %0d sample %0d first/last flags", tile, sample));
        check(pf_value == expected_file[1026 * tile + 2 + sample][15:0],
              $sformatf("tile %0d x %0d y %0d value %0d expected %0d", tile, pf_x, pf_y, $signed(pf_value),
                        $signed(expected_file[1026 * tile + 2 + sample][15:0])));
        sample++;
        if (sample == 1024) begin
          sample = 0;
          tile++;
        end
      end
    end
  end

  // EVENTS AND QUEUES
  int drops_seen = 0;
  int rows_seen = 0;
  int queue_peak [4] = '{0, 0, 0, 0};
  int gclk_edges = 0;

  always @(posedge clk) begin
    if (rst_n && pair_drop) drops_seen++;
    if (rst_n && row_start) begin
      check(rows_seen < row_count && row_start_row == row_file[rows_seen],
            $sformatf("row start %0d for row %0d", rows_seen, row_start_row));
      rows_seen++;
    end
  end

  always @(posedge clk) begin
    if (u_dut.g_bank[0].u_queue.count > queue_peak[0]) queue_peak[0] = u_dut.g_bank[0].u_queue.count;
    if (u_dut.g_bank[1].u_queue.count > queue_peak[1]) queue_peak[1] = u_dut.g_bank[1].u_queue.count;
    if (u_dut.g_bank[2].u_queue.count > queue_peak[2]) queue_peak[2] = u_dut.g_bank[2].u_queue.count;
    if (u_dut.g_bank[3].u_queue.count > queue_peak[3]) queue_peak[3] = u_dut.g_bank[3].u_queue.count;
  end

  always @(posedge u_dut.gclk) gclk_edges++;

  // RUN
  initial begin
    string folder;
    int longest;
    int edges;
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    if (!$value$plusargs("scans=%d", scan_count)) scan_count = 0;
    if (!$value$plusargs("windows=%d", window_count)) window_count = 0;
    if (!$value$plusargs("tiles=%d", tile_count)) tile_count = 0;
    if (!$value$plusargs("drops=%d", drop_count)) drop_count = 0;
    if (!$value$plusargs("rows=%d", row_count)) row_count = 0;
    $readmemh({folder, "/scan_tiles.hex"}, scan_file);
    $readmemh({folder, "/windows.hex"}, window_file);
    $readmemh({folder, "/expected_surfaces.hex"}, expected_file);
    $readmemh({folder, "/row_starts.hex"}, row_file);
    cfg_mag_floor = expected_file[0];
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    fork
      wait (tile == tile_count);
      begin
        repeat (tile_count * 7000 + 2000) @(posedge clk);
        check(1'b0, "timeout");
      end
    join_any
    disable fork;

    // Idle: the gated clock must stop with every request and pulse low
    repeat (100) @(posedge clk);
    edges = gclk_edges;
    repeat (200) @(posedge clk);
    check(gclk_edges == edges, $sformatf("gated clock ran %0d edges while idle", gclk_edges - edges));
    check(!engine_busy && !st_rd_en && !rw_rd_en && st_release == 2'b00 && rw_release == 2'b00 && !pf_valid,
          "outputs not at rest while idle");
    check(u_dut.bank_req_en == 4'b0000, "spectrum bank enabled while idle");

    check(drops_seen == drop_count, $sformatf("%0d pairing drops, %0d expected", drops_seen, drop_count));
    check(rows_seen == row_count, $sformatf("%0d row starts, %0d expected", rows_seen, row_count));

    longest = 0;
    for (int t = 1; t < started; t++) begin
      $display("tile %0d started at cycle %0d, interval %0d, surface latency %0d", t, start_cycle[t],
               start_cycle[t] - start_cycle[t-1], first_cycle[t] - start_cycle[t]);
      if (start_cycle[t] - start_cycle[t-1] > longest) longest = start_cycle[t] - start_cycle[t-1];
    end
    $display("FIGURE tile_cycles %0d", longest);
    $display("FIGURE surface_latency %0d", first_cycle[0] - start_cycle[0]);
    $display("FIGURE queue_peak %0d %0d %0d %0d", queue_peak[0], queue_peak[1], queue_peak[2], queue_peak[3]);
    $display("engine: %0d tiles, %0d checks, %0d errors", tile, checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $error("engine bench failed");
    $finish;
  end

endmodule
