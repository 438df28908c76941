// Loader testbench: framing, error events, back-pressure and reset in mid-tile on both West streams.

module tb_loader;

  localparam realtime PERIOD = 7.52ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_early_n;
  logic rst_sync_n;

  initial begin
    forever #(PERIOD / 2) clk = ~clk;
  end

  dme_reset_sync u_rst (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_early_n(rst_early_n),
    .rst_sync_n(rst_sync_n)
  );

  // DUT
  logic        st_valid = 1'b0;
  logic        st_ready;
  logic [63:0] st_data = '0;
  logic [15:0] st_tag = '0;
  logic        rw_valid = 1'b0;
  logic        rw_ready;
  logic [63:0] rw_data = '0;
  logic [15:0] rw_tag = '0;
  logic [5:0]  lane_tiles = 6'd4;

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
  logic [1:0]  ww_full;
  logic [14:0] ww_tag0;
  logic [14:0] ww_tag1;
  logic        ww_order;
  logic [1:0]  ww_release;
  logic        ww_rd_en;
  logic        ww_rd_buf;
  logic [7:0]  ww_rd_addr;
  logic [63:0] ww_rd_data;
  logic [3:0]  err_event;
  logic [1:0]  drop_inc;

  dme_loader u_loader (
    .clk(clk),
    .rst_n(rst_sync_n),
    .rst_early_n(rst_early_n),
    .test_mode(test_mode),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_tag(st_tag),
    .rw_valid(rw_valid),
    .rw_ready(rw_ready),
    .rw_data(rw_data),
    .rw_tag(rw_tag),
    .cfg_lane_tiles(lane_tiles),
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
    .ww_full(ww_full),
    .ww_tag0(ww_tag0),
    .ww_tag1(ww_tag1),
    .ww_order(ww_order),
    .ww_release(ww_release),
    .ww_rd_en(ww_rd_en),
    .ww_rd_buf(ww_rd_buf),
    .ww_rd_addr(ww_rd_addr),
    .ww_rd_data(ww_rd_data),
    .err_event(err_event),
    .drop_inc(drop_inc)
  );

  // CONSUMERS
  logic        push_st = 1'b0;
  logic        push_rw = 1'b0;
  logic        push_ww = 1'b0;
  logic [14:0] push_tag_st = '0;
  logic [14:0] push_tag_rw = '0;
  int          hold_max = 0;
  int          read_gap = 0;
  int          taken_st;
  int          taken_rw;
  int          taken_ww;
  int          errors_st;
  int          errors_rw;
  int          errors_ww;
  logic        idle_st;
  logic        idle_rw;
  logic        idle_ww;

  tb_buffer_consumer #(.WIDTH(32), .WORDS(256), .PASS(1'b0), .SCAN(1'b1)) u_cons_st (
    .clk(clk), .rst_sync_n(rst_sync_n), .push(push_st), .push_tag(push_tag_st), .hold_max(hold_max), .read_gap(read_gap),
    .full(st_full), .tag0(st_tag0), .tag1(st_tag1), .order(st_order), .release_buf(st_release),
    .rd_en(st_rd_en), .rd_buf(st_rd_buf), .rd_addr(st_rd_addr), .rd_data(st_rd_data),
    .taken(taken_st), .errors(errors_st), .idle(idle_st)
  );

  tb_buffer_consumer #(.WIDTH(64), .WORDS(200), .PASS(1'b0), .SCAN(1'b0)) u_cons_rw (
    .clk(clk), .rst_sync_n(rst_sync_n), .push(push_rw), .push_tag(push_tag_rw), .hold_max(hold_max), .read_gap(read_gap),
    .full(rw_full), .tag0(rw_tag0), .tag1(rw_tag1), .order(rw_order), .release_buf(rw_release),
    .rd_en(rw_rd_en), .rd_buf(rw_rd_buf), .rd_addr(rw_rd_addr), .rd_data(rw_rd_data),
    .taken(taken_rw), .errors(errors_rw), .idle(idle_rw)
  );

  tb_buffer_consumer #(.WIDTH(64), .WORDS(200), .PASS(1'b1), .SCAN(1'b0)) u_cons_ww (
    .clk(clk), .rst_sync_n(rst_sync_n), .push(push_ww), .push_tag(push_tag_rw), .hold_max(hold_max), .read_gap(read_gap),
    .full(ww_full), .tag0(ww_tag0), .tag1(ww_tag1), .order(ww_order), .release_buf(ww_release),
    .rd_en(ww_rd_en), .rd_buf(ww_rd_buf), .rd_addr(ww_rd_addr), .rd_data(ww_rd_data),
    .taken(taken_ww), .errors(errors_ww), .idle(idle_ww)
  );

  function automatic logic [63:0] pattern(input logic [15:0] tag, input int beat);
    logic [7:0] b;
    b = beat[7:0];
    return {tag ^ 16'h5A5A, b, ~b, tag, b ^ tag[7:0], tag[15:8] + b};
  endfunction

  // STREAM PLANS
  logic [15:0] st_plan_tag[$];
  int          st_plan_beat[$];
  logic [15:0] rw_plan_tag[$];
  int          rw_plan_beat[$];
  int          valid_gap = 0;

  task automatic st_tile(input logic [9:0] row, input logic [4:0] col, input int beats);
    for (int i = 0; i < beats; i++) begin
      st_plan_tag.push_back({1'b0, row, col});
      st_plan_beat.push_back(i);
    end
  endtask

  task automatic rw_tile(input logic pass, input logic [9:0] row, input logic [4:0] col, input int beats);
    for (int i = 0; i < beats; i++) begin
      rw_plan_tag.push_back({pass, row, col});
      rw_plan_beat.push_back(i);
    end
  endtask

  // DRIVERS
  // Handshakes are read at the rising edge, before the design's registers update; the next beat follows at once.
  always @(posedge clk) begin
    if (st_valid && st_ready) begin
      if (rst_sync_n) begin
        model_beat(0, st_tag);
      end
      void'(st_plan_tag.pop_front());
      void'(st_plan_beat.pop_front());
    end
    if (!st_valid || st_ready) begin
      if (st_plan_tag.size() > 0 && (valid_gap == 0 || $urandom_range(valid_gap) == 0)) begin
        st_valid <= 1'b1;
        st_tag <= st_plan_tag[0];
        st_data <= pattern(st_plan_tag[0], st_plan_beat[0]);
      end else begin
        st_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rw_valid && rw_ready) begin
      if (rst_sync_n) begin
        model_beat(1, rw_tag);
      end
      void'(rw_plan_tag.pop_front());
      void'(rw_plan_beat.pop_front());
    end
    if (!rw_valid || rw_ready) begin
      if (rw_plan_tag.size() > 0 && (valid_gap == 0 || $urandom_range(valid_gap) == 0)) begin
        rw_valid <= 1'b1;
        rw_tag <= rw_plan_tag[0];
        rw_data <= pattern(rw_plan_tag[0], rw_plan_beat[0]);
      end else begin
        rw_valid <= 1'b0;
      end
    end
  end

  // FRAMING MODEL
  // Applies the framing rules to the beats as they are taken at the ports.
  int exp_err[4];
  int exp_drop[2];
  int got_err[4];
  int got_drop[2];

  typedef struct {
    bit          seen;
    logic [15:0] last;
    int          count;
    int          mode;     // 0 discard, 1 fill, 2 full
    bit          expect_valid;
    logic [15:0] expect_tag;
  } frame_t;

  frame_t model[2];

  function automatic logic [15:0] next_tag(input int stream, input logic [15:0] tag, input int lanes);
    logic [9:0] row;
    logic [4:0] col;
    row = tag[14:5];
    col = tag[4:0];
    if (stream == 0) begin
      return (int'(col) + 1 >= lanes) ? {1'b0, row + 10'd1, 5'd0} : {1'b0, row, col + 5'd1};
    end
    if (!tag[15]) begin
      return {1'b1, row - 10'd3, col};
    end
    return (int'(col) + 1 >= lanes) ? {1'b0, row + 10'd4, 5'd0} : {1'b0, row + 10'd3, col + 5'd1};
  endfunction

  task automatic model_beat(input int stream, input logic [15:0] tag);
    int beats;
    beats = (stream == 0) ? 128 : 200;
    if (!model[stream].seen) begin
      model[stream].seen = 1'b1;
      model[stream].last = tag;
      model[stream].mode = 0;
    end else if (tag != model[stream].last) begin
      if (model[stream].mode == 1) begin
        exp_err[2 + stream]++;
        exp_drop[stream]++;
      end
      if (model[stream].expect_valid && tag != model[stream].expect_tag) begin
        exp_err[stream]++;
      end
      model[stream].expect_tag = next_tag(stream, tag, int'(lane_tiles));
      model[stream].last = tag;
      model[stream].mode = 1;
      model[stream].count = 1;
    end else if (model[stream].mode == 1) begin
      model[stream].count++;
      if (model[stream].count == beats) begin
        model[stream].mode = 2;
        model[stream].expect_valid = 1'b1;
        if (stream == 0) begin
          push_tag_st <= tag[14:0];
          push_st <= 1'b1;
        end else if (tag[15]) begin
          push_tag_rw <= tag[14:0];
          push_ww <= 1'b1;
        end else begin
          push_tag_rw <= tag[14:0];
          push_rw <= 1'b1;
        end
      end
    end else if (model[stream].mode == 2) begin
      exp_err[2 + stream]++;
      exp_drop[stream]++;
      model[stream].mode = 0;
    end
  endtask

  int cycles = 0;
  int failures = 0;
  int st_stalls = 0;
  int rw_stalls = 0;
  int ready_in_reset = 0;

  // Pushes to the consumers are cleared here and set by the model at the rising edge.
  always @(negedge clk) begin
    cycles++;
    push_st <= 1'b0;
    push_rw <= 1'b0;
    push_ww <= 1'b0;
    if (!rst_sync_n) begin
      model[0] = '{default: 0};
      model[1] = '{default: 0};
      if (st_ready || rw_ready) begin
        ready_in_reset++;
      end
    end
    st_stalls += int'(st_valid && !st_ready);
    rw_stalls += int'(rw_valid && !rw_ready);
    for (int i = 0; i < 4; i++) begin
      got_err[i] += int'(err_event[i]);
    end
    for (int i = 0; i < 2; i++) begin
      got_drop[i] += int'(drop_inc[i]);
    end
  end

  // PHASE CHECK
  task automatic drain_and_check(input string name);
    int wait_cycles;
    wait_cycles = 0;
    while (st_plan_tag.size() != 0 || rw_plan_tag.size() != 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    while (!(idle_st && idle_rw && idle_ww) && wait_cycles < 20000) begin
      @(negedge clk);
      wait_cycles++;
    end
    repeat (10) @(negedge clk);
    if (!(idle_st && idle_rw && idle_ww)) begin
      $display("ERROR %s: consumers not idle (st %0d rw %0d ww %0d)", name, idle_st, idle_rw, idle_ww);
      failures++;
    end
    for (int i = 0; i < 4; i++) begin
      if (got_err[i] != exp_err[i]) begin
        $display("ERROR %s: error bit %0d pulses %0d expected %0d", name, i, got_err[i], exp_err[i]);
        failures++;
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (got_drop[i] != exp_drop[i]) begin
        $display("ERROR %s: drop %0d pulses %0d expected %0d", name, i, got_drop[i], exp_drop[i]);
        failures++;
      end
    end
    $display("PHASE %s: taken st %0d rw %0d ww %0d, errors %0d %0d %0d %0d, drops %0d %0d, stalls %0d %0d, cycle %0d",
             name, taken_st, taken_rw, taken_ww, got_err[0], got_err[1], got_err[2], got_err[3], got_drop[0],
             got_drop[1], st_stalls, rw_stalls, cycles);
    st_stalls = 0;
    rw_stalls = 0;
    for (int i = 0; i < 4; i++) begin
      got_err[i] = 0;
      exp_err[i] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      got_drop[i] = 0;
      exp_drop[i] = 0;
    end
  endtask

  task automatic expect_taken(input string name, input int st, input int rw, input int ww);
    if (taken_st != st || taken_rw != rw || taken_ww != ww) begin
      $display("ERROR %s: taken st %0d rw %0d ww %0d, expected %0d %0d %0d", name, taken_st, taken_rw, taken_ww,
               st, rw, ww);
      failures++;
    end
  endtask

  task automatic do_reset(input int length);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (length) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  // SCENARIOS
  int st_base;
  int rw_base;
  int first_ready_cycle;

  initial begin
    model[0] = '{default: 0};
    model[1] = '{default: 0};
    for (int i = 0; i < 4; i++) begin
      exp_err[i] = 0;
      got_err[i] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      exp_drop[i] = 0;
      got_drop[i] = 0;
    end

    repeat (6) @(negedge clk);
    rst_n <= 1'b1;
    @(posedge rst_sync_n);
    @(negedge clk);
    if (st_ready || rw_ready) begin
      $display("ERROR: ready high in the first cycle after reset");
      failures++;
    end

    // normal order; the first tag of each stream is discarded
    st_tile(10'd5, 5'd2, 128);
    st_tile(10'd5, 5'd3, 128);
    st_tile(10'd6, 5'd0, 128);
    st_tile(10'd6, 5'd1, 128);
    st_tile(10'd6, 5'd2, 128);
    st_tile(10'd6, 5'd3, 128);
    st_tile(10'd7, 5'd0, 128);
    rw_tile(1'b0, 10'd5, 5'd2, 200);
    rw_tile(1'b1, 10'd2, 5'd2, 200);
    rw_tile(1'b0, 10'd5, 5'd3, 200);
    rw_tile(1'b1, 10'd2, 5'd3, 200);
    rw_tile(1'b0, 10'd6, 5'd0, 200);
    rw_tile(1'b1, 10'd3, 5'd0, 200);
    rw_tile(1'b0, 10'd6, 5'd1, 200);
    rw_tile(1'b1, 10'd3, 5'd1, 200);
    drain_and_check("normal");
    expect_taken("normal", 6, 3, 4);

    // truncated tiles
    st_tile(10'd7, 5'd1, 100);
    st_tile(10'd7, 5'd2, 128);
    rw_tile(1'b0, 10'd6, 5'd2, 150);
    rw_tile(1'b1, 10'd3, 5'd2, 200);
    rw_tile(1'b0, 10'd6, 5'd3, 200);
    rw_tile(1'b1, 10'd3, 5'd3, 1);
    rw_tile(1'b0, 10'd7, 5'd0, 200);
    drain_and_check("truncated");
    expect_taken("truncated", 7, 5, 5);

    // too long
    st_tile(10'd7, 5'd3, 131);
    st_tile(10'd8, 5'd0, 128);
    rw_tile(1'b1, 10'd4, 5'd0, 203);
    rw_tile(1'b0, 10'd7, 5'd1, 201);
    rw_tile(1'b1, 10'd4, 5'd1, 200);
    drain_and_check("too long");
    expect_taken("too long", 9, 6, 7);

    // out of sequence, still used
    st_tile(10'd8, 5'd2, 128);
    st_tile(10'd8, 5'd3, 128);
    rw_tile(1'b0, 10'd9, 5'd0, 200);
    rw_tile(1'b1, 10'd6, 5'd0, 200);
    rw_tile(1'b1, 10'd6, 5'd1, 200);
    drain_and_check("out of sequence");
    expect_taken("out of sequence", 11, 7, 9);

    // back-pressure from slow consumers
    hold_max = 600;
    read_gap = 2;
    valid_gap = 1;
    for (int c = 0; c < 8; c++) begin
      st_tile(10'd9 + 10'(c / 4), 5'(c % 4), 128);
      rw_tile(1'b0, 10'd9 + 10'(c / 4), 5'(c % 4), 200);
      rw_tile(1'b1, 10'd6 + 10'(c / 4), 5'(c % 4), 200);
    end
    drain_and_check("back-pressure");
    expect_taken("back-pressure", 19, 15, 17);
    hold_max = 0;
    read_gap = 0;
    valid_gap = 0;

    // reset in mid-tile: the rest of the interrupted tag is discarded
    st_tile(10'd11, 5'd0, 128);
    st_tile(10'd11, 5'd1, 128);
    rw_tile(1'b0, 10'd11, 5'd0, 200);
    rw_tile(1'b1, 10'd8, 5'd0, 200);
    st_base = taken_st;
    rw_base = taken_rw;
    while (!(st_plan_tag.size() == 200 && rw_plan_tag.size() > 0)) begin
      @(negedge clk);
    end
    do_reset(4);
    @(posedge rst_sync_n);
    first_ready_cycle = cycles;
    @(negedge clk);
    if (st_ready || rw_ready) begin
      $display("ERROR: ready high in the first cycle after a reset");
      failures++;
    end
    drain_and_check("reset mid-tile");
    expect_taken("reset mid-tile", st_base + 1, rw_base, taken_ww);
    st_tile(10'd11, 5'd2, 128);
    st_tile(10'd11, 5'd3, 128);
    rw_tile(1'b0, 10'd11, 5'd1, 200);
    rw_tile(1'b1, 10'd8, 5'd1, 200);
    rw_tile(1'b0, 10'd11, 5'd2, 200);
    drain_and_check("after reset");

    // random traffic with wrong lengths, odd tags and a lane width of three
    lane_tiles = 6'd3;
    hold_max = 300;
    read_gap = 1;
    valid_gap = 2;
    for (int i = 0; i < 40; i++) begin
      int len;
      int r;
      r = $urandom_range(9);
      len = (r == 0) ? $urandom_range(1, 127) : (r == 1) ? $urandom_range(129, 140) : 128;
      st_tile(10'd20 + 10'(i / 3), 5'(i % 3), len);
      if ($urandom_range(7) == 0) begin
        st_tile(10'($urandom_range(1023)), 5'($urandom_range(31)), 128);
      end
      r = $urandom_range(9);
      len = (r == 0) ? $urandom_range(1, 199) : (r == 1) ? $urandom_range(201, 210) : 200;
      rw_tile(1'b0, 10'd20 + 10'(i / 3), 5'(i % 3), len);
      r = $urandom_range(9);
      len = (r == 0) ? $urandom_range(1, 199) : (r == 1) ? $urandom_range(201, 210) : 200;
      rw_tile(1'b1, 10'd17 + 10'(i / 3), 5'(i % 3), len);
    end
    drain_and_check("random");

    if (ready_in_reset != 0) begin
      $display("ERROR: ready high in %0d cycles of reset", ready_in_reset);
      failures++;
    end
    failures += errors_st + errors_rw + errors_ww;
    if (failures == 0) begin
      $display("PASS tb_loader (%0d cycles)", cycles);
    end else begin
      $display("FAIL tb_loader: %0d failures", failures);
      $error("tb_loader failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("FAIL tb_loader: timeout");
    $error("timeout");
    $finish;
  end

endmodule
