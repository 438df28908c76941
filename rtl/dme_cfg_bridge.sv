// Main-clock side of the configuration crossing: shadow configuration, event toggles, counters and status.
module dme_cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,

  // FROM THE CONFIGURATION CLOCK DOMAIN
  input  logic        cfg_xing_alive,
  input  logic        cfg_xing_toggle,
  input  logic        cfg_xing_clear,
  input  logic [5:0]  cfg_xing_lane_tiles,
  input  logic [11:0] cfg_xing_lambda,
  input  logic [6:0]  cfg_xing_sweeps,
  input  logic [15:0] cfg_xing_quality_min,
  input  logic [15:0] cfg_xing_outlier_max,
  input  logic [31:0] cfg_xing_mag_floor,

  // SHADOW CONFIGURATION
  output logic [5:0]  cfg_lane_tiles,
  output logic [11:0] cfg_lambda,
  output logic [6:0]  cfg_sweeps,
  output logic [15:0] cfg_quality_min,
  output logic [15:0] cfg_outlier_max,
  output logic [31:0] cfg_mag_floor,

  // EVENTS AND STATUS FROM THE UNITS
  input  logic        tile_start,
  input  logic [5:0]  err_event,
  input  logic        tile_done,
  input  logic        clamp_inc,
  input  logic [3:0]  drop_inc,      // one bit a source
  input  logic        fit_busy,
  input  logic        engine_busy,
  input  logic        warp_busy,
  input  logic [9:0]  commit_row,
  input  logic        commit_valid,

  // TO THE CONFIGURATION CLOCK DOMAIN
  output logic        clk_xing_alive,
  output logic        clk_xing_ack,
  output logic [5:0]  clk_xing_error,
  output logic [31:0] clk_xing_tile_count,
  output logic [31:0] clk_xing_clamp_count,
  output logic [31:0] clk_xing_drop_count,
  output logic [2:0]  clk_xing_status,      // warp, engine, fit busy
  output logic [9:0]  clk_xing_row,
  output logic        clk_xing_row_valid
);

  // ALIVE FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_xing_alive <= 1'b0;
    end else begin
      clk_xing_alive <= rst_early_n;
    end
  end

  // RE-LOAD RULE
  // In this domain's first cycle out of reset, and while the configuration domain is not alive, every follower
  // takes its sender's value with no event.
  logic reload;

  assign reload = ~clk_xing_alive | ~cfg_xing_alive;

  // SHADOW CONFIGURATION AND ACKNOWLEDGE
  // The acknowledge toggle is the follower of the configuration toggle, so it returns once the shadow holds the bus.
  logic shadow_load;

  assign shadow_load = reload | (clk_xing_ack != cfg_xing_toggle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_xing_ack <= 1'b0;
    end else if (!rst_early_n) begin
      clk_xing_ack <= 1'b0;
    end else if (shadow_load) begin
      clk_xing_ack <= cfg_xing_toggle;
    end
  end

  // LANE WIDTH
  // The lane width is held from the first tile after a clk reset until the next one, through writes and a
  // cfg_clk reset alone, because a wider lane would read mesh columns that no fit of this run wrote.
  logic lane_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_held <= 1'b0;
    end else if (tile_start) begin
      lane_held <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lane_tiles <= 6'd32;
    end else if (shadow_load && !lane_held && !tile_start) begin
      cfg_lane_tiles <= cfg_xing_lane_tiles;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lambda <= 12'd1024;
      cfg_sweeps <= 7'd32;
      cfg_quality_min <= 16'd1024;
      cfg_outlier_max <= 16'd512;
      cfg_mag_floor <= 32'd64;
    end else if (shadow_load) begin
      cfg_lambda <= cfg_xing_lambda;
      cfg_sweeps <= cfg_xing_sweeps;
      cfg_quality_min <= cfg_xing_quality_min;
      cfg_outlier_max <= cfg_xing_outlier_max;
      cfg_mag_floor <= cfg_xing_mag_floor;
    end
  end

  // COUNTER CLEAR
  // The clear toggle is first taken into a register of its own, and its change is found inside this domain, so
  // that no crossing path runs into the counters' adders. The re-load term is delayed to match.
  logic follow_clear;
  logic last_clear;
  logic reload_delayed;
  logic clear;

  assign clear = ~reload_delayed & (follow_clear != last_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_clear <= 1'b0;
      last_clear <= 1'b0;
      reload_delayed <= 1'b1;
    end else begin
      follow_clear <= cfg_xing_clear;
      last_clear <= follow_clear;
      reload_delayed <= reload;
    end
  end

  // ERROR TOGGLES
  // A toggle changes at most every other cycle, so every value is seen by at least one configuration clock edge.
  // Events that meet a toggle that has just changed wait one cycle, merged into one.
  logic [5:0] error_pending;
  logic [5:0] error_want;
  logic [5:0] error_flip;
  logic [5:0] error_flipped;

  assign error_want = error_pending | err_event;
  assign error_flip = error_want & ~error_flipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending <= 6'd0;
      error_flipped <= 6'd0;
    end else begin
      error_pending <= error_want & ~error_flip;
      error_flipped <= error_flip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_xing_error <= 6'd0;
    end else if (!rst_early_n) begin
      clk_xing_error <= 6'd0;
    end else begin
      clk_xing_error <= clk_xing_error ^ error_flip;
    end
  end

  // COUNTERS
  // A clear restarts a counter from the events of its own cycle, so none is lost.
  logic [31:0] tile_base;
  logic [31:0] clamp_base;
  logic [31:0] drop_base;
  logic [2:0]  drop_add;

  assign tile_base = clear ? 32'd0 : clk_xing_tile_count;
  assign clamp_base = clear ? 32'd0 : clk_xing_clamp_count;
  assign drop_base = clear ? 32'd0 : clk_xing_drop_count;
  assign drop_add = {2'd0, drop_inc[0]} + {2'd0, drop_inc[1]} + {2'd0, drop_inc[2]} + {2'd0, drop_inc[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_xing_tile_count <= 32'd0;
      clk_xing_clamp_count <= 32'd0;
      clk_xing_drop_count <= 32'd0;
    end else if (!rst_early_n) begin
      clk_xing_tile_count <= 32'd0;
      clk_xing_clamp_count <= 32'd0;
      clk_xing_drop_count <= 32'd0;
    end else begin
      clk_xing_tile_count <= tile_base + {31'd0, tile_done};
      clk_xing_clamp_count <= clamp_base + {31'd0, clamp_inc & ~(&clamp_base)};
      clk_xing_drop_count <= drop_base + {29'd0, drop_add};
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_xing_status <= 3'd0;
      clk_xing_row <= 10'd0;
      clk_xing_row_valid <= 1'b0;
    end else if (!rst_early_n) begin
      clk_xing_status <= 3'd0;
      clk_xing_row <= 10'd0;
      clk_xing_row_valid <= 1'b0;
    end else begin
      clk_xing_status <= {warp_busy, engine_busy, fit_busy};
      clk_xing_row <= commit_row;
      clk_xing_row_valid <= commit_valid;
    end
  end

endmodule
