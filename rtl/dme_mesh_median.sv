// Quality and median rejection over three rows of raw shifts, then the start values of the relaxation.
module dme_mesh_median (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,

  // FIT CONSTANTS
  input  logic [15:0]      quality_min,
  input  logic [15:0]      outlier_max,
  input  logic [5:0]       lane_tiles,
  input  logic [2:0][2:0]  row_slot,

  // RS READ
  output logic             rd_req,
  output logic [7:0]       rd_addr,
  input  logic             rd_gnt,
  input  logic             rd_written,
  input  logic [47:0]      rd_data,

  // START VALUES, ONE COLUMN A STROBE
  output logic             load_valid,
  output logic             load_last,
  output logic             load_in_lane,
  output logic [2:0][31:0] load_word,
  output logic [2:0]       load_accepted,
  output logic [2:0]       load_empty
);

  typedef enum logic [1:0] {
    IDLE,
    MEDIAN,
    LOAD
  } state_t;

  state_t state;

  // Entry of the column window: {dx, dy, quality accepted}
  typedef struct packed {
    logic [15:0] dx;
    logic [15:0] dy;
    logic        quality_ok;
  } node_t;

  // NEAREST ACCEPTED COLUMN
  // Ties go west because the west distance is tested first.
  function automatic logic [4:0] nearest_column(logic [31:0] mask, logic [4:0] column);
    logic [4:0] west;
    logic [4:0] east;
    logic       west_found;
    logic       east_found;
    west = 5'd0;
    east = 5'd0;
    west_found = 1'b0;
    east_found = 1'b0;
    for (int i = 0; i < 32; i++) begin
      if (mask[i] && 5'(i) <= column) begin
        west = 5'(i);
        west_found = 1'b1;
      end
    end
    for (int i = 31; i >= 0; i--) begin
      if (mask[i] && 5'(i) >= column) begin
        east = 5'(i);
        east_found = 1'b1;
      end
    end
    if (!west_found) begin
      return east;
    end else if (!east_found) begin
      return west;
    end else if (column - west <= east - column) begin
      return west;
    end else begin
      return east;
    end
  endfunction

  function automatic logic [2:0] slot_of(logic [1:0] row);
    if (row == 2'd2) begin
      return row_slot[2];
    end else if (row == 2'd1) begin
      return row_slot[1];
    end else begin
      return row_slot[0];
    end
  endfunction

  // RETURN TAGS
  // A granted read returns in rd_data three cycles later; the tag rides alongside.
  typedef struct packed {
    logic       valid;
    logic       load_pass;
    logic       read;
    logic       written;
    logic [1:0] row;
    logic       accepted;
    logic       empty;
    logic       in_lane;
    logic       last;
  } tag_t;

  tag_t issue_tag;
  tag_t [2:0] tag_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe <= '0;
    end else begin
      tag_pipe[0] <= issue_tag;
      tag_pipe[1] <= tag_pipe[0];
      tag_pipe[2] <= tag_pipe[1];
    end
  end

  tag_t  returned;
  node_t returned_node;

  assign returned = tag_pipe[2];
  assign returned_node.dx = returned.written ? rd_data[47:32] : 16'd0;
  assign returned_node.dy = returned.written ? rd_data[31:16] : 16'd0;
  assign returned_node.quality_ok = (returned.written ? rd_data[15:0] : 16'd0) >= quality_min;

  // MEDIAN PASS: READS
  // Column j is read into the incoming column, then shifted into the window (west, middle, east).
  // A virtual column j = L, which does not exist, closes the lane.
  logic [5:0] read_column;
  logic [1:0] read_row;
  logic       column_issued;
  logic       incoming_full;
  logic       incoming_exists;
  node_t [2:0] incoming;
  logic       median_req;
  logic       median_gnt;

  assign median_req = (state == MEDIAN) && (read_column < lane_tiles) && !column_issued;
  assign median_gnt = median_req && rd_gnt;

  // COLUMN WINDOW
  node_t [2:0] west_column;
  node_t [2:0] middle_column;
  node_t [2:0] east_column;
  logic        west_exists;
  logic        middle_exists;
  logic        east_exists;

  // MEDIAN ISSUE
  // Six medians a column, (row, component) in the order (0,x) (0,y) (1,x) (1,y) (2,x) (2,y).
  logic       engine_busy;
  logic [2:0] engine_step;
  logic [4:0] engine_column;
  logic       engine_last;
  logic       shift;
  logic       order_valid;

  // The next shift waits for the rank select of the last median, whose value is picked from the
  // window in the cycle of the shift.
  assign engine_last = engine_busy && (engine_step == 3'd5);
  assign shift = (state == MEDIAN) && incoming_full && !engine_busy && !order_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_column <= '0;
      read_row <= '0;
      column_issued <= 1'b0;
      incoming_full <= 1'b0;
      incoming_exists <= 1'b0;
      west_exists <= 1'b0;
      middle_exists <= 1'b0;
      east_exists <= 1'b0;
      engine_busy <= 1'b0;
      engine_step <= '0;
      engine_column <= '0;
    end else if (start) begin
      read_column <= '0;
      read_row <= '0;
      column_issued <= 1'b0;
      incoming_full <= 1'b0;
      incoming_exists <= 1'b0;
      west_exists <= 1'b0;
      middle_exists <= 1'b0;
      east_exists <= 1'b0;
      engine_busy <= 1'b0;
      engine_step <= '0;
    end else begin
      if (median_gnt) begin
        if (read_row == 2'd2) begin
          read_row <= 2'd0;
          column_issued <= 1'b1;
        end else begin
          read_row <= read_row + 2'd1;
        end
      end

      if (returned.valid && !returned.load_pass && returned.row == 2'd2) begin
        incoming_full <= 1'b1;
        incoming_exists <= 1'b1;
      end else if (state == MEDIAN && read_column == lane_tiles && !incoming_full) begin
        incoming_full <= 1'b1;
        incoming_exists <= 1'b0;
      end

      if (engine_busy) begin
        engine_step <= engine_step + 3'd1;
        if (engine_last) begin
          engine_busy <= 1'b0;
        end
      end

      if (shift) begin
        west_exists <= middle_exists;
        middle_exists <= east_exists;
        east_exists <= incoming_exists;
        incoming_full <= 1'b0;
        column_issued <= 1'b0;
        read_column <= read_column + 6'd1;
        if (east_exists) begin
          engine_busy <= 1'b1;
          engine_step <= 3'd0;
          engine_column <= 5'(read_column - 6'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned.valid && !returned.load_pass) begin
      incoming[returned.row] <= returned_node;
    end
    if (shift) begin
      west_column <= middle_column;
      middle_column <= east_column;
      east_column <= incoming;
    end
  end

  // CANDIDATES
  // Candidate i = 3 * row + column (west, middle, east) of the window. The window holds still until
  // the last median of its column has picked its value, so no stage keeps a copy of the values.
  logic [1:0]       engine_row;
  logic             engine_dy;
  logic [8:0][15:0] window_dx;
  logic [8:0][15:0] window_dy;
  logic [8:0]       window_ok;

  assign engine_row = engine_step[2:1];
  assign engine_dy = engine_step[0];

  for (genvar rr = 0; rr < 3; rr++) begin : g_window_row
    assign window_dx[3*rr] = west_column[rr].dx;
    assign window_dx[3*rr+1] = middle_column[rr].dx;
    assign window_dx[3*rr+2] = east_column[rr].dx;
    assign window_dy[3*rr] = west_column[rr].dy;
    assign window_dy[3*rr+1] = middle_column[rr].dy;
    assign window_dy[3*rr+2] = east_column[rr].dy;
    assign window_ok[3*rr] = west_exists && west_column[rr].quality_ok;
    assign window_ok[3*rr+1] = middle_exists && middle_column[rr].quality_ok;
    assign window_ok[3*rr+2] = east_exists && east_column[rr].quality_ok;
  end

  // Row selects of the three-entry arrays; row 3 never occurs
  function automatic logic [15:0] row_pick(logic [2:0][15:0] values, logic [1:0] row);
    if (row == 2'd2) begin
      return values[2];
    end else if (row == 2'd1) begin
      return values[1];
    end else begin
      return values[0];
    end
  endfunction

  // Index of the pair (a, b), a < b, in the order matrix
  function automatic int pair_index(int a, int b);
    return a * 9 - (a * (a + 1)) / 2 + (b - a - 1);
  endfunction

  // MEDIAN STAGE 1: ORDER
  logic [8:0][15:0] engine_values;
  logic [8:0]       engine_ok;
  logic [35:0]      order_le;
  logic [8:0]       order_ok;
  logic [1:0]       order_row;
  logic             order_dy;
  logic [4:0]       order_column;

  always_comb begin
    engine_values = engine_dy ? window_dy : window_dx;
    for (int i = 0; i < 9; i++) begin
      engine_ok[i] = window_ok[i] && (i / 3 <= 32'(engine_row) + 1) && (i / 3 + 1 >= 32'(engine_row));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= engine_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 9; a++) begin
      for (int b = a + 1; b < 9; b++) begin
        order_le[pair_index(a, b)] <= $signed(engine_values[a]) <= $signed(engine_values[b]);
      end
    end
    order_ok <= engine_ok;
    order_row <= engine_row;
    order_dy <= engine_dy;
    order_column <= engine_column;
  end

  // MEDIAN STAGE 2: RANK SELECT
  // Candidate j sorts ahead of candidate i when it is smaller, or equal with the lower index.
  logic [3:0] count;
  logic [3:0] target;
  logic [8:0] selected;
  logic [8:0] pick_selected;
  logic       pick_valid;
  logic [1:0] pick_row;
  logic       pick_dy;
  logic [4:0] pick_column;

  always_comb begin
    count = '0;
    for (int i = 0; i < 9; i++) begin
      count = count + {3'b000, order_ok[i]};
    end
    target = (count - 4'd1) >> 1;
    for (int i = 0; i < 9; i++) begin
      logic [3:0] rank;
      rank = '0;
      for (int j = 0; j < 9; j++) begin
        if (j < i) begin
          rank = rank + {3'b000, order_ok[j] & order_le[pair_index(j, i)]};
        end else if (j > i) begin
          rank = rank + {3'b000, order_ok[j] & !order_le[pair_index(i, j)]};
        end
      end
      selected[i] = order_ok[i] && (rank == target);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_selected <= selected;
    pick_row <= order_row;
    pick_dy <= order_dy;
    pick_column <= order_column;
  end

  // MEDIAN STAGE 3: OUTLIER TEST
  // No candidate is selected when none passed the quality test, and the node is then rejected.
  logic [15:0] median;
  logic [15:0] centre;
  logic        centre_ok;
  logic        close;
  logic        test_close;
  logic        test_centre_ok;
  logic        test_valid;
  logic [1:0]  test_row;
  logic        test_dy;
  logic [4:0]  test_column;

  always_comb begin
    median = '0;
    for (int i = 0; i < 9; i++) begin
      median = median | ((pick_dy ? window_dy[i] : window_dx[i]) & {16{pick_selected[i]}});
    end
    if (pick_dy) begin
      centre = row_pick({middle_column[2].dy, middle_column[1].dy, middle_column[0].dy}, pick_row);
    end else begin
      centre = row_pick({middle_column[2].dx, middle_column[1].dx, middle_column[0].dx}, pick_row);
    end
    if (pick_row == 2'd2) begin
      centre_ok = middle_column[2].quality_ok;
    end else if (pick_row == 2'd1) begin
      centre_ok = middle_column[1].quality_ok;
    end else begin
      centre_ok = middle_column[0].quality_ok;
    end
    close = (pick_selected != 9'd0)
         && (18'($signed(centre)) - 18'($signed(median)) <= $signed({2'b00, outlier_max}))
         && (18'($signed(median)) - 18'($signed(centre)) <= $signed({2'b00, outlier_max}));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    test_close <= close;
    test_centre_ok <= centre_ok;
    test_row <= pick_row;
    test_dy <= pick_dy;
    test_column <= pick_column;
  end

  logic [2:0][31:0] accepted_mask;
  logic             x_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_mask <= '0;
      x_close <= 1'b0;
    end else if (start) begin
      accepted_mask <= '0;
    end else if (test_valid) begin
      if (!test_dy) begin
        x_close <= test_close;
      end else begin
        accepted_mask[test_row][test_column] <= test_centre_ok & x_close & test_close;
      end
    end
  end

  // LOAD PASS
  // Items (row, column) for every ring column 0..31. An in-lane node of a row with an accepted node
  // reads its nearest accepted raw shift, the others read nothing.
  logic [1:0] item_row;
  logic [4:0] item_column;
  logic       item_done;

  logic       a_valid;
  logic       a_read;
  logic [7:0] a_addr;
  tag_t       a_tag;
  logic       a_issue;
  logic       a_take;

  logic [31:0] item_mask;
  logic        item_in_lane;

  assign item_mask = (item_row == 2'd2) ? accepted_mask[2] : ((item_row == 2'd1) ? accepted_mask[1] : accepted_mask[0]);
  assign item_in_lane = ({1'b0, item_column} < lane_tiles);
  assign a_issue = a_valid && (!a_read || rd_gnt);
  assign a_take = (state == LOAD) && !item_done && (!a_valid || a_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_read <= 1'b0;
      a_addr <= '0;
      a_tag <= '0;
      item_row <= '0;
      item_column <= '0;
      item_done <= 1'b0;
    end else if (start) begin
      a_valid <= 1'b0;
      item_row <= '0;
      item_column <= '0;
      item_done <= 1'b0;
    end else begin
      if (a_take) begin
        a_valid <= 1'b1;
        a_read <= item_in_lane && (item_mask != 32'd0);
        a_addr <= {slot_of(item_row), nearest_column(item_mask, item_column)};
        a_tag.valid <= 1'b1;
        a_tag.load_pass <= 1'b1;
        a_tag.read <= item_in_lane && (item_mask != 32'd0);
        a_tag.written <= 1'b0;
        a_tag.row <= item_row;
        a_tag.accepted <= item_mask[item_column];
        a_tag.empty <= (item_mask == 32'd0);
        a_tag.in_lane <= item_in_lane;
        a_tag.last <= (item_row == 2'd2) && (item_column == 5'd31);
        if (item_row == 2'd2) begin
          item_row <= 2'd0;
          item_column <= item_column + 5'd1;
          if (item_column == 5'd31) begin
            item_done <= 1'b1;
          end
        end else begin
          item_row <= item_row + 2'd1;
        end
      end else if (a_issue) begin
        a_valid <= 1'b0;
      end
    end
  end

  // RS REQUEST
  always_comb begin
    if (median_req) begin
      rd_req = 1'b1;
      rd_addr = {slot_of(read_row), read_column[4:0]};
    end else begin
      rd_req = (state == LOAD) && a_valid && a_read;
      rd_addr = a_addr;
    end
  end

  always_comb begin
    issue_tag = '0;
    if (median_req) begin
      issue_tag.valid = rd_gnt;
      issue_tag.written = rd_written;
      issue_tag.row = read_row;
    end else if (a_issue) begin
      issue_tag = a_tag;
      issue_tag.written = rd_written;
    end
  end

  // START VALUE OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_last <= 1'b0;
      load_in_lane <= 1'b0;
      load_accepted <= '0;
      load_empty <= '0;
    end else begin
      load_valid <= returned.valid && returned.load_pass && (returned.row == 2'd2);
      if (returned.valid && returned.load_pass) begin
        load_accepted[returned.row] <= returned.accepted;
        load_empty[returned.row] <= returned.empty;
        if (returned.row == 2'd2) begin
          load_last <= returned.last;
          load_in_lane <= returned.in_lane;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (returned.valid && returned.load_pass) begin
      load_word[returned.row] <= (returned.read && returned.written) ? rd_data[47:16] : 32'd0;
    end
  end

  // SEQUENCE
  logic median_finished;

  assign median_finished = (read_column > lane_tiles) && !engine_busy && !order_valid && !pick_valid && !test_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (start) begin
      state <= MEDIAN;
    end else begin
      case (state)
        MEDIAN: begin
          if (median_finished) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_valid && load_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
