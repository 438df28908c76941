// Backward warp: resamples each warp window through the fitted mesh and sends the tile on wr_.
module dme_warp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_early_n,
  input  logic            test_mode,

  input  logic [5:0]      cfg_lane_tiles,

  // WARP WINDOWS
  input  logic [1:0]      ww_full,
  input  logic [14:0]     ww_tag0,
  input  logic [14:0]     ww_tag1,
  input  logic            ww_order,
  input  logic            rw_warp_held,
  output logic [1:0]      ww_release,
  output logic            ww_rd_en,
  output logic            ww_rd_buf,
  output logic [7:0]      ww_rd_addr,
  input  logic [63:0]     ww_rd_data,

  // FITTED MESH
  input  logic            fit_busy,
  input  logic [9:0]      last_row_start,
  input  logic            last_row_start_valid,
  output logic            fm_rd_en,
  output logic [7:0]      fm_rd_addr,
  input  logic            fm_rd_gnt,
  input  logic [31:0]     fm_rd_data,
  input  logic [7:0][9:0] fm_slot_row,
  input  logic [7:0]      fm_slot_valid,

  // WARPED TILES
  output logic            wr_valid,
  input  logic            wr_ready,
  output logic [63:0]     wr_data,
  output logic [15:0]     wr_tag,

  // EVENTS
  output logic            err_drop,
  output logic            drop_inc,
  output logic            clamp_inc,
  output logic            warp_busy
);

  localparam int OUTPUT_DEPTH = 2;

  // CLOCK GATE
  logic gclk;
  logic clock_enable;

  dme_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_mode(test_mode),
    .gclk(gclk)
  );

  // TILE SEQUENCE
  typedef enum logic [2:0] {
    WARP_IDLE,
    WARP_WAIT,
    WARP_FETCH,
    WARP_SETUP,
    WARP_RUN,
    WARP_DRAIN
  } warp_state_t;

  warp_state_t state_q;
  logic        tile_buf_q;
  logic [14:0] tile_tag_q;
  logic [5:0]  lanes_q;
  logic        fetch_done;
  logic        producer_done;
  logic        tile_written;

  // window to take next: the older one when both are full, never one being released
  logic [1:0]  available;
  logic        pick_buf;

  assign available = ww_full & ~ww_release;
  assign pick_buf = (&available) ? ww_order : available[1];

  // DECISION
  logic [9:0] tile_row;
  logic [9:0] row_distance;
  logic       decide;
  logic       rows_valid;

  // A window also goes to its decision when rw_ waits on a warp buffer and no correlation window is left to
  // start a row, because no later row start can then come.
  logic       row_started;

  assign tile_row = tile_tag_q[14:5];
  assign row_distance = last_row_start - tile_row - 10'd2;
  assign row_started = last_row_start_valid && row_distance != 10'd0 && !row_distance[9];
  assign decide = (row_started || rw_warp_held) && !fit_busy;

  always_comb begin
    rows_valid = 1'b1;
    for (int r = 0; r < 3; r++) begin
      logic [9:0] mesh_row;
      mesh_row = tile_row - 10'd1 + 10'(r);
      if (!fm_slot_valid[mesh_row[2:0]] || fm_slot_row[mesh_row[2:0]] != mesh_row) begin
        rows_valid = 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= WARP_IDLE;
    end else begin
      case (state_q)
        WARP_IDLE: begin
          if (available != 2'b00) begin
            state_q <= WARP_WAIT;
          end
        end
        WARP_WAIT: begin
          if (decide && rows_valid) begin
            state_q <= WARP_FETCH;
          end else if (decide) begin
            state_q <= WARP_IDLE;
          end
        end
        WARP_FETCH: begin
          if (fetch_done) begin
            state_q <= WARP_SETUP;
          end
        end
        WARP_SETUP: begin
          state_q <= WARP_RUN;
        end
        WARP_RUN: begin
          if (producer_done) begin
            state_q <= WARP_DRAIN;
          end
        end
        WARP_DRAIN: begin
          if (tile_written) begin
            state_q <= WARP_IDLE;
          end
        end
        default: begin
          state_q <= WARP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == WARP_IDLE) begin
      tile_buf_q <= pick_buf;
      tile_tag_q <= pick_buf ? ww_tag1 : ww_tag0;
      lanes_q <= cfg_lane_tiles;
    end
  end

  // EVENTS
  logic window_done;
  logic dropping;
  logic clamp_event;

  assign dropping = (state_q == WARP_WAIT) && decide && !rows_valid;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      err_drop <= 1'b0;
      drop_inc <= 1'b0;
      clamp_inc <= 1'b0;
      ww_release <= 2'b00;
    end else begin
      err_drop <= dropping;
      drop_inc <= dropping;
      clamp_inc <= clamp_event;
      if (dropping || window_done) begin
        ww_release <= tile_buf_q ? 2'b10 : 2'b01;
      end else begin
        ww_release <= 2'b00;
      end
    end
  end

  // MESH FETCH
  // Nine FM words: rows R'-1, R', R'+1 by columns c-1, c, c+1, a neighbour outside the lane replaced by c.
  logic [4:0]       tile_col;
  logic [5:0]       lane_last;
  logic [4:0]       col_left;
  logic [4:0]       col_right;
  logic [1:0]       fetch_row_q;
  logic [1:0]       fetch_col_q;
  logic [3:0]       fetch_index_q;
  logic [1:0]       next_row;
  logic [1:0]       next_col;
  logic             fetch_granted;
  logic [3:0]       landing_index_q [3];
  logic [2:0]       landing_valid_q;     // one bit a cycle since the grant
  logic [8:0][31:0] mesh_q;
  logic [3:0]       landed_q;

  assign tile_col = tile_tag_q[4:0];
  assign lane_last = lanes_q - 6'd1;
  assign col_left = (tile_col == 5'd0 || 6'(tile_col) - 6'd1 > lane_last) ? tile_col : tile_col - 5'd1;
  assign col_right = (6'(tile_col) + 6'd1 > lane_last) ? tile_col : tile_col + 5'd1;

  function automatic logic [7:0] mesh_address(logic [1:0] row_index, logic [1:0] col_index);
    logic [2:0] mesh_row;
    logic [4:0] column;
    mesh_row = tile_row[2:0] - 3'd1 + 3'(row_index);
    case (col_index)
      2'd0: column = col_left;
      2'd1: column = tile_col;
      default: column = col_right;
    endcase
    return {mesh_row, column};
  endfunction

  assign next_row = (fetch_col_q == 2'd2) ? fetch_row_q + 2'd1 : fetch_row_q;
  assign next_col = (fetch_col_q == 2'd2) ? 2'd0 : fetch_col_q + 2'd1;
  assign fetch_granted = fm_rd_en && fm_rd_gnt;
  assign fetch_done = (landed_q == 4'd9);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fm_rd_en <= 1'b0;
      landing_valid_q <= '0;
      landed_q <= '0;
    end else begin
      if (state_q == WARP_WAIT && decide && rows_valid) begin
        fm_rd_en <= 1'b1;
      end else if (fetch_granted && fetch_index_q == 4'd8) begin
        fm_rd_en <= 1'b0;
      end
      landing_valid_q <= {landing_valid_q[1:0], fetch_granted};
      if (state_q != WARP_FETCH) begin
        landed_q <= '0;
      end else if (landing_valid_q[2]) begin
        landed_q <= landed_q + 4'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == WARP_IDLE) begin
      fetch_row_q <= 2'd0;
      fetch_col_q <= 2'd0;
      fetch_index_q <= 4'd0;
    end else if (fetch_granted) begin
      fetch_index_q <= fetch_index_q + 4'd1;
      fetch_row_q <= next_row;
      fetch_col_q <= next_col;
    end
    if (state_q == WARP_WAIT) begin
      fm_rd_addr <= mesh_address(2'd0, 2'd0);
    end else if (fetch_granted) begin
      fm_rd_addr <= mesh_address(next_row, next_col);
    end
    landing_index_q[0] <= fetch_index_q;
    landing_index_q[1] <= landing_index_q[0];
    landing_index_q[2] <= landing_index_q[1];
    if (landing_valid_q[2]) begin
      mesh_q[landing_index_q[2]] <= fm_rd_data;
    end
  end

  // MESH INTERPOLATION
  logic       advance;
  logic       point_valid;
  logic [4:0] point_x;
  logic [4:0] point_y;
  logic [5:0] point_x0;
  logic [5:0] point_y0;
  logic [7:0] point_ax;
  logic [7:0] point_ay;
  logic       point_clamp;

  dme_warp_mesh u_mesh (
    .clk(gclk),
    .rst_n(rst_n),
    .start(state_q == WARP_SETUP),
    .mesh(mesh_q),
    .advance(advance),
    .out_valid(point_valid),
    .out_x(point_x),
    .out_y(point_y),
    .out_x0(point_x0),
    .out_y0(point_y0),
    .out_ax(point_ax),
    .out_ay(point_ay),
    .out_clamp(point_clamp)
  );

  // WORD REQUESTS
  // Four 64-bit slots, chosen by the parity of the window row and of the word, keep the words of
  // the last reads. A pixel reads only the words it lacks, one a cycle, and leaves with its last read.
  logic       pixel_valid_q;
  logic [4:0] pixel_x_q;
  logic [4:0] pixel_y_q;
  logic [5:0] pixel_x0_q;
  logic [5:0] pixel_y0_q;
  logic [7:0] pixel_ax_q;
  logic [7:0] pixel_ay_q;
  logic       pixel_clamp_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid_q <= 1'b0;
    end else if (advance) begin
      pixel_valid_q <= point_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      pixel_x_q <= point_x;
      pixel_y_q <= point_y;
      pixel_x0_q <= point_x0;
      pixel_y0_q <= point_y0;
      pixel_ax_q <= point_ax;
      pixel_ay_q <= point_ay;
      pixel_clamp_q <= point_clamp;
    end
  end

  logic [2:0]       word_left;
  logic             straddle;
  logic [2:0]       word_right;
  logic [7:0]       top_base;
  logic [7:0]       need_address [4];
  logic [1:0]       need_slot [4];
  logic [3:0]       needed;
  logic [3:0]       missing;
  logic [7:0]       slot_address_q [4];
  logic [3:0]       slot_filled_q;
  logic [1:0]       pick;
  logic             several;
  logic             beat_first;
  logic             credit;
  logic             go;
  logic             emit;
  logic             issue;

  assign word_left = pixel_x0_q[5:3];
  assign straddle = (pixel_x0_q[2:0] == 3'd7);
  assign word_right = word_left + 3'(straddle);
  assign top_base = 8'(pixel_y0_q) * 8'd5;

  assign need_address[0] = top_base + 8'(word_left);
  assign need_address[1] = top_base + 8'(word_right);
  assign need_address[2] = top_base + 8'd5 + 8'(word_left);
  assign need_address[3] = top_base + 8'd5 + 8'(word_right);
  assign need_slot[0] = {pixel_y0_q[0], word_left[0]};
  assign need_slot[1] = {pixel_y0_q[0], word_right[0]};
  assign need_slot[2] = {!pixel_y0_q[0], word_left[0]};
  assign need_slot[3] = {!pixel_y0_q[0], word_right[0]};
  assign needed = {straddle, 1'b1, straddle, 1'b1};

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      missing[n] = needed[n] && !(slot_filled_q[need_slot[n]] && slot_address_q[need_slot[n]] == need_address[n]);
    end
    pick = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (missing[n]) begin
        pick = 2'(n);
      end
    end
  end

  assign several = (missing & (missing - 4'd1)) != 4'd0;
  assign beat_first = (pixel_x_q[2:0] == 3'd0);
  assign go = pixel_valid_q && (!beat_first || credit);
  assign emit = go && !several;
  assign issue = go && (missing != 4'd0);
  assign advance = !pixel_valid_q || emit;
  assign clamp_event = emit && pixel_clamp_q;
  assign producer_done = emit && pixel_x_q == 5'd31 && pixel_y_q == 5'd31;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_filled_q <= '0;
    end else if (state_q == WARP_SETUP) begin
      slot_filled_q <= '0;
    end else if (issue) begin
      slot_filled_q[need_slot[pick]] <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      slot_address_q[need_slot[pick]] <= need_address[pick];
    end
  end

  // REQUEST STAGE
  logic       request_read_q;
  logic [1:0] request_slot_q;
  logic       request_pixel_q;
  logic       request_row_q;
  logic [3:0] request_column_q;
  logic [7:0] request_ax_q;
  logic [7:0] request_ay_q;
  logic       request_beat_last_q;
  logic       request_tile_last_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_read_q <= 1'b0;
      request_pixel_q <= 1'b0;
    end else begin
      request_read_q <= issue;
      request_pixel_q <= emit;
    end
  end

  always_ff @(posedge gclk) begin
    if (state_q == WARP_SETUP) begin
      ww_rd_buf <= tile_buf_q;
    end
    ww_rd_addr <= need_address[pick];
    request_slot_q <= need_slot[pick];
    request_row_q <= pixel_y0_q[0];
    request_column_q <= pixel_x0_q[3:0];
    request_ax_q <= pixel_ax_q;
    request_ay_q <= pixel_ay_q;
    request_beat_last_q <= (pixel_x_q[2:0] == 3'd7);
    request_tile_last_q <= (pixel_x_q == 5'd31 && pixel_y_q == 5'd31);
  end

  assign ww_rd_en = request_read_q;

  // RESAMPLING
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_tile_last;

  dme_warp_sample u_sample (
    .clk(gclk),
    .rst_n(rst_n),
    .read_valid(request_read_q),
    .read_slot(request_slot_q),
    .pixel_valid(request_pixel_q),
    .pixel_row(request_row_q),
    .pixel_column(request_column_q),
    .pixel_ax(request_ax_q),
    .pixel_ay(request_ay_q),
    .pixel_beat_last(request_beat_last_q),
    .pixel_tile_last(request_tile_last_q),
    .read_data(ww_rd_data),
    .window_done(window_done),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_tile_last(beat_tile_last)
  );

  assign tile_written = beat_tile_last;

  // OUTPUT QUEUE
  // A beat's place is reserved when its first pixel leaves the request stage, so the queue never
  // overflows and back-pressure on wr_ only holds the request stage. The head drives the port.
  logic [1:0]  reserved_q;
  logic        pop;
  logic [1:0]  count_q;
  logic [1:0]  kept;
  logic [63:0] tail_data_q [1:OUTPUT_DEPTH-1];
  logic [14:0] tail_tag_q [1:OUTPUT_DEPTH-1];

  assign pop = wr_valid && wr_ready;
  assign credit = (reserved_q < 2'(OUTPUT_DEPTH));
  assign kept = count_q - 2'(pop);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + 2'(emit && beat_first) - 2'(pop);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      wr_valid <= 1'b0;
      wr_data <= '0;
      wr_tag <= '0;
    end else if (!rst_early_n) begin
      count_q <= '0;
      wr_valid <= 1'b0;
      wr_data <= '0;
      wr_tag <= '0;
    end else begin
      count_q <= kept + 2'(beat_valid);
      wr_valid <= (kept + 2'(beat_valid)) != 2'd0;
      if (pop && count_q > 2'd1) begin
        wr_data <= tail_data_q[1];
        wr_tag <= {1'b1, tail_tag_q[1]};
      end else if (beat_valid && kept == 2'd0) begin
        wr_data <= beat_data;
        wr_tag <= {1'b1, tile_tag_q};
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 1; k < OUTPUT_DEPTH; k++) begin
      if (beat_valid && kept == 2'(k)) begin
        tail_data_q[k] <= beat_data;
        tail_tag_q[k] <= tile_tag_q;
      end else if (pop && k < OUTPUT_DEPTH - 1) begin
        tail_data_q[k] <= tail_data_q[k+1];
        tail_tag_q[k] <= tail_tag_q[k+1];
      end
    end
  end

  // ACTIVITY
  assign warp_busy = (state_q != WARP_IDLE) || (count_q != 2'd0);
  assign clock_enable = (state_q != WARP_IDLE) || (ww_full != 2'b00) || (count_q != 2'd0) || !rst_early_n
                        || err_drop || clamp_inc || (ww_release != 2'b00);

endmodule
