// AXI4-Lite register file in the configuration clock domain.
module dme_regfile (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_early_n,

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
  output logic        irq,

  // TO THE MAIN CLOCK DOMAIN
  output logic        cfg_xing_alive,
  output logic        cfg_xing_toggle,
  output logic        cfg_xing_clear,
  output logic [5:0]  cfg_xing_lane_tiles,
  output logic [11:0] cfg_xing_lambda,
  output logic [6:0]  cfg_xing_sweeps,
  output logic [15:0] cfg_xing_quality_min,
  output logic [15:0] cfg_xing_outlier_max,
  output logic [31:0] cfg_xing_mag_floor,

  // FROM THE MAIN CLOCK DOMAIN
  input  logic        clk_xing_alive,
  input  logic        clk_xing_ack,
  input  logic [5:0]  clk_xing_error,
  input  logic [31:0] clk_xing_tile_count,
  input  logic [31:0] clk_xing_clamp_count,
  input  logic [31:0] clk_xing_drop_count,
  input  logic [2:0]  clk_xing_status,      // warp, engine, fit busy
  input  logic [9:0]  clk_xing_row,
  input  logic        clk_xing_row_valid
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_LANE_TILES  = 10'h002;
  localparam logic [9:0] ADDR_LAMBDA      = 10'h003;
  localparam logic [9:0] ADDR_SWEEPS      = 10'h004;
  localparam logic [9:0] ADDR_QUALITY_MIN = 10'h005;
  localparam logic [9:0] ADDR_OUTLIER_MAX = 10'h006;
  localparam logic [9:0] ADDR_MAG_FLOOR   = 10'h007;
  localparam logic [9:0] ADDR_STATUS      = 10'h008;
  localparam logic [9:0] ADDR_ERRORS      = 10'h009;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h00A;
  localparam logic [9:0] ADDR_TILE_COUNT  = 10'h00B;
  localparam logic [9:0] ADDR_CLAMP_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_DROP_COUNT  = 10'h00D;
  localparam logic [9:0] ADDR_ROW_STATUS  = 10'h00E;

  // Only full-word accesses are decoded; the byte strobes and protection bits carry no meaning here.
  logic unused_inputs;

  assign unused_inputs = ^{axil_awaddr[1:0], axil_araddr[1:0], axil_awprot, axil_arprot, axil_wstrb};
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // ALIVE FLAG
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_xing_alive <= 1'b0;
    end else begin
      cfg_xing_alive <= cfg_rst_early_n;
    end
  end

  // COPIES FROM THE MAIN CLOCK DOMAIN
  // Re-taken every cycle; the senders are cleared before their domain's reset, so a read shows reset values then.
  logic        copy_alive;
  logic        copy_ack;
  logic [31:0] copy_tile_count;
  logic [31:0] copy_clamp_count;
  logic [31:0] copy_drop_count;
  logic [2:0]  copy_status;
  logic [9:0]  copy_row;
  logic        copy_row_valid;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      copy_alive <= 1'b0;
      copy_ack <= 1'b0;
      copy_tile_count <= 32'd0;
      copy_clamp_count <= 32'd0;
      copy_drop_count <= 32'd0;
      copy_status <= 3'd0;
      copy_row <= 10'd0;
      copy_row_valid <= 1'b0;
    end else begin
      copy_alive <= clk_xing_alive;
      copy_ack <= clk_xing_ack;
      copy_tile_count <= clk_xing_tile_count;
      copy_clamp_count <= clk_xing_clamp_count;
      copy_drop_count <= clk_xing_drop_count;
      copy_status <= clk_xing_status;
      copy_row <= clk_xing_row;
      copy_row_valid <= clk_xing_row_valid;
    end
  end

  // ERROR TOGGLE FOLLOWERS
  // While either domain is just out of reset or the main domain is not alive, the followers are re-loaded
  // without setting a bit, so a reset of one domain alone neither raises nor loses an error.
  logic [5:0] follow_error;
  logic [5:0] error_set;
  logic       reload;

  assign reload = ~cfg_xing_alive | ~clk_xing_alive;
  assign error_set = reload ? 6'd0 : (follow_error ^ clk_xing_error);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      follow_error <= 6'd0;
    end else begin
      follow_error <= clk_xing_error;
    end
  end

  // WRITE CHANNEL
  // AW and W are taken together, and only when the main domain is alive and has taken the last configuration.
  logic       write_ready;
  logic       write_allowed;
  logic       write_fire;
  logic [9:0] write_word;
  logic       config_write;

  assign axil_awready = write_ready;
  assign axil_wready = write_ready;
  assign write_allowed = copy_alive & (cfg_xing_toggle == copy_ack) & ~axil_bvalid & ~write_ready;
  assign write_fire = write_ready & axil_awvalid & axil_wvalid;
  assign write_word = axil_awaddr[11:2];

  always_comb begin
    case (write_word)
      ADDR_LANE_TILES,
      ADDR_LAMBDA,
      ADDR_SWEEPS,
      ADDR_QUALITY_MIN,
      ADDR_OUTLIER_MAX,
      ADDR_MAG_FLOOR: config_write = write_fire;
      default: config_write = 1'b0;
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      write_ready <= cfg_rst_early_n & axil_awvalid & axil_wvalid & write_allowed;
      if (!cfg_rst_early_n) begin
        axil_bvalid <= 1'b0;
      end else if (write_fire) begin
        axil_bvalid <= 1'b1;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  logic [5:0] lane_tiles_written;

  assign lane_tiles_written = (axil_wdata == 32'd0 || axil_wdata > 32'd32) ? 6'd32 : axil_wdata[5:0];

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_xing_toggle <= 1'b0;
      cfg_xing_clear <= 1'b0;
      cfg_xing_lane_tiles <= 6'd32;
      cfg_xing_lambda <= 12'd1024;
      cfg_xing_sweeps <= 7'd32;
      cfg_xing_quality_min <= 16'd1024;
      cfg_xing_outlier_max <= 16'd512;
      cfg_xing_mag_floor <= 32'd64;
    end else if (!cfg_rst_early_n) begin
      cfg_xing_toggle <= 1'b0;
      cfg_xing_clear <= 1'b0;
      cfg_xing_lane_tiles <= 6'd32;
      cfg_xing_lambda <= 12'd1024;
      cfg_xing_sweeps <= 7'd32;
      cfg_xing_quality_min <= 16'd1024;
      cfg_xing_outlier_max <= 16'd512;
      cfg_xing_mag_floor <= 32'd64;
    end else if (write_fire) begin
      if (config_write) begin
        cfg_xing_toggle <= ~cfg_xing_toggle;
      end
      case (write_word)
        ADDR_CTRL: cfg_xing_clear <= cfg_xing_clear ^ axil_wdata[0];
        ADDR_LANE_TILES: cfg_xing_lane_tiles <= lane_tiles_written;
        ADDR_LAMBDA: cfg_xing_lambda <= axil_wdata[11:0];
        ADDR_SWEEPS: cfg_xing_sweeps <= axil_wdata[6:0];
        ADDR_QUALITY_MIN: cfg_xing_quality_min <= axil_wdata[15:0];
        ADDR_OUTLIER_MAX: cfg_xing_outlier_max <= axil_wdata[15:0];
        ADDR_MAG_FLOOR: cfg_xing_mag_floor <= axil_wdata;
        default: begin
        end
      endcase
    end
  end

  // ERRORS AND INTERRUPT
  // A clear by write-one and a new event in the same cycle leave the bit set.
  logic [5:0] errors;
  logic [5:0] irq_enable;
  logic [5:0] error_clear;

  assign error_clear = (write_fire && write_word == ADDR_ERRORS) ? axil_wdata[5:0] : 6'd0;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      errors <= 6'd0;
      irq_enable <= 6'd0;
      irq <= 1'b0;
    end else begin
      errors <= (errors & ~error_clear) | error_set;
      if (write_fire && write_word == ADDR_IRQ_ENABLE) begin
        irq_enable <= axil_wdata[5:0];
      end
      irq <= cfg_rst_early_n & (|(errors & irq_enable));
    end
  end

  // READ CHANNEL
  logic       read_fire;
  logic [31:0] read_value;

  assign read_fire = axil_arready & axil_arvalid;

  always_comb begin
    case (axil_araddr[11:2])
      ADDR_ID: read_value = 32'h444D_4531;
      ADDR_LANE_TILES: read_value = {26'd0, cfg_xing_lane_tiles};
      ADDR_LAMBDA: read_value = {20'd0, cfg_xing_lambda};
      ADDR_SWEEPS: read_value = {25'd0, cfg_xing_sweeps};
      ADDR_QUALITY_MIN: read_value = {16'd0, cfg_xing_quality_min};
      ADDR_OUTLIER_MAX: read_value = {16'd0, cfg_xing_outlier_max};
      ADDR_MAG_FLOOR: read_value = cfg_xing_mag_floor;
      ADDR_STATUS: read_value = {28'd0, copy_status, copy_alive};
      ADDR_ERRORS: read_value = {26'd0, errors};
      ADDR_IRQ_ENABLE: read_value = {26'd0, irq_enable};
      ADDR_TILE_COUNT: read_value = copy_tile_count;
      ADDR_CLAMP_COUNT: read_value = copy_clamp_count;
      ADDR_DROP_COUNT: read_value = copy_drop_count;
      ADDR_ROW_STATUS: read_value = {15'd0, copy_row_valid, 6'd0, copy_row};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata <= 32'd0;
    end else if (!cfg_rst_early_n) begin
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      axil_rdata <= 32'd0;
    end else begin
      axil_arready <= axil_arvalid & ~axil_arready & ~axil_rvalid;
      if (read_fire) begin
        axil_rvalid <= 1'b1;
        axil_rdata <= read_value;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
