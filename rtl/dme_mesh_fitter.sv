// Mesh fitter with the raw-shift and fitted-mesh memories, the fit sequence and its node units.
module dme_mesh_fitter #(
  parameter int N_MESH_UNITS = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_early_n,
  input  logic            test_mode,

  // CONFIGURATION
  input  logic [11:0]     cfg_lambda,
  input  logic [6:0]      cfg_sweeps,
  input  logic [15:0]     cfg_quality_min,
  input  logic [15:0]     cfg_outlier_max,
  input  logic [5:0]      cfg_lane_tiles,

  // PEAK FITTER
  input  logic            rs_we,
  input  logic [9:0]      rs_row,
  input  logic [4:0]      rs_col,
  input  logic [47:0]     rs_data,
  input  logic            pf_busy,

  // ENGINE
  input  logic            row_start,
  input  logic [9:0]      row_start_row,

  // WARP
  output logic            fit_busy,
  output logic [9:0]      last_row_start,
  output logic            last_row_start_valid,
  input  logic            fm_rd_en,
  input  logic [7:0]      fm_rd_addr,
  output logic            fm_rd_gnt,
  output logic [31:0]     fm_rd_data,
  output logic [7:0][9:0] fm_slot_row,
  output logic [7:0]      fm_slot_valid,

  // STATUS
  output logic [9:0]      row_status_row,
  output logic            row_status_valid,

  // MESH NODES
  output logic            mn_valid,
  input  logic            mn_ready,
  output logic [47:0]     mn_data
);

  localparam int OWNED = (6 + N_MESH_UNITS - 1) / N_MESH_UNITS;
  localparam int IN_FLIGHT = (N_MESH_UNITS == 4) ? 2 : 1;
  localparam int STEP = (6 * IN_FLIGHT + N_MESH_UNITS - 1) / N_MESH_UNITS;
  localparam int RESULT_LATENCY = 6;

  // Rotations from the step of an update to the edge that takes its result, at most
  function automatic int result_steps();
    int most;
    most = 0;
    for (int p = 0; p < STEP; p++) begin
      int tap;
      int steps;
      tap = (STEP - 1 - ((p + RESULT_LATENCY) % STEP)) % STEP;
      steps = (p + RESULT_LATENCY + tap) / STEP;
      if (steps > most) begin
        most = steps;
      end
    end
    return most;
  endfunction

  // With two sweeps in flight the lag sweep trails by LAG columns and spills into the next
  // revolution, so the final revolution keeps the step rate until its last result is back.
  localparam int LAG = (IN_FLIGHT == 2) ? result_steps() + 2 : 0;
  localparam int DRAIN = LAG + result_steps();

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    SWEEP,
    FINISH
  } state_t;

  state_t state;

  // RS ROW SLOTS
  logic [7:0][31:0] slot_written;
  logic [7:0][9:0]  slot_row;
  logic [7:0]       slot_used;
  logic [7:0]       slot_complete;
  logic             new_row;

  assign new_row = !slot_used[rs_row[2:0]] || (slot_row[rs_row[2:0]] != rs_row);

  // A row is complete once a later row has started and the peak fitter has written the row's last raw shift.
  // Marking it at the row start itself would miss a row whose only tile is still in the peak fitter.
  logic       pending;
  logic [9:0] pending_row;
  logic [9:0] ended_row;
  logic [2:0] ended_slot;
  logic       row_ends;

  assign ended_row = pending_row - 10'd1;
  assign ended_slot = ended_row[2:0];
  assign row_ends = pending && !pf_busy && slot_used[ended_slot] && (slot_row[ended_slot] == ended_row) && !slot_complete[ended_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_written <= '0;
      slot_row <= '0;
      slot_used <= '0;
      slot_complete <= '0;
    end else begin
      if (row_ends) begin
        slot_complete[ended_slot] <= 1'b1;
      end
      if (rs_we) begin
        if (new_row) begin
          slot_used[rs_row[2:0]] <= 1'b1;
          slot_row[rs_row[2:0]] <= rs_row;
          slot_written[rs_row[2:0]] <= 32'd1 << rs_col;
          slot_complete[rs_row[2:0]] <= 1'b0;
        end else begin
          slot_written[rs_row[2:0]][rs_col] <= 1'b1;
        end
      end
    end
  end

  // ROW STARTS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row_start <= '0;
      last_row_start_valid <= 1'b0;
    end else if (row_start) begin
      last_row_start <= row_start_row;
      last_row_start_valid <= 1'b1;
    end
  end

  // FIT START
  // Deferred while five rows wait for mn_, or while the oldest waiting row is not one to four rows
  // before the row this fit commits, so that no waiting FM slot is overwritten.
  logic [2:0] mn_waiting;
  logic [9:0] mn_oldest_row;
  logic [9:0] commit_distance;
  logic       defer;
  logic       fit_start;
  logic       window_valid;

  assign commit_distance = pending_row - 10'd2 - mn_oldest_row;
  assign defer = (mn_waiting >= 3'd5) || ((mn_waiting != 3'd0) && ((commit_distance == 10'd0) || (commit_distance > 10'd4)));
  assign fit_start = (state == IDLE) && pending && !pf_busy && !defer && !row_ends;

  always_comb begin
    window_valid = 1'b1;
    for (int k = 0; k < 3; k++) begin
      logic [9:0] window_row;
      window_row = pending_row - 10'd3 + 10'(k);
      if (!slot_used[window_row[2:0]] || (slot_row[window_row[2:0]] != window_row) || !slot_complete[window_row[2:0]]) begin
        window_valid = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_row <= '0;
    end else if (row_start) begin
      pending <= 1'b1;
      pending_row <= row_start_row;
    end else if (fit_start) begin
      pending <= 1'b0;
    end
  end

  assign fit_busy = pending || (state != IDLE);

  // FIT CONSTANTS
  logic [9:0]       fit_row;
  logic [5:0]       lane_tiles;
  logic [11:0]      lambda;
  logic [6:0]       sweeps;
  logic [15:0]      quality_min;
  logic [15:0]      outlier_max;
  logic [2:0][2:0]  row_slot;
  logic             previous_ok;
  logic             previous_ran;
  logic [9:0]       previous_row;
  logic             rings_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_row <= '0;
      lane_tiles <= 6'd32;
      lambda <= '0;
      sweeps <= '0;
      quality_min <= '0;
      outlier_max <= '0;
      row_slot <= '0;
      previous_ok <= 1'b0;
    end else if (fit_start) begin
      fit_row <= pending_row;
      lane_tiles <= cfg_lane_tiles;
      lambda <= cfg_lambda;
      sweeps <= cfg_sweeps;
      quality_min <= cfg_quality_min;
      outlier_max <= cfg_outlier_max;
      for (int k = 0; k < 3; k++) begin
        row_slot[k] <= 3'(pending_row - 10'd3 + 10'(k));
      end
      previous_ok <= previous_ran && (pending_row - previous_row == 10'd1);
    end
  end

  // WEIGHTS
  // w = ((4096 - lambda) * M[nn] + 32768) >> 16 for an accepted node, the lambda = 0 values otherwise.
  logic [12:0]      complement;
  logic [12:0]      third;
  logic [12:0]      third_next;
  logic [3:0][12:0] weight_accepted;
  logic [3:0][12:0] weight_rejected;

  assign third_next = 13'((29'(complement) * 29'd21845 + 29'd32768) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complement <= 13'd4096;
      third <= 13'd1365;
    end else begin
      complement <= 13'd4096 - 13'(lambda);
      third <= third_next;
    end
  end

  assign weight_accepted[0] = complement;
  assign weight_accepted[1] = 13'((14'(complement) + 14'd1) >> 1);
  assign weight_accepted[2] = third;
  assign weight_accepted[3] = 13'((14'(complement) + 14'd2) >> 2);
  assign weight_rejected[0] = 13'd4096;
  assign weight_rejected[1] = 13'd2048;
  assign weight_rejected[2] = 13'd1365;
  assign weight_rejected[3] = 13'd1024;

  // MEDIAN AND LOAD PASSES
  logic             median_rd_req;
  logic [7:0]       median_rd_addr;
  logic             median_rd_gnt;
  logic             median_rd_written;
  logic [47:0]      rs_rdata;
  logic             load_valid;
  logic             load_last;
  logic             load_in_lane;
  logic [2:0][31:0] load_word;
  logic [2:0]       load_accepted;
  logic [2:0]       load_empty;

  assign median_rd_gnt = median_rd_req && !rs_we;
  assign median_rd_written = slot_written[median_rd_addr[7:5]][median_rd_addr[4:0]];

  dme_mesh_median u_median (
    .clk(clk),
    .rst_n(rst_n),
    .start(fit_start && window_valid),
    .quality_min(quality_min),
    .outlier_max(outlier_max),
    .lane_tiles(lane_tiles),
    .row_slot(row_slot),
    .rd_req(median_rd_req),
    .rd_addr(median_rd_addr),
    .rd_gnt(median_rd_gnt),
    .rd_written(median_rd_written),
    .rd_data(rs_rdata),
    .load_valid(load_valid),
    .load_last(load_last),
    .load_in_lane(load_in_lane),
    .load_word(load_word),
    .load_accepted(load_accepted),
    .load_empty(load_empty)
  );

  // RS MEMORY
  // A peak-fitter write always takes the port; the fit's read waits for the next free cycle.
  dme_sram_256x48 u_rs (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(rs_we || median_rd_req),
    .req_we(rs_we),
    .req_addr(rs_we ? {rs_row[2:0], rs_col} : median_rd_addr),
    .req_wdata(rs_data),
    .rdata(rs_rdata)
  );

  // SWEEP SEQUENCE
  // A revolution of 32 column steps runs IN_FLIGHT sweeps. sweeps_left counts the sweeps not yet
  // started, and spill marks a lag sweep that still has its last LAG columns to do.
  logic [2:0] phase;
  logic [4:0] column;
  logic [6:0] sweeps_left;
  logic       spill;
  logic       lead_issue;
  logic       lag_issue;
  logic       step_end;
  logic       draining;
  logic       rotate_step;
  logic       rotate_fast;
  logic       ring_shift;
  logic       ring_load;
  logic [5:0][15:0] head_all;

  assign step_end = (phase == 3'(STEP - 1));
  assign draining = ({1'b0, column} < 6'(DRAIN));
  assign rotate_step = step_end && ((state == SWEEP) || ((state == FINISH) && draining));
  assign rotate_fast = (state == FINISH) && !draining;
  assign ring_load = (state == PREPARE) && load_valid;
  assign ring_shift = ring_load || rotate_step || rotate_fast;
  assign lead_issue = (state == SWEEP);
  assign lag_issue = (IN_FLIGHT == 2) && (((state == SWEEP) && ({1'b0, column} >= 6'(LAG)) && (sweeps_left >= 7'd2))
                                          || (((state == SWEEP) || (state == FINISH)) && spill && ({1'b0, column} < 6'(LAG))));

  logic       commit_we;
  logic [7:0] commit_addr;
  logic [31:0] commit_data;
  logic [9:0] commit_row;

  assign commit_row = fit_row - 10'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      phase <= '0;
      column <= '0;
      sweeps_left <= '0;
      spill <= 1'b0;
      previous_ran <= 1'b0;
      previous_row <= '0;
      rings_loaded <= 1'b0;
      fm_slot_row <= '0;
      fm_slot_valid <= '0;
      row_status_row <= '0;
      row_status_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          phase <= '0;
          column <= '0;
          if (fit_start) begin
            if (window_valid) begin
              state <= PREPARE;
            end else begin
              previous_ran <= 1'b0;
            end
          end
        end
        PREPARE: begin
          sweeps_left <= sweeps;
          spill <= 1'b0;
          if (load_valid && load_last) begin
            rings_loaded <= 1'b1;
            fm_slot_valid[commit_row[2:0]] <= 1'b0;
            state <= (sweeps == 7'd0) ? FINISH : SWEEP;
          end
        end
        SWEEP: begin
          phase <= step_end ? 3'd0 : phase + 3'd1;
          if (step_end) begin
            column <= column + 5'd1;
            if (column == 5'd31) begin
              spill <= (IN_FLIGHT == 2) && (sweeps_left >= 7'd2);
              if (sweeps_left <= 7'(IN_FLIGHT)) begin
                sweeps_left <= 7'd0;
                state <= FINISH;
              end else begin
                sweeps_left <= sweeps_left - 7'(IN_FLIGHT);
              end
            end
          end
        end
        default: begin
          phase <= step_end ? 3'd0 : phase + 3'd1;
          if (ring_shift) begin
            column <= column + 5'd1;
            if (column == 5'd31) begin
              state <= IDLE;
              fm_slot_row[commit_row[2:0]] <= commit_row;
              fm_slot_valid[commit_row[2:0]] <= 1'b1;
              row_status_row <= commit_row;
              row_status_valid <= 1'b1;
              previous_ran <= 1'b1;
              previous_row <= fit_row;
            end
          end
        end
      endcase
    end
  end

  // START VALUES
  // A row without an accepted node restarts from the previous fit's next row (row 2 from itself).
  // Columns outside the lane keep their value, zero until the first load after reset.
  logic [5:0][15:0] load_mesh;
  logic [5:0][16:0] load_data;

  always_comb begin
    for (int l = 0; l < 6; l++) begin
      logic [15:0] word;
      logic [15:0] kept;
      int r;
      int source;
      r = l % 3;
      source = 3 * (l / 3) + ((r == 2) ? 2 : r + 1);
      word = (l < 3) ? load_word[r][31:16] : load_word[r][15:0];
      kept = rings_loaded ? head_all[l] : 16'd0;
      if (!load_in_lane) begin
        load_mesh[l] = kept;
      end else if (!load_empty[r]) begin
        load_mesh[l] = word;
      end else if (previous_ok) begin
        load_mesh[l] = head_all[source];
      end else begin
        load_mesh[l] = 16'd0;
      end
      load_data[l] = {load_accepted[r], load_accepted[r] ? word : 16'd0};
    end
  end

  // NODE UNITS
  logic [N_MESH_UNITS-1:0][OWNED-1:0][15:0] unit_mesh_head;
  logic [N_MESH_UNITS-1:0][OWNED-1:0][15:0] unit_mesh_next;
  logic [N_MESH_UNITS-1:0][OWNED-1:0][16:0] unit_data_head;
  logic [N_MESH_UNITS-1:0][OWNED-1:0][15:0] unit_mesh_lag;
  logic [N_MESH_UNITS-1:0][OWNED-1:0][15:0] unit_mesh_lag_next;
  logic [N_MESH_UNITS-1:0][OWNED-1:0][16:0] unit_data_lag;
  logic [N_MESH_UNITS-1:0][STEP-1:0][15:0]  result_all;
  logic [N_MESH_UNITS-1:0][STEP-1:0]        result_valid_all;
  logic [5:0][15:0] mesh_next;
  logic [5:0][16:0] data_head;
  logic [5:0][15:0] mesh_lag;
  logic [5:0][15:0] mesh_lag_next;
  logic [5:0][16:0] data_lag;

  for (genvar u = 0; u < N_MESH_UNITS; u++) begin : g_unit
    dme_mesh_unit #(
      .N_MESH_UNITS(N_MESH_UNITS),
      .UNIT(u)
    ) u_unit (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .active((state == SWEEP) || (state == FINISH)),
      .ring_shift(ring_shift),
      .ring_load(ring_load),
      .ring_writeback(rotate_step),
      .lead_issue(lead_issue),
      .lag_issue(lag_issue),
      .phase(phase),
      .column(column),
      .lag_column(5'(column - 5'(LAG))),
      .lane_tiles(lane_tiles),
      .lambda(lambda),
      .weight_accepted(weight_accepted),
      .weight_rejected(weight_rejected),
      .load_mesh(load_mesh),
      .load_data(load_data),
      .mesh_head(head_all),
      .mesh_next(mesh_next),
      .data_head(data_head),
      .mesh_lag(mesh_lag),
      .mesh_lag_next(mesh_lag_next),
      .data_lag(data_lag),
      .result_all(result_all),
      .result_valid_all(result_valid_all),
      .own_mesh_head(unit_mesh_head[u]),
      .own_mesh_next(unit_mesh_next[u]),
      .own_data_head(unit_data_head[u]),
      .own_mesh_lag(unit_mesh_lag[u]),
      .own_mesh_lag_next(unit_mesh_lag_next[u]),
      .own_data_lag(unit_data_lag[u]),
      .result(result_all[u]),
      .result_valid(result_valid_all[u])
    );
  end

  for (genvar l = 0; l < 6; l++) begin : g_line
    assign head_all[l] = unit_mesh_head[l % N_MESH_UNITS][l / N_MESH_UNITS];
    assign mesh_next[l] = unit_mesh_next[l % N_MESH_UNITS][l / N_MESH_UNITS];
    assign data_head[l] = unit_data_head[l % N_MESH_UNITS][l / N_MESH_UNITS];
    assign mesh_lag[l] = unit_mesh_lag[l % N_MESH_UNITS][l / N_MESH_UNITS];
    assign mesh_lag_next[l] = unit_mesh_lag_next[l % N_MESH_UNITS][l / N_MESH_UNITS];
    assign data_lag[l] = unit_data_lag[l % N_MESH_UNITS][l / N_MESH_UNITS];
  end

  // COMMIT
  // Row 1 leaves the ring heads on the final revolution, one FM write a rotation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_we <= 1'b0;
      commit_addr <= '0;
      commit_data <= '0;
    end else begin
      commit_we <= (state == FINISH) && ring_shift && ({1'b0, column} < lane_tiles);
      commit_addr <= {commit_row[2:0], column};
      commit_data <= {head_all[1], head_all[4]};
    end
  end

  // FM MEMORY
  // The commit write goes first, then a warp read, then the mn_ reader.
  logic       mn_rd_en;
  logic [7:0] mn_rd_addr;
  logic       mn_rd_gnt;

  assign fm_rd_gnt = fm_rd_en && !commit_we;
  assign mn_rd_gnt = mn_rd_en && !commit_we && !fm_rd_en;

  dme_sram_256x32 u_fm (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(commit_we || fm_rd_en || mn_rd_en),
    .req_we(commit_we),
    .req_addr(commit_we ? commit_addr : (fm_rd_en ? fm_rd_addr : mn_rd_addr)),
    .req_wdata(commit_data),
    .rdata(fm_rd_data)
  );

  // MESH-NODE READER
  dme_mn_reader u_mn_reader (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .push((state == FINISH) && ring_shift && (column == 5'd31)),
    .push_row(commit_row),
    .push_lane(lane_tiles),
    .waiting(mn_waiting),
    .oldest_row(mn_oldest_row),
    .rd_en(mn_rd_en),
    .rd_addr(mn_rd_addr),
    .rd_gnt(mn_rd_gnt),
    .rd_data(fm_rd_data),
    .mn_valid(mn_valid),
    .mn_ready(mn_ready),
    .mn_data(mn_data)
  );

endmodule
