// Tile loader: frames the West streams into the ST, RW and WW buffer pairs.
module dme_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,
  input  logic        test_mode,

  // WEST STREAMS
  input  logic        st_valid,
  output logic        st_ready,
  input  logic [63:0] st_data,
  input  logic [15:0] st_tag,
  input  logic        rw_valid,
  output logic        rw_ready,
  input  logic [63:0] rw_data,
  input  logic [15:0] rw_tag,

  input  logic [5:0]  cfg_lane_tiles,

  // SCAN TILES TO THE ENGINE
  output logic [1:0]  st_full,
  output logic [14:0] st_tag0,
  output logic [14:0] st_tag1,
  output logic        st_order,
  input  logic [1:0]  st_release,
  input  logic        st_rd_en,
  input  logic        st_rd_buf,
  input  logic [7:0]  st_rd_addr,
  output logic [31:0] st_rd_data,

  // CORRELATION WINDOWS TO THE ENGINE
  output logic [1:0]  rw_full,
  output logic [14:0] rw_tag0,
  output logic [14:0] rw_tag1,
  output logic        rw_order,
  input  logic [1:0]  rw_release,
  input  logic        rw_rd_en,
  input  logic        rw_rd_buf,
  input  logic [7:0]  rw_rd_addr,
  output logic [63:0] rw_rd_data,

  // WARP WINDOWS TO THE WARP
  output logic [1:0]  ww_full,
  output logic [14:0] ww_tag0,
  output logic [14:0] ww_tag1,
  output logic        ww_order,
  input  logic [1:0]  ww_release,
  input  logic        ww_rd_en,
  input  logic        ww_rd_buf,
  input  logic [7:0]  ww_rd_addr,
  output logic [63:0] ww_rd_data,

  // STALL AND START
  output logic        tile_start,    // a tile starts on either stream
  output logic        rw_warp_held,  // rw_ waits on a warp buffer, no correlation window is buffered

  // EVENTS
  output logic [3:0]  err_event,   // st sequence, rw sequence, st length, rw length
  output logic [1:0]  drop_inc     // st, rw
);

  // WRITE-SIDE CLOCK GATE
  logic        gclk;
  logic        st_busy;
  logic        rw_busy;
  logic        ww_stage_en;
  logic        write_enable;

  assign write_enable = st_valid | rw_valid | st_busy | rw_busy | ww_stage_en;

  dme_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_mode(test_mode),
    .gclk(gclk)
  );

  // FRAMERS
  logic [1:0]  st_free;
  logic [1:0]  rw_free;
  logic [1:0]  ww_free;

  logic        st_wr_en;
  logic        st_wr_pass_unused;  // always 0 on the scan stream
  logic        st_wr_buf;
  logic [7:0]  st_wr_addr;
  logic [31:0] st_wr_data;
  logic        st_wr_last;
  logic [14:0] st_wr_tag;
  logic        st_seq_error;
  logic        st_length_error;
  logic        st_tile_start;
  logic        st_held_unused;     // the scan stream waits only on the engine

  logic        rw_wr_en;
  logic        rw_wr_pass;
  logic        rw_wr_buf;
  logic [7:0]  rw_wr_addr;
  logic [63:0] rw_wr_data;
  logic        rw_wr_last;
  logic [14:0] rw_wr_tag;
  logic        rw_seq_error;
  logic        rw_length_error;
  logic        rw_tile_start;
  logic        rw_held;

  dme_loader_framer #(
    .BEATS(128),
    .WORD_BITS(32),
    .TWO_PASSES(1'b0)
  ) u_st_framer (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .in_valid(st_valid),
    .in_ready(st_ready),
    .in_data(st_data),
    .in_tag(st_tag),
    .lane_tiles(cfg_lane_tiles),
    .free_c(st_free),
    .free_w(2'b00),
    .busy(st_busy),
    .tile_start(st_tile_start),
    .held(st_held_unused),
    .wr_en(st_wr_en),
    .wr_pass(st_wr_pass_unused),
    .wr_buf(st_wr_buf),
    .wr_addr(st_wr_addr),
    .wr_data(st_wr_data),
    .wr_last(st_wr_last),
    .wr_tag(st_wr_tag),
    .seq_error(st_seq_error),
    .length_error(st_length_error)
  );

  dme_loader_framer #(
    .BEATS(200),
    .WORD_BITS(64),
    .TWO_PASSES(1'b1)
  ) u_rw_framer (
    .clk(clk),
    .gclk(gclk),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .in_valid(rw_valid),
    .in_ready(rw_ready),
    .in_data(rw_data),
    .in_tag(rw_tag),
    .lane_tiles(cfg_lane_tiles),
    .free_c(rw_free),
    .free_w(ww_free),
    .busy(rw_busy),
    .tile_start(rw_tile_start),
    .held(rw_held),
    .wr_en(rw_wr_en),
    .wr_pass(rw_wr_pass),
    .wr_buf(rw_wr_buf),
    .wr_addr(rw_wr_addr),
    .wr_data(rw_wr_data),
    .wr_last(rw_wr_last),
    .wr_tag(rw_wr_tag),
    .seq_error(rw_seq_error),
    .length_error(rw_length_error)
  );

  assign tile_start = st_tile_start | rw_tile_start;
  assign rw_warp_held = rw_held & rw_wr_pass & ~(|rw_full);

  // WW WRITE STAGE
  // The WW macros sit two macro rows away from the West pins, so their writes get a register of their own.
  // The buffer's full flag follows the last write through this stage, and the buffer counts as taken meanwhile.
  logic        ww_stage_buf;
  logic [7:0]  ww_stage_addr;
  logic [63:0] ww_stage_data;
  logic        ww_stage_last;
  logic [14:0] ww_stage_tag;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ww_stage_en <= 1'b0;
      ww_stage_last <= 1'b0;
    end else begin
      ww_stage_en <= rw_wr_en & rw_wr_pass;
      ww_stage_last <= rw_wr_last & rw_wr_pass;
    end
  end

  always_ff @(posedge gclk) begin
    ww_stage_buf <= rw_wr_buf;
    ww_stage_addr <= rw_wr_addr;
    ww_stage_data <= rw_wr_data;
    ww_stage_tag <= rw_wr_tag;
  end

  // BUFFER PAIRS
  logic [1:0]  st_req_en;
  logic [1:0]  st_req_we;
  logic [7:0]  st_req_addr0;
  logic [7:0]  st_req_addr1;
  logic [31:0] st_req_wdata;
  logic [31:0] st_rdata0;
  logic [31:0] st_rdata1;

  logic [1:0]  rw_req_en;
  logic [1:0]  rw_req_we;
  logic [7:0]  rw_req_addr0;
  logic [7:0]  rw_req_addr1;
  logic [63:0] rw_req_wdata;
  logic [63:0] rw_rdata0;
  logic [63:0] rw_rdata1;

  logic [1:0]  ww_req_en;
  logic [1:0]  ww_req_we;
  logic [7:0]  ww_req_addr0;
  logic [7:0]  ww_req_addr1;
  logic [63:0] ww_req_wdata;
  logic [63:0] ww_rdata0;
  logic [63:0] ww_rdata1;

  logic [1:0]  ww_pending;

  assign st_free = ~st_full;
  assign rw_free = ~rw_full;
  assign ww_pending = ww_stage_last ? (ww_stage_buf ? 2'b10 : 2'b01) : 2'b00;
  assign ww_free = ~ww_full & ~ww_pending;

  dme_buffer_pair #(
    .WIDTH(32)
  ) u_st_pair (
    .clk(clk),
    .rst_n(rst_n),
    .fill_done(st_wr_last),
    .fill_buf(st_wr_buf),
    .fill_tag(st_wr_tag),
    .wr_en(st_wr_en),
    .wr_buf(st_wr_buf),
    .wr_addr(st_wr_addr),
    .wr_data(st_wr_data),
    .full(st_full),
    .tag0(st_tag0),
    .tag1(st_tag1),
    .order(st_order),
    .release_buf(st_release),
    .rd_en(st_rd_en),
    .rd_buf(st_rd_buf),
    .rd_addr(st_rd_addr),
    .rd_data(st_rd_data),
    .req_en(st_req_en),
    .req_we(st_req_we),
    .req_addr0(st_req_addr0),
    .req_addr1(st_req_addr1),
    .req_wdata(st_req_wdata),
    .rdata0(st_rdata0),
    .rdata1(st_rdata1)
  );

  dme_buffer_pair #(
    .WIDTH(64)
  ) u_rw_pair (
    .clk(clk),
    .rst_n(rst_n),
    .fill_done(rw_wr_last & ~rw_wr_pass),
    .fill_buf(rw_wr_buf),
    .fill_tag(rw_wr_tag),
    .wr_en(rw_wr_en & ~rw_wr_pass),
    .wr_buf(rw_wr_buf),
    .wr_addr(rw_wr_addr),
    .wr_data(rw_wr_data),
    .full(rw_full),
    .tag0(rw_tag0),
    .tag1(rw_tag1),
    .order(rw_order),
    .release_buf(rw_release),
    .rd_en(rw_rd_en),
    .rd_buf(rw_rd_buf),
    .rd_addr(rw_rd_addr),
    .rd_data(rw_rd_data),
    .req_en(rw_req_en),
    .req_we(rw_req_we),
    .req_addr0(rw_req_addr0),
    .req_addr1(rw_req_addr1),
    .req_wdata(rw_req_wdata),
    .rdata0(rw_rdata0),
    .rdata1(rw_rdata1)
  );

  dme_buffer_pair #(
    .WIDTH(64)
  ) u_ww_pair (
    .clk(clk),
    .rst_n(rst_n),
    .fill_done(ww_stage_last),
    .fill_buf(ww_stage_buf),
    .fill_tag(ww_stage_tag),
    .wr_en(ww_stage_en),
    .wr_buf(ww_stage_buf),
    .wr_addr(ww_stage_addr),
    .wr_data(ww_stage_data),
    .full(ww_full),
    .tag0(ww_tag0),
    .tag1(ww_tag1),
    .order(ww_order),
    .release_buf(ww_release),
    .rd_en(ww_rd_en),
    .rd_buf(ww_rd_buf),
    .rd_addr(ww_rd_addr),
    .rd_data(ww_rd_data),
    .req_en(ww_req_en),
    .req_we(ww_req_we),
    .req_addr0(ww_req_addr0),
    .req_addr1(ww_req_addr1),
    .req_wdata(ww_req_wdata),
    .rdata0(ww_rdata0),
    .rdata1(ww_rdata1)
  );

  // MACROS
  dme_sram_256x32 u_st0 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(st_req_en[0]),
    .req_we(st_req_we[0]),
    .req_addr(st_req_addr0),
    .req_wdata(st_req_wdata),
    .rdata(st_rdata0)
  );

  dme_sram_256x32 u_st1 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(st_req_en[1]),
    .req_we(st_req_we[1]),
    .req_addr(st_req_addr1),
    .req_wdata(st_req_wdata),
    .rdata(st_rdata1)
  );

  dme_sram_256x64 u_rw0 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(rw_req_en[0]),
    .req_we(rw_req_we[0]),
    .req_addr(rw_req_addr0),
    .req_wdata(rw_req_wdata),
    .req_wmask(2'b11),
    .rdata(rw_rdata0)
  );

  dme_sram_256x64 u_rw1 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(rw_req_en[1]),
    .req_we(rw_req_we[1]),
    .req_addr(rw_req_addr1),
    .req_wdata(rw_req_wdata),
    .req_wmask(2'b11),
    .rdata(rw_rdata1)
  );

  dme_sram_256x64 u_ww0 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(ww_req_en[0]),
    .req_we(ww_req_we[0]),
    .req_addr(ww_req_addr0),
    .req_wdata(ww_req_wdata),
    .req_wmask(2'b11),
    .rdata(ww_rdata0)
  );

  dme_sram_256x64 u_ww1 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(ww_req_en[1]),
    .req_we(ww_req_we[1]),
    .req_addr(ww_req_addr1),
    .req_wdata(ww_req_wdata),
    .req_wmask(2'b11),
    .rdata(ww_rdata1)
  );

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_event <= 4'd0;
      drop_inc <= 2'd0;
    end else begin
      err_event <= {rw_length_error, st_length_error, rw_seq_error, st_seq_error};
      drop_inc <= {rw_length_error, st_length_error};
    end
  end

endmodule
