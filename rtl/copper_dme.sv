// Copper-DME distortion mesh estimator, one camera lane.
module copper_dme #(
  parameter int N_MESH_UNITS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // SCAN TILES
  input  logic        st_valid,
  output logic        st_ready,
  input  logic [63:0] st_data,
  input  logic [15:0] st_tag,

  // REFERENCE WINDOWS
  input  logic        rw_valid,
  output logic        rw_ready,
  input  logic [63:0] rw_data,
  input  logic [15:0] rw_tag,

  // WARPED REFERENCE
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [63:0] wr_data,
  output logic [15:0] wr_tag,

  // MESH NODES
  output logic        mn_valid,
  input  logic        mn_ready,
  output logic [47:0] mn_data,

  // AXI4-LITE
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        irq
);

  // SCAN PORTS
  // The chains are stitched after placement; until then the scan outputs are held low.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = 8'd0;

  // RESETS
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

  // SHADOW CONFIGURATION
  logic [5:0]  cfg_lane_tiles;
  logic [11:0] cfg_lambda;
  logic [6:0]  cfg_sweeps;
  logic [15:0] cfg_quality_min;
  logic [15:0] cfg_outlier_max;
  logic [31:0] cfg_mag_floor;

  // LOADER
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
  logic [3:0]  loader_error;
  logic [1:0]  loader_drop;
  logic        tile_start;
  logic        rw_warp_held;

  dme_loader u_loader (
    .clk(clk),
    .rst_n(clk_rst_sync_n),
    .rst_early_n(clk_rst_early_n),
    .test_mode(test_mode),
    .st_valid(st_valid),
    .st_ready(st_ready),
    .st_data(st_data),
    .st_tag(st_tag),
    .rw_valid(rw_valid),
    .rw_ready(rw_ready),
    .rw_data(rw_data),
    .rw_tag(rw_tag),
    .cfg_lane_tiles(cfg_lane_tiles),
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
    .tile_start(tile_start),
    .rw_warp_held(rw_warp_held),
    .err_event(loader_error),
    .drop_inc(loader_drop)
  );

  // TILE ENGINE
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

  dme_engine u_engine (
    .clk(clk),
    .rst_n(clk_rst_sync_n),
    .test_mode(test_mode),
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

  // PEAK FITTER
  logic        rs_we;
  logic [9:0]  rs_row;
  logic [4:0]  rs_col;
  logic [47:0] rs_data;
  logic        pf_busy;
  logic        tile_done;

  dme_peak_fitter u_peak (
    .clk(clk),
    .rst_n(clk_rst_sync_n),
    .test_mode(test_mode),
    .pf_valid(pf_valid),
    .pf_first(pf_first),
    .pf_last(pf_last),
    .pf_x(pf_x),
    .pf_y(pf_y),
    .pf_value(pf_value),
    .pf_tag(pf_tag),
    .rs_we(rs_we),
    .rs_row(rs_row),
    .rs_col(rs_col),
    .rs_data(rs_data),
    .pf_busy(pf_busy),
    .tile_done(tile_done)
  );

  // MESH FITTER
  logic            fit_busy;
  logic [9:0]      last_row_start;
  logic            last_row_start_valid;
  logic            fm_rd_en;
  logic [7:0]      fm_rd_addr;
  logic            fm_rd_gnt;
  logic [31:0]     fm_rd_data;
  logic [7:0][9:0] fm_slot_row;
  logic [7:0]      fm_slot_valid;
  logic [9:0]      row_status_row;
  logic            row_status_valid;

  dme_mesh_fitter #(
    .N_MESH_UNITS(N_MESH_UNITS)
  ) u_mesh (
    .clk(clk),
    .rst_n(clk_rst_sync_n),
    .rst_early_n(clk_rst_early_n),
    .test_mode(test_mode),
    .cfg_lambda(cfg_lambda),
    .cfg_sweeps(cfg_sweeps),
    .cfg_quality_min(cfg_quality_min),
    .cfg_outlier_max(cfg_outlier_max),
    .cfg_lane_tiles(cfg_lane_tiles),
    .rs_we(rs_we),
    .rs_row(rs_row),
    .rs_col(rs_col),
    .rs_data(rs_data),
    .pf_busy(pf_busy),
    .row_start(row_start),
    .row_start_row(row_start_row),
    .fit_busy(fit_busy),
    .last_row_start(last_row_start),
    .last_row_start_valid(last_row_start_valid),
    .fm_rd_en(fm_rd_en),
    .fm_rd_addr(fm_rd_addr),
    .fm_rd_gnt(fm_rd_gnt),
    .fm_rd_data(fm_rd_data),
    .fm_slot_row(fm_slot_row),
    .fm_slot_valid(fm_slot_valid),
    .row_status_row(row_status_row),
    .row_status_valid(row_status_valid),
    .mn_valid(mn_valid),
    .mn_ready(mn_ready),
    .mn_data(mn_data)
  );

  // WARP
  logic warp_error;
  logic warp_drop;
  logic clamp_inc;
  logic warp_busy;

  dme_warp u_warp (
    .clk(clk),
    .rst_n(clk_rst_sync_n),
    .rst_early_n(clk_rst_early_n),
    .test_mode(test_mode),
    .cfg_lane_tiles(cfg_lane_tiles),
    .ww_full(ww_full),
    .ww_tag0(ww_tag0),
    .ww_tag1(ww_tag1),
    .ww_order(ww_order),
    .rw_warp_held(rw_warp_held),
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
    .err_drop(warp_error),
    .drop_inc(warp_drop),
    .clamp_inc(clamp_inc),
    .warp_busy(warp_busy)
  );

  // REGISTER FILE AND CROSSING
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

  dme_regfile u_regs (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .cfg_rst_early_n(cfg_rst_early_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_awprot(axil_awprot),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_arprot(axil_arprot),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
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
    .tile_start(tile_start),
    .err_event({warp_error, pair_drop, loader_error}),
    .tile_done(tile_done),
    .clamp_inc(clamp_inc),
    .drop_inc({warp_drop, pair_drop, loader_drop}),
    .fit_busy(fit_busy),
    .engine_busy(engine_busy),
    .warp_busy(warp_busy),
    .commit_row(row_status_row),
    .commit_valid(row_status_valid),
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

endmodule
