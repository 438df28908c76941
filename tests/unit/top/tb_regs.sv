// Register file and configuration crossing testbench: every register, RW1C, same-cycle access, resets of each domain.
module tb_regs;

  localparam realtime PERIOD = 7.52ns;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;

  // Rising edges of the two clocks coincide; the configuration clock runs at half the rate.
  initial begin
    #(PERIOD / 2);
    forever begin
      clk = ~clk;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD / 2);
    forever begin
      cfg_clk = ~cfg_clk;
      #(PERIOD);
    end
  end

  logic clk_rst_early_n;
  logic clk_rst_sync_n;
  logic cfg_rst_early_n;
  logic cfg_rst_sync_n;

  dme_reset_sync u_rst_clk (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_early_n(clk_rst_early_n),
    .rst_sync_n(clk_rst_sync_n)
  );

  dme_reset_sync u_rst_cfg (
    .clk(cfg_clk),
    .rst_in_n(cfg_rst_n),
    .test_mode(test_mode),
    .rst_early_n(cfg_rst_early_n),
    .rst_sync_n(cfg_rst_sync_n)
  );

  // AXI4-LITE
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;

  // CROSSING
  logic        cfg_xing_alive;
  logic        cfg_xing_toggle;
  logic        cfg_xing_clear;
  logic [5:0]  cfg_xing_lane_tiles;
  logic [11:0] cfg_xing_lambda;
  logic [6:0]  cfg_xing_sweeps;
  logic [15:0] cfg_xing_quality_min;
  logic [15:0] cfg_xing_outlier_max;
  logic [31:0] cfg_xing_mag_floor;
  logic        clk_xing_alive;
  logic        clk_xing_ack;
  logic [5:0]  clk_xing_error;
  logic [31:0] clk_xing_tile_count;
  logic [31:0] clk_xing_clamp_count;
  logic [31:0] clk_xing_drop_count;
  logic [2:0]  clk_xing_status;
  logic [9:0]  clk_xing_row;
  logic        clk_xing_row_valid;

  // MAIN DOMAIN SIDE
  logic [5:0]  cfg_lane_tiles;
  logic [11:0] cfg_lambda;
  logic [6:0]  cfg_sweeps;
  logic [15:0] cfg_quality_min;
  logic [15:0] cfg_outlier_max;
  logic [31:0] cfg_mag_floor;
  logic [5:0]  err_event = '0;
  logic        tile_done = 1'b0;
  logic        clamp_inc = 1'b0;
  logic [3:0]  drop_inc = '0;
  logic        fit_busy = 1'b0;
  logic        engine_busy = 1'b0;
  logic        warp_busy = 1'b0;
  logic [9:0]  commit_row = '0;
  logic        commit_valid = 1'b0;

  dme_regfile u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .cfg_rst_early_n(cfg_rst_early_n),
    .axil_awvalid(awvalid),
    .axil_awready(awready),
    .axil_awaddr(awaddr),
    .axil_awprot(3'd0),
    .axil_wvalid(wvalid),
    .axil_wready(wready),
    .axil_wdata(wdata),
    .axil_wstrb(4'hF),
    .axil_bvalid(bvalid),
    .axil_bready(bready),
    .axil_bresp(bresp),
    .axil_arvalid(arvalid),
    .axil_arready(arready),
    .axil_araddr(araddr),
    .axil_arprot(3'd0),
    .axil_rvalid(rvalid),
    .axil_rready(rready),
    .axil_rdata(rdata),
    .axil_rresp(rresp),
    .irq(irq),
    .cfg_xing_alive(cfg_xing_alive),
    .cfg_xing_toggle(cfg_xing_toggle),
    .cfg_xing_clear(cfg_xing_clear),
    .cfg_xing_lane_tiles(cfg_xing_lane_tiles),
    .cfg_xing_lambda(cfg_xing_lambda),
    .cfg_xing_sweeps(cfg_xing_sweeps),
    .cfg_xing_quality_min(cfg_xing_quality_min),
    .cfg_xing_outlier_max(cfg_xing_outlier_max),
    .cfg_xing_mag_floor(cfg_xing_mag_floor),
    .clk_xing_alive(clk_xing_alive),
    .clk_xing_ack(clk_xing_ack),
    .clk_xing_error(clk_xing_error),
    .clk_xing_tile_count(clk_xing_tile_count),
    .clk_xing_clamp_count(clk_xing_clamp_count),
    .clk_xing_drop_count(clk_xing_drop_count),
    .clk_xing_status(clk_xing_status),
    .clk_xing_row(clk_xing_row),
    .clk_xing_row_valid(clk_xing_row_valid)
  );

  dme_cfg_bridge u_bridge (
    .clk(clk),
    .rst_n(clk_rst_sync_n),
    .rst_early_n(clk_rst_early_n),
    .cfg_xing_alive(cfg_xing_alive),
    .cfg_xing_toggle(cfg_xing_toggle),
    .cfg_xing_clear(cfg_xing_clear),
    .cfg_xing_lane_tiles(cfg_xing_lane_tiles),
    .cfg_xing_lambda(cfg_xing_lambda),
    .cfg_xing_sweeps(cfg_xing_sweeps),
    .cfg_xing_quality_min(cfg_xing_quality_min),
    .cfg_xing_outlier_max(cfg_xing_outlier_max),
    .cfg_xing_mag_floor(cfg_xing_mag_floor),
    .cfg_lane_tiles(cfg_lane_tiles),
    .cfg_lambda(cfg_lambda),
    .cfg_sweeps(cfg_sweeps),
    .cfg_quality_min(cfg_quality_min),
    .cfg_outlier_max(cfg_outlier_max),
    .cfg_mag_floor(cfg_mag_floor),
    .err_event(err_event),
    .tile_done(tile_done),
    .clamp_inc(clamp_inc),
    .drop_inc(drop_inc),
    .fit_busy(fit_busy),
    .engine_busy(engine_busy),
    .warp_busy(warp_busy),
    .commit_row(commit_row),
    .commit_valid(commit_valid),
    .clk_xing_alive(clk_xing_alive),
    .clk_xing_ack(clk_xing_ack),
    .clk_xing_error(clk_xing_error),
    .clk_xing_tile_count(clk_xing_tile_count),
    .clk_xing_clamp_count(clk_xing_clamp_count),
    .clk_xing_drop_count(clk_xing_drop_count),
    .clk_xing_status(clk_xing_status),
    .clk_xing_row(clk_xing_row),
    .clk_xing_row_valid(clk_xing_row_valid)
  );

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] LANE_TILES  = 12'h008;
  localparam logic [11:0] LAMBDA      = 12'h00C;
  localparam logic [11:0] SWEEPS      = 12'h010;
  localparam logic [11:0] QUALITY_MIN = 12'h014;
  localparam logic [11:0] OUTLIER_MAX = 12'h018;
  localparam logic [11:0] MAG_FLOOR   = 12'h01C;
  localparam logic [11:0] STATUS      = 12'h020;
  localparam logic [11:0] ERRORS      = 12'h024;
  localparam logic [11:0] IRQ_ENABLE  = 12'h028;
  localparam logic [11:0] TILE_COUNT  = 12'h02C;
  localparam logic [11:0] CLAMP_COUNT = 12'h030;
  localparam logic [11:0] DROP_COUNT  = 12'h034;
  localparam logic [11:0] ROW_STATUS  = 12'h038;

  int failures = 0;
  int cfg_cycles = 0;
  int clk_cycles = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $realtime, message);
    failures++;
  endtask

  // PORT CHECKS
  // No port accepts or offers a transfer while its domain is in reset.
  always @(negedge cfg_clk) begin
    cfg_cycles++;
    if (!cfg_rst_sync_n && (awready || wready || arready || bvalid || rvalid || irq)) begin
      fail("cfg port active in reset");
    end
    if (bresp != 2'b00 || rresp != 2'b00) begin
      fail("response not OKAY");
    end
  end

  always @(negedge clk) begin
    clk_cycles++;
  end

  // AXI MASTER
  // Requests change at the falling edge. A ready seen there means the transfer happens at the next rising edge, so
  // valid is dropped one falling edge later. With now = 1 a request starts at once, for an access in the first cycle
  // after a reset.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input bit now = 1'b0);
    int waited;
    if (!now) begin
      @(negedge cfg_clk);
    end
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    awaddr <= addr;
    wdata <= data;
    bready <= 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (!(awready && wready) && waited < 1000);
    if (!(awready && wready)) begin
      fail($sformatf("write to %h never accepted", addr));
    end
    @(negedge cfg_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    while (!bvalid) begin
      @(negedge cfg_clk);
    end
    @(negedge cfg_clk);
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, input bit now = 1'b0);
    if (!now) begin
      @(negedge cfg_clk);
    end
    arvalid <= 1'b1;
    araddr <= addr;
    rready <= 1'b1;
    do begin
      @(negedge cfg_clk);
    end while (!arready);
    @(negedge cfg_clk);
    arvalid <= 1'b0;
    while (!rvalid) begin
      @(negedge cfg_clk);
    end
    data = rdata;
    @(negedge cfg_clk);
    rready <= 1'b0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    axi_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %h at %h, expected %h", name, value, addr, expected));
    end
  endtask

  task automatic cfg_wait(input int cycles);
    repeat (cycles) @(negedge cfg_clk);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // EXPECTED CONFIGURATION
  logic [5:0]  exp_lane = 6'd32;
  logic [11:0] exp_lambda = 12'd1024;
  logic [6:0]  exp_sweeps = 7'd32;
  logic [15:0] exp_qmin = 16'd1024;
  logic [15:0] exp_omax = 16'd512;
  logic [31:0] exp_floor = 32'd64;

  task automatic expect_defaults();
    exp_lane = 6'd32;
    exp_lambda = 12'd1024;
    exp_sweeps = 7'd32;
    exp_qmin = 16'd1024;
    exp_omax = 16'd512;
    exp_floor = 32'd64;
  endtask

  task automatic check_config(input string name);
    check_read(LANE_TILES, {26'd0, exp_lane}, {name, " LANE_TILES"});
    check_read(LAMBDA, {20'd0, exp_lambda}, {name, " LAMBDA"});
    check_read(SWEEPS, {25'd0, exp_sweeps}, {name, " SWEEPS"});
    check_read(QUALITY_MIN, {16'd0, exp_qmin}, {name, " QUALITY_MIN"});
    check_read(OUTLIER_MAX, {16'd0, exp_omax}, {name, " OUTLIER_MAX"});
    check_read(MAG_FLOOR, exp_floor, {name, " MAG_FLOOR"});
  endtask

  task automatic check_shadow(input string name);
    if (cfg_lane_tiles !== exp_lane || cfg_lambda !== exp_lambda || cfg_sweeps !== exp_sweeps ||
        cfg_quality_min !== exp_qmin || cfg_outlier_max !== exp_omax || cfg_mag_floor !== exp_floor) begin
      fail($sformatf("%s: shadow %0d %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d %0d", name, cfg_lane_tiles,
                     cfg_lambda, cfg_sweeps, cfg_quality_min, cfg_outlier_max, cfg_mag_floor, exp_lane, exp_lambda,
                     exp_sweeps, exp_qmin, exp_omax, exp_floor));
    end
  endtask

  // EVENT SOURCES
  task automatic pulse_tiles(input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      tile_done <= 1'b1;
      @(negedge clk);
      tile_done <= 1'b0;
    end
  endtask

  task automatic pulse_error(input int bit_index, input int cycles);
    @(negedge clk);
    err_event[bit_index] <= 1'b1;
    repeat (cycles) @(negedge clk);
    err_event[bit_index] <= 1'b0;
  endtask

  // LATENCY PROBE
  // Measures the main-clock edges from a configuration write's handshake to its arrival in the shadow.
  realtime write_edge;
  realtime shadow_edge;

  always @(negedge cfg_clk) begin
    if (awvalid && awready && wvalid && wready && awaddr == LAMBDA) begin
      write_edge = $realtime + PERIOD;
    end
  end

  logic [11:0] last_lambda = 12'd1024;

  always @(negedge clk) begin
    if (cfg_lambda != last_lambda) begin
      shadow_edge = $realtime - PERIOD / 2;
    end
    last_lambda <= cfg_lambda;
  end

  // SCENARIOS
  logic [31:0] value;
  logic [31:0] count_seen;

  initial begin
    // both resets together, at their minimum length
    $display("STEP both resets together, at their minimum length at %0t", $realtime);
    cfg_wait(1);
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    cfg_wait(4);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    cfg_wait(4);

    // reset values
    $display("STEP reset values at %0t", $realtime);
    check_read(ID, 32'h444D_4531, "ID");
    check_read(CTRL, 32'd0, "CTRL");
    check_config("reset");
    check_read(STATUS, 32'd1, "STATUS");
    check_read(ERRORS, 32'd0, "ERRORS");
    check_read(IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    check_read(TILE_COUNT, 32'd0, "TILE_COUNT");
    check_read(CLAMP_COUNT, 32'd0, "CLAMP_COUNT");
    check_read(DROP_COUNT, 32'd0, "DROP_COUNT");
    check_read(ROW_STATUS, 32'd0, "ROW_STATUS");
    check_read(12'h03C, 32'd0, "unmapped 0x03C");
    check_read(12'hFFC, 32'd0, "unmapped 0xFFC");
    check_shadow("reset");

    // every writable register, with the stored width
    $display("STEP every writable register, with the stored width at %0t", $realtime);
    axi_write(LANE_TILES, 32'd5);
    exp_lane = 6'd5;
    axi_write(LAMBDA, 32'hFFFF_F123);
    exp_lambda = 12'h123;
    axi_write(SWEEPS, 32'hFFFF_FF85);
    exp_sweeps = 7'h05;
    axi_write(QUALITY_MIN, 32'hABCD_1234);
    exp_qmin = 16'h1234;
    axi_write(OUTLIER_MAX, 32'h0001_0200);
    exp_omax = 16'h0200;
    axi_write(MAG_FLOOR, 32'hDEAD_BEEF);
    exp_floor = 32'hDEAD_BEEF;
    axi_write(IRQ_ENABLE, 32'hFFFF_FFEA);
    check_read(IRQ_ENABLE, 32'h0000_002A, "IRQ_ENABLE width");
    check_config("written");
    clk_wait(2);
    check_shadow("written");
    $display("FIGURE config_write_to_shadow_clk_cycles %0.1f", (shadow_edge - write_edge) / PERIOD);

    // LANE_TILES stores 0 and values above 32 as 32
    $display("STEP LANE_TILES stores 0 and values above 32 as 32 at %0t", $realtime);
    axi_write(LANE_TILES, 32'd0);
    check_read(LANE_TILES, 32'd32, "LANE_TILES 0");
    axi_write(LANE_TILES, 32'd33);
    check_read(LANE_TILES, 32'd32, "LANE_TILES 33");
    axi_write(LANE_TILES, 32'h8000_0001);
    check_read(LANE_TILES, 32'd32, "LANE_TILES 0x80000001");
    axi_write(LANE_TILES, 32'd1);
    check_read(LANE_TILES, 32'd1, "LANE_TILES 1");
    axi_write(LANE_TILES, 32'd32);
    check_read(LANE_TILES, 32'd32, "LANE_TILES 32");
    exp_lane = 6'd32;

    // read-only and unmapped writes are ignored
    $display("STEP read-only and unmapped writes are ignored at %0t", $realtime);
    axi_write(ID, 32'h1234_5678);
    axi_write(STATUS, 32'hFFFF_FFFF);
    axi_write(TILE_COUNT, 32'hFFFF_FFFF);
    axi_write(CLAMP_COUNT, 32'hFFFF_FFFF);
    axi_write(DROP_COUNT, 32'hFFFF_FFFF);
    axi_write(ROW_STATUS, 32'hFFFF_FFFF);
    axi_write(12'h040, 32'hFFFF_FFFF);
    axi_write(12'h800, 32'hFFFF_FFFF);
    check_read(ID, 32'h444D_4531, "ID after write");
    check_read(STATUS, 32'd1, "STATUS after write");
    check_read(TILE_COUNT, 32'd0, "TILE_COUNT after write");
    check_read(ROW_STATUS, 32'd0, "ROW_STATUS after write");
    check_read(12'h040, 32'd0, "unmapped after write");
    check_config("after ignored writes");

    // status and row status follow the main domain
    $display("STEP status and row status follow the main domain at %0t", $realtime);
    @(negedge clk);
    fit_busy <= 1'b1;
    warp_busy <= 1'b1;
    commit_row <= 10'd777;
    commit_valid <= 1'b1;
    clk_wait(4);
    check_read(STATUS, 32'h0000_000B, "STATUS busy");
    check_read(ROW_STATUS, 32'h0001_0309, "ROW_STATUS");
    @(negedge clk);
    fit_busy <= 1'b0;
    warp_busy <= 1'b0;
    engine_busy <= 1'b1;
    clk_wait(4);
    check_read(STATUS, 32'h0000_0005, "STATUS engine");
    @(negedge clk);
    engine_busy <= 1'b0;

    // counters, and CTRL.CLEAR_COUNTERS
    $display("STEP counters, and CTRL.CLEAR_COUNTERS at %0t", $realtime);
    pulse_tiles(7);
    @(negedge clk);
    clamp_inc <= 1'b1;
    drop_inc <= 4'b1011;
    @(negedge clk);
    drop_inc <= 4'b0100;
    @(negedge clk);
    drop_inc <= 4'b0000;
    repeat (22) @(negedge clk);
    clamp_inc <= 1'b0;
    clk_wait(4);
    check_read(TILE_COUNT, 32'd7, "TILE_COUNT");
    check_read(CLAMP_COUNT, 32'd24, "CLAMP_COUNT");
    check_read(DROP_COUNT, 32'd4, "DROP_COUNT");
    axi_write(CTRL, 32'hFFFF_FFFE);
    check_read(TILE_COUNT, 32'd7, "TILE_COUNT after CTRL bit0 = 0");
    axi_write(CTRL, 32'd1);
    check_read(TILE_COUNT, 32'd0, "TILE_COUNT cleared");
    check_read(CLAMP_COUNT, 32'd0, "CLAMP_COUNT cleared");
    check_read(DROP_COUNT, 32'd0, "DROP_COUNT cleared");
    check_read(CTRL, 32'd0, "CTRL reads 0");
    check_config("after clear");

    // CLAMP_COUNT saturates
    $display("STEP CLAMP_COUNT saturates at %0t", $realtime);
    @(negedge clk);
    u_bridge.clk_xing_clamp_count = 32'hFFFF_FFFA;
    clamp_inc <= 1'b1;
    repeat (9) @(negedge clk);
    clamp_inc <= 1'b0;
    clk_wait(4);
    check_read(CLAMP_COUNT, 32'hFFFF_FFFF, "CLAMP_COUNT saturated");
    axi_write(CTRL, 32'd1);
    check_read(CLAMP_COUNT, 32'd0, "CLAMP_COUNT cleared after saturation");

    // a clear and an event in the same main-clock cycle keep the event
    $display("STEP a clear and an event in the same main-clock cycle keep the event at %0t", $realtime);
    fork
      axi_write(CTRL, 32'd1);
      begin
        // The counters restart two main-clock edges after the toggle changes.
        @(posedge cfg_xing_clear or negedge cfg_xing_clear);
        repeat (2) @(negedge clk);
        tile_done <= 1'b1;
        @(negedge clk);
        tile_done <= 1'b0;
      end
    join
    check_read(TILE_COUNT, 32'd1, "TILE_COUNT event in the clear cycle");
    axi_write(CTRL, 32'd1);

    // ERRORS sticky bits, RW1C and the interrupt
    $display("STEP ERRORS sticky bits, RW1C and the interrupt at %0t", $realtime);
    for (int b = 0; b < 6; b++) begin
      pulse_error(b, 1);
    end
    clk_wait(4);
    check_read(ERRORS, 32'h3F, "ERRORS all set");
    cfg_wait(2);
    if (!irq) begin
      fail("irq low with errors and IRQ_ENABLE set");
    end
    axi_write(ERRORS, 32'h0000_0015);
    check_read(ERRORS, 32'h2A, "ERRORS after RW1C 0x15");
    cfg_wait(2);
    if (!irq) begin
      fail("irq low with ERRORS 0x2A and IRQ_ENABLE 0x2A");
    end
    axi_write(ERRORS, 32'h0000_002A);
    check_read(ERRORS, 32'h00, "ERRORS after RW1C 0x2A");
    cfg_wait(2);
    if (irq) begin
      fail("irq high with ERRORS 0");
    end
    axi_write(IRQ_ENABLE, 32'h0000_0001);
    pulse_error(1, 1);
    clk_wait(4);
    cfg_wait(2);
    if (irq) begin
      fail("irq high for a disabled bit");
    end
    pulse_error(0, 1);
    clk_wait(4);
    cfg_wait(2);
    if (!irq) begin
      fail("irq low for an enabled bit");
    end
    axi_write(ERRORS, 32'h3F);

    // events on consecutive main-clock cycles and on every cycle still set the bit
    $display("STEP events on consecutive main-clock cycles and on every cycle still set the bit at %0t", $realtime);
    pulse_error(3, 2);
    pulse_error(4, 9);
    clk_wait(6);
    check_read(ERRORS, 32'h18, "ERRORS back-to-back events");
    axi_write(ERRORS, 32'h3F);
    check_read(ERRORS, 32'h00, "ERRORS cleared");

    // RW1C in the same cycle as a new event: the event wins
    $display("STEP RW1C in the same cycle as a new event: the event wins at %0t", $realtime);
    fork
      axi_write(ERRORS, 32'h3F);
      begin
        // The event is timed so that its toggle reaches the follower at the write's own handshake edge.
        @(posedge awready);
        @(negedge clk);
        err_event[2] <= 1'b1;
        @(negedge clk);
        err_event[2] <= 1'b0;
      end
    join
    check_read(ERRORS, 32'h04, "ERRORS RW1C against a new event");
    axi_write(ERRORS, 32'h3F);

    // read and write to the same register on the same edge: the read returns the old value
    $display("STEP read and write to the same register on the same edge: the read returns the old value at %0t", $realtime);
    axi_write(LAMBDA, 32'd100);
    fork
      axi_write(LAMBDA, 32'd200);
      axi_read(LAMBDA, value);
    join
    if (value !== 32'd100) begin
      fail($sformatf("same-cycle read returned %0d, expected the old value 100", value));
    end
    check_read(LAMBDA, 32'd200, "LAMBDA after same-cycle write");
    exp_lambda = 12'd200;

    // writes are held off while the main domain is in reset; reads are served
    $display("STEP writes are held off while the main domain is in reset; reads are served at %0t", $realtime);
    @(negedge clk);
    pulse_tiles(3);
    pulse_error(5, 1);
    clk_wait(4);
    @(negedge clk);
    rst_n <= 1'b0;
    clk_wait(4);
    rst_n <= 1'b1;
    check_read(STATUS, 32'd0, "STATUS in main reset");
    check_read(TILE_COUNT, 32'd0, "TILE_COUNT in main reset");
    check_read(ERRORS, 32'h20, "ERRORS kept over main reset");
    // Run at both parities of the configuration toggle, so that the pending check alone cannot hold the write.
    for (int parity = 0; parity < 2; parity++) begin
      axi_write(LAMBDA, {20'd0, exp_lambda});
      @(negedge clk);
      rst_n <= 1'b0;
      clk_wait(6);
      fork
        axi_write(SWEEPS, 32'd9);
        begin
          for (int i = 0; i < 30; i++) begin
            @(negedge cfg_clk);
            if (awready || wready) begin
              fail($sformatf("write accepted while main domain in reset, parity %0d", parity));
            end
          end
          rst_n <= 1'b1;
        end
      join
    end
    exp_sweeps = 7'd9;
    check_config("after main reset");
    check_shadow("after main reset");
    check_read(ERRORS, 32'h20, "ERRORS after main reset");
    axi_write(ERRORS, 32'h3F);

    // reset of one domain alone in every cycle of a configuration transfer
    $display("STEP reset of one domain alone in every cycle of a configuration transfer at %0t", $realtime);
    for (int offset = 0; offset < 12; offset++) begin
      for (int which = 0; which < 2; which++) begin
        logic [31:0] data;
        data = 32'd300 + 32'(offset * 2 + which);
        pulse_tiles(2);
        clk_wait(4);
        axi_read(TILE_COUNT, count_seen);
        fork
          axi_write(LAMBDA, data);
          begin
            do begin
              @(negedge cfg_clk);
            end while (!(awvalid && awready));
            @(posedge cfg_clk);
            repeat (offset) @(posedge clk);
            #(PERIOD / 4);
            if (which == 0) begin
              rst_n <= 1'b0;
              clk_wait(4);
              rst_n <= 1'b1;
            end else begin
              cfg_rst_n <= 1'b0;
              cfg_wait(4);
              cfg_rst_n <= 1'b1;
            end
          end
        join
        cfg_wait(6);
        clk_wait(4);
        if (which == 0) begin
          exp_lambda = data[11:0];
          check_config($sformatf("main reset at offset %0d", offset));
          check_shadow($sformatf("main reset at offset %0d", offset));
          check_read(TILE_COUNT, 32'd0, "TILE_COUNT after main reset");
        end else begin
          // The write may or may not have reached the shadow; after a configuration reset both hold defaults.
          expect_defaults();
          exp_lambda = 12'd1024;
          check_config($sformatf("cfg reset at offset %0d", offset));
          check_shadow($sformatf("cfg reset at offset %0d", offset));
          check_read(TILE_COUNT, count_seen, "TILE_COUNT kept over configuration reset");
          exp_lambda = 12'd1024;
        end
        check_read(ERRORS, 32'd0, "no error raised by a reset alone");
        axi_write(LAMBDA, {20'd0, exp_lambda});
        clk_wait(2);
        check_shadow("write after reset");
      end
    end

    // clear toggles: a configuration reset after an odd or even number of clears never clears in the main domain
    $display("STEP clear toggles: a configuration reset after an odd or even number of clears never clears in the main domain at %0t", $realtime);
    for (int clears = 1; clears <= 2; clears++) begin
      for (int i = 0; i < clears; i++) begin
        axi_write(CTRL, 32'd1);
      end
      pulse_tiles(5);
      clk_wait(4);
      check_read(TILE_COUNT, 32'd5, "TILE_COUNT before configuration reset");
      cfg_rst_n <= 1'b0;
      cfg_wait(4);
      cfg_rst_n <= 1'b1;
      cfg_wait(4);
      check_read(TILE_COUNT, 32'd5, $sformatf("TILE_COUNT after configuration reset, %0d clears", clears));
      axi_write(CTRL, 32'd1);
      check_read(TILE_COUNT, 32'd0, "TILE_COUNT cleared after configuration reset");
    end

    // error toggles: a main reset after an odd or even number of events neither sets nor clears a bit
    $display("STEP error toggles: a main reset after an odd or even number of events neither sets nor clears a bit at %0t", $realtime);
    for (int events = 1; events <= 2; events++) begin
      for (int i = 0; i < events; i++) begin
        pulse_error(1, 1);
        clk_wait(3);
      end
      clk_wait(4);
      check_read(ERRORS, 32'h02, "ERRORS before main reset");
      axi_write(ERRORS, 32'h02);
      @(negedge clk);
      rst_n <= 1'b0;
      clk_wait(4);
      rst_n <= 1'b1;
      clk_wait(6);
      check_read(ERRORS, 32'h00, $sformatf("ERRORS after main reset, %0d events", events));
      pulse_error(1, 1);
      clk_wait(4);
      check_read(ERRORS, 32'h00 | 32'h02, "ERRORS event after main reset");
      axi_write(ERRORS, 32'h3F);
    end

    // an access in the first cycle after each reset ends
    $display("STEP an access in the first cycle after each reset ends at %0t", $realtime);
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b0;
    cfg_wait(4);
    cfg_rst_n <= 1'b1;
    expect_defaults();
    @(posedge cfg_rst_sync_n);
    fork
      axi_write(OUTLIER_MAX, 32'd77, 1'b1);
      axi_read(OUTLIER_MAX, value, 1'b1);
    join
    exp_omax = 16'd77;
    if (value !== 32'd512) begin
      fail($sformatf("first-cycle read after configuration reset returned %0d", value));
    end
    check_config("first-cycle write after configuration reset");
    clk_wait(2);
    check_shadow("first-cycle write after configuration reset");
    @(negedge clk);
    rst_n <= 1'b0;
    clk_wait(4);
    rst_n <= 1'b1;
    @(posedge clk_rst_sync_n);
    fork
      axi_write(QUALITY_MIN, 32'd55, 1'b1);
      axi_read(STATUS, value, 1'b1);
    join
    exp_qmin = 16'd55;
    check_config("first-cycle write after main reset");
    clk_wait(2);
    check_shadow("first-cycle write after main reset");

    // both resets together, then a write
    $display("STEP both resets together, then a write at %0t", $realtime);
    @(negedge cfg_clk);
    rst_n <= 1'b0;
    cfg_rst_n <= 1'b0;
    cfg_wait(4);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    expect_defaults();
    cfg_wait(4);
    check_config("both resets");
    check_shadow("both resets");
    check_read(ERRORS, 32'd0, "ERRORS after both resets");
    axi_write(MAG_FLOOR, 32'd1000);
    exp_floor = 32'd1000;
    clk_wait(2);
    check_shadow("write after both resets");

    if (failures == 0) begin
      $display("PASS tb_regs (%0d cfg cycles)", cfg_cycles);
    end else begin
      $display("FAIL tb_regs: %0d failures", failures);
      $error("tb_regs failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL tb_regs: timeout");
    $error("timeout");
    $finish;
  end

endmodule
