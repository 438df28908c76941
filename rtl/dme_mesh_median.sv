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

  assign engine_last = engine_busy && (engine_step == 3'd5);
  assign shift = (state == MEDIAN) && incoming_full && (!engine_busy || engine_last);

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

  // MEDIAN STAGE 0: CANDIDATES
  // Candidate i = 3 * row + column (west, middle, east) of the window.
  logic [1:0] engine_row;
  logic       engine_dy;

  assign engine_row = engine_step[2:1];
  assign engine_dy = engine_step[0];

  logic [8:0]         m1_ok;
  logic [8:0][15:0]   m1_value;
  logic [15:0]        m1_centre;
  logic               m1_centre_ok;
  logic               m1_valid;
  logic [1:0]         m1_row;
  logic               m1_dy;
  logic [4:0]         m1_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_ok <= '0;
    end else begin
      m1_valid <= engine_busy;
      for (int rr = 0; rr < 3; rr++) begin
        m1_ok[3*rr] <= west_exists && west_column[rr].quality_ok && (rr <= 32'(engine_row) + 1) && (rr + 1 >= 32'(engine_row));
        m1_ok[3*rr+1] <= middle_exists && middle_column[rr].quality_ok && (rr <= 32'(engine_row) + 1) && (rr + 1 >= 32'(engine_row));
        m1_ok[3*rr+2] <= east_exists && east_column[rr].quality_ok && (rr <= 32'(engine_row) + 1) && (rr + 1 >= 32'(engine_row));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int rr = 0; rr < 3; rr++) begin
      m1_value[3*rr] <= engine_dy ? west_column[rr].dy : west_column[rr].dx;
      m1_value[3*rr+1] <= engine_dy ? middle_column[rr].dy : middle_column[rr].dx;
      m1_value[3*rr+2] <= engine_dy ? east_column[rr].dy : east_column[rr].dx;
    end
    m1_centre <= engine_dy ? middle_column[engine_row].dy : middle_column[engine_row].dx;
    m1_centre_ok <= middle_column[engine_row].quality_ok;
    m1_row <= engine_row;
    m1_dy <= engine_dy;
    m1_column <= engine_column;
  end

  // MEDIAN STAGE 1: ORDER AND DISTANCE
  // ahead[i][j] is set when candidate j sorts ahead of candidate i (smaller, or equal with lower index).
  logic [8:0][8:0] m2_ahead;
  logic [8:0]      m2_near;
  logic [8:0]      m2_ok;
  logic            m2_centre_ok;
  logic            m2_valid;
  logic [1:0]      m2_row;
  logic            m2_dy;
  logic [4:0]      m2_column;

  logic [8:0][8:0] ahead;
  logic [8:0]      near;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 9; j++) begin
        if (j < i) begin
          ahead[i][j] = $signed(m1_value[j]) <= $signed(m1_value[i]);
        end else if (j > i) begin
          ahead[i][j] = $signed(m1_value[j]) < $signed(m1_value[i]);
        end else begin
          ahead[i][j] = 1'b0;
        end
      end
      near[i] = (18'($signed(m1_centre)) - 18'($signed(m1_value[i])) <= $signed({2'b00, outlier_max}))
             && (18'($signed(m1_value[i])) - 18'($signed(m1_centre)) <= $signed({2'b00, outlier_max}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_ahead <= ahead;
    m2_near <= near;
    m2_ok <= m1_ok;
    m2_centre_ok <= m1_centre_ok;
    m2_row <= m1_row;
    m2_dy <= m1_dy;
    m2_column <= m1_column;
  end

  // MEDIAN STAGE 2: RANK SELECT AND OUTLIER TEST
  logic [3:0] count;
  logic [3:0] target;
  logic [8:0] selected;
  logic       close;

  always_comb begin
    count = '0;
    for (int i = 0; i < 9; i++) begin
      count = count + {3'b000, m2_ok[i]};
    end
    target = (count - 4'd1) >> 1;
    close = 1'b0;
    for (int i = 0; i < 9; i++) begin
      logic [3:0] rank;
      rank = '0;
      for (int j = 0; j < 9; j++) begin
        rank = rank + {3'b000, m2_ok[j] & m2_ahead[i][j]};
      end
      selected[i] = m2_ok[i] && (rank == target);
      close = close | (selected[i] & m2_near[i]);
    end
  end

  logic [2:0][31:0] accepted_mask;
  logic             x_close;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_mask <= '0;
      x_close <= 1'b0;
    end else if (start) begin
      accepted_mask <= '0;
    end else if (m2_valid) begin
      if (!m2_dy) begin
        x_close <= close;
      end else begin
        accepted_mask[m2_row][m2_column] <= m2_centre_ok & x_close & close;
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

  assign item_mask = accepted_mask[item_row];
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
        a_addr <= {row_slot[item_row], nearest_column(item_mask, item_column)};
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
    issue_tag = '0;
    if (median_req) begin
      rd_req = 1'b1;
      rd_addr = {row_slot[read_row], read_column[4:0]};
      issue_tag.valid = rd_gnt;
      issue_tag.written = rd_written;
      issue_tag.row = read_row;
    end else begin
      rd_req = (state == LOAD) && a_valid && a_read;
      rd_addr = a_addr;
      if (a_issue) begin
        issue_tag = a_tag;
        issue_tag.written = rd_written;
      end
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

  assign median_finished = (read_column > lane_tiles) && !engine_busy && !m1_valid && !m2_valid;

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
