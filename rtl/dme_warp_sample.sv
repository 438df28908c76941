// Bilinear resampler of the warp window: word slots, 2x2 sample select, interpolation, beat assembly.
module dme_warp_sample (
  input  logic        clk,
  input  logic        rst_n,

  // request stage, presented to the window buffer in the same cycle
  input  logic        read_valid,
  input  logic [1:0]  read_slot,      // {row parity, word parity}
  input  logic        pixel_valid,
  input  logic        pixel_row,      // parity of the top sample row
  input  logic [3:0]  pixel_column,   // low bits of the left sample column
  input  logic [7:0]  pixel_ax,
  input  logic [7:0]  pixel_ay,
  input  logic        pixel_beat_last,
  input  logic        pixel_tile_last,
  input  logic [63:0] read_data,      // three cycles after the request

  output logic        window_done,    // last read of the tile has landed
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_tile_last
);

  typedef struct packed {
    logic       row;
    logic [3:0] column;
    logic [7:0] ax;
    logic [7:0] ay;
    logic       beat_last;
    logic       tile_last;
  } token_t;

  // READ LATENCY
  // A token trails its read by the buffer's three cycles, and is used one cycle after that, once
  // the word has landed in its slot.
  logic [2:0] read_q;
  logic [1:0] slot_q [3];
  logic [3:0] pixel_q;
  token_t     request;
  token_t     token_q [4];

  assign request = '{
    row: pixel_row,
    column: pixel_column,
    ax: pixel_ax,
    ay: pixel_ay,
    beat_last: pixel_beat_last,
    tile_last: pixel_tile_last
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
      pixel_q <= '0;
    end else begin
      read_q <= {read_q[1:0], read_valid};
      pixel_q <= {pixel_q[2:0], pixel_valid};
    end
  end

  always_ff @(posedge clk) begin
    slot_q[0] <= read_slot;
    slot_q[1] <= slot_q[0];
    slot_q[2] <= slot_q[1];
    token_q[0] <= request;
    for (int k = 1; k < 4; k++) begin
      token_q[k] <= token_q[k-1];
    end
  end

  // WORD SLOTS
  logic [63:0] slot_word [4];

  always_ff @(posedge clk) begin
    if (read_q[2]) begin
      slot_word[slot_q[2]] <= read_data;
    end
  end

  assign window_done = pixel_q[3] && token_q[3].tile_last;

  // SAMPLE SELECT
  token_t      use_token;
  logic [3:0]  right_column;
  logic [63:0] top_left_word;
  logic [63:0] top_right_word;
  logic [63:0] bottom_left_word;
  logic [63:0] bottom_right_word;
  logic [7:0]  top_left;
  logic [7:0]  top_right;
  logic [7:0]  bottom_left;
  logic [7:0]  bottom_right;

  assign use_token = token_q[3];
  assign right_column = use_token.column + 4'd1;
  assign top_left_word = slot_word[{use_token.row, use_token.column[3]}];
  assign top_right_word = slot_word[{use_token.row, right_column[3]}];
  assign bottom_left_word = slot_word[{!use_token.row, use_token.column[3]}];
  assign bottom_right_word = slot_word[{!use_token.row, right_column[3]}];
  assign top_left = top_left_word[8*use_token.column[2:0] +: 8];
  assign top_right = top_right_word[8*right_column[2:0] +: 8];
  assign bottom_left = bottom_left_word[8*use_token.column[2:0] +: 8];
  assign bottom_right = bottom_right_word[8*right_column[2:0] +: 8];

  // INTERPOLATION
  // out = (256 * top + ay * (bottom - top) + 32768) >> 16 with top and bottom the horizontal blends,
  // and bottom - top = 256 * (p10 - p00) + ax * ((p11 - p10) - (p01 - p00)).
  logic               select_valid_q;
  logic               select_beat_last_q;
  logic               select_tile_last_q;
  logic [7:0]         select_ax_q;
  logic [7:0]         select_ay_q;
  logic [7:0]         corner_q;
  logic signed [8:0]  across_q;
  logic signed [8:0]  down_q;
  logic signed [9:0]  twist_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
    end else begin
      select_valid_q <= pixel_q[3];
    end
  end

  always_ff @(posedge clk) begin
    select_beat_last_q <= use_token.beat_last;
    select_tile_last_q <= use_token.tile_last;
    select_ax_q <= use_token.ax;
    select_ay_q <= use_token.ay;
    corner_q <= top_left;
    across_q <= $signed({1'b0, top_right}) - $signed({1'b0, top_left});
    down_q <= $signed({1'b0, bottom_left}) - $signed({1'b0, top_left});
    twist_q <= 10'($signed({1'b0, bottom_right}) - $signed({1'b0, bottom_left}))
               - 10'($signed({1'b0, top_right}) - $signed({1'b0, top_left}));
  end

  logic               blend_valid_q;
  logic               blend_beat_last_q;
  logic               blend_tile_last_q;
  logic [7:0]         blend_ay_q;
  logic signed [16:0] top_q;
  logic signed [17:0] rise_q;
  logic signed [9:0]  ax_signed;

  assign ax_signed = $signed({2'b00, select_ax_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid_q <= 1'b0;
    end else begin
      blend_valid_q <= select_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    blend_beat_last_q <= select_beat_last_q;
    blend_tile_last_q <= select_tile_last_q;
    blend_ay_q <= select_ay_q;
    top_q <= $signed({1'b0, corner_q, 8'd0}) + 17'(ax_signed * across_q);
    rise_q <= (18'(down_q) <<< 8) + 18'(ax_signed * twist_q);
  end

  logic               product_valid_q;
  logic               product_beat_last_q;
  logic               product_tile_last_q;
  logic signed [16:0] product_top_q;
  logic signed [25:0] product_q;
  logic signed [9:0]  ay_signed;

  assign ay_signed = $signed({2'b00, blend_ay_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= blend_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    product_beat_last_q <= blend_beat_last_q;
    product_tile_last_q <= blend_tile_last_q;
    product_top_q <= top_q;
    product_q <= 26'(ay_signed * rise_q);
  end

  logic signed [26:0] rounded;
  logic [7:0]         pixel;

  // The sum lies in 0 to 2^24 - 1, so bits 23:16 are the result.
  assign rounded = (27'(product_top_q) <<< 8) + 27'(product_q) + 27'sd32768;
  assign pixel = 8'(rounded >>> 16);

  // BEAT ASSEMBLY
  logic [55:0] gathered_q;

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      gathered_q <= {pixel, gathered_q[55:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_tile_last <= 1'b0;
    end else begin
      beat_valid <= product_valid_q && product_beat_last_q;
      beat_tile_last <= product_valid_q && product_beat_last_q && product_tile_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q && product_beat_last_q) begin
      beat_data <= {pixel, gathered_q};
    end
  end

endmodule
