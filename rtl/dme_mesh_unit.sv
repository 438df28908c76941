// Mesh node unit holding its lines of the three-row mesh and updating one node component a cycle.
module dme_mesh_unit #(
  parameter int N_MESH_UNITS = 2,
  parameter int UNIT = 0,
  localparam int OWNED = (6 + N_MESH_UNITS - 1) / N_MESH_UNITS,
  localparam int IN_FLIGHT = (N_MESH_UNITS == 4) ? 2 : 1,
  localparam int STEP = (6 * IN_FLIGHT + N_MESH_UNITS - 1) / N_MESH_UNITS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // SEQUENCING
  input  logic                  active,
  input  logic                  ring_shift,
  input  logic                  ring_load,
  input  logic                  ring_writeback,
  input  logic                  lead_issue,
  input  logic                  lag_issue,
  input  logic [2:0]            phase,
  input  logic [4:0]            column,
  input  logic [4:0]            lag_column,

  // FIT CONSTANTS
  input  logic [5:0]            lane_tiles,
  input  logic [11:0]           lambda,
  input  logic [3:0][12:0]      weight_accepted,  // by neighbour count - 1
  input  logic [3:0][12:0]      weight_rejected,

  // START VALUES
  input  logic [5:0][15:0]      load_mesh,
  input  logic [5:0][16:0]      load_data,        // {accepted, d if accepted}

  // VIEWS OF ALL LINES
  input  logic [5:0][15:0]      mesh_head,
  input  logic [5:0][15:0]      mesh_next,
  input  logic [5:0][16:0]      data_head,
  input  logic [5:0][15:0]      mesh_lag,
  input  logic [5:0][15:0]      mesh_lag_next,
  input  logic [5:0][16:0]      data_lag,
  input  logic [N_MESH_UNITS-1:0][STEP-1:0][15:0] result_all,
  input  logic [N_MESH_UNITS-1:0][STEP-1:0]       result_valid_all,

  // VIEWS OF OWN LINES AND RESULTS
  output logic [OWNED-1:0][15:0] own_mesh_head,
  output logic [OWNED-1:0][15:0] own_mesh_next,
  output logic [OWNED-1:0][16:0] own_data_head,
  output logic [OWNED-1:0][15:0] own_mesh_lag,
  output logic [OWNED-1:0][15:0] own_mesh_lag_next,
  output logic [OWNED-1:0][16:0] own_data_lag,
  output logic [STEP-1:0][15:0]  result,
  output logic [STEP-1:0]        result_valid
);

  // Line l (row l % 3, component l / 3) lives on unit l % N_MESH_UNITS. Every column step of STEP
  // cycles updates each line once per sweep in flight, and the rings rotate at its last cycle.
  // Virtual line v runs on unit v % N_MESH_UNITS in phase v / N_MESH_UNITS; v < 6 is the lead
  // sweep at the ring head, v >= 6 the lag sweep, which trails it by LAG columns.
  localparam int RESULT_LATENCY = 6;

  // Tap of the result chain that holds a phase's result at a rotation edge
  function automatic int result_tap(int line_phase);
    return (STEP - 1 - ((line_phase + RESULT_LATENCY) % STEP)) % STEP;
  endfunction

  // Rotations from the step of an update to the edge that takes its result
  function automatic int result_steps(int line_phase);
    return (line_phase + RESULT_LATENCY + result_tap(line_phase)) / STEP;
  endfunction

  // The lag sweep reads its east neighbour only after the lead's result for it is back in the ring
  function automatic int lag_columns();
    int most;
    most = 0;
    for (int p = 0; p < STEP; p++) begin
      if (result_steps(p) > most) begin
        most = result_steps(p);
      end
    end
    return most + 2;
  endfunction

  localparam int LAG = lag_columns();

  // CLOCK GATES
  logic pipe_clk;
  logic ring_clk;

  dme_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(active),
    .test_mode(test_mode),
    .gclk(pipe_clk)
  );

  dme_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_shift),
    .test_mode(test_mode),
    .gclk(ring_clk)
  );

  // OWN LINES
  for (genvar q = 0; q < OWNED; q++) begin : g_owned
    localparam int LINE = q * N_MESH_UNITS + UNIT;

    if (LINE < 6) begin : g_ring
      localparam int LEAD_TAP = result_tap(q);
      localparam int LEAD_ENTRY = 31 - result_steps(q);
      localparam int LAG_UNIT = (LINE + 6) % N_MESH_UNITS;
      localparam int LAG_PHASE = (LINE + 6) / N_MESH_UNITS;
      localparam int LAG_TAP = result_tap(LAG_PHASE);
      localparam int LAG_ENTRY = 31 - LAG - result_steps(LAG_PHASE);

      logic [15:0] mesh_ring [32];
      logic [16:0] data_ring [32];
      logic        lead_writeback;
      logic        lag_writeback;

      assign lead_writeback = ring_writeback & result_valid_all[UNIT][LEAD_TAP];
      assign lag_writeback = (IN_FLIGHT == 2) & ring_writeback & result_valid_all[LAG_UNIT][LAG_TAP];

      // MESH RING
      // Every rotation moves column c+1 to the head. A finished result re-enters at the entry that
      // its column has reached by then, so the views always hold the values their readers expect.
      always_ff @(posedge ring_clk) begin
        for (int i = 0; i < 31; i++) begin
          if (i == LEAD_ENTRY && lead_writeback) begin
            mesh_ring[i] <= result_all[UNIT][LEAD_TAP];
          end else if (i == LAG_ENTRY && lag_writeback) begin
            mesh_ring[i] <= result_all[LAG_UNIT][LAG_TAP];
          end else begin
            mesh_ring[i] <= mesh_ring[i+1];
          end
        end
        if (LEAD_ENTRY == 31 && lead_writeback) begin
          mesh_ring[31] <= result_all[UNIT][LEAD_TAP];
        end else if (ring_load) begin
          mesh_ring[31] <= load_mesh[LINE];
        end else begin
          mesh_ring[31] <= mesh_ring[0];
        end
      end

      // DATA RING
      always_ff @(posedge ring_clk) begin
        for (int i = 0; i < 31; i++) begin
          data_ring[i] <= data_ring[i+1];
        end
        if (ring_load) begin
          data_ring[31] <= load_data[LINE];
        end else begin
          data_ring[31] <= data_ring[0];
        end
      end

      assign own_mesh_head[q] = mesh_ring[0];
      assign own_mesh_next[q] = mesh_ring[1];
      assign own_data_head[q] = data_ring[0];
      if (IN_FLIGHT == 2) begin : g_lag_view
        assign own_mesh_lag[q] = mesh_ring[32-LAG];
        assign own_mesh_lag_next[q] = mesh_ring[33-LAG];
        assign own_data_lag[q] = data_ring[32-LAG];
      end else begin : g_no_lag_view
        assign own_mesh_lag[q] = 16'd0;
        assign own_mesh_lag_next[q] = 16'd0;
        assign own_data_lag[q] = 17'd0;
      end
    end else begin : g_absent
      assign own_mesh_head[q] = 16'd0;
      assign own_mesh_next[q] = 16'd0;
      assign own_data_head[q] = 17'd0;
      assign own_mesh_lag[q] = 16'd0;
      assign own_mesh_lag_next[q] = 16'd0;
      assign own_data_lag[q] = 17'd0;
    end
  end

  // PHASES
  logic [STEP-1:0]       phase_exists;
  logic [STEP-1:0]       phase_lagged;
  logic [STEP-1:0][15:0] east_value;
  logic [STEP-1:0][15:0] north_value;
  logic [STEP-1:0][15:0] south_value;
  logic [STEP-1:0][16:0] node_data;
  logic [STEP-1:0]       has_north;
  logic [STEP-1:0]       has_south;

  for (genvar p = 0; p < STEP; p++) begin : g_phase
    localparam int VIRTUAL = p * N_MESH_UNITS + UNIT;
    localparam int LINE = VIRTUAL % 6;
    localparam int ROW = LINE % 3;
    localparam bit LAGGED = (VIRTUAL >= 6);

    if (VIRTUAL < 6 * IN_FLIGHT) begin : g_update
      assign phase_exists[p] = 1'b1;
      assign phase_lagged[p] = LAGGED;
      assign east_value[p] = LAGGED ? mesh_lag_next[LINE] : mesh_next[LINE];
      assign node_data[p] = LAGGED ? data_lag[LINE] : data_head[LINE];
      assign has_north[p] = (ROW > 0);
      assign has_south[p] = (ROW < 2);
      if (ROW > 0) begin : g_north
        assign north_value[p] = LAGGED ? mesh_lag[LINE-1] : mesh_head[LINE-1];
      end else begin : g_no_north
        assign north_value[p] = 16'd0;
      end
      if (ROW < 2) begin : g_south
        assign south_value[p] = LAGGED ? mesh_lag[LINE+1] : mesh_head[LINE+1];
      end else begin : g_no_south
        assign south_value[p] = 16'd0;
      end
    end else begin : g_idle
      assign phase_exists[p] = 1'b0;
      assign phase_lagged[p] = 1'b0;
      assign east_value[p] = 16'd0;
      assign node_data[p] = 17'd0;
      assign has_north[p] = 1'b0;
      assign has_south[p] = 1'b0;
      assign north_value[p] = 16'd0;
      assign south_value[p] = 16'd0;
    end
  end

  // NODE SELECT
  logic        sel_exists;
  logic        sel_lagged;
  logic [15:0] sel_east;
  logic [15:0] sel_north;
  logic [15:0] sel_south;
  logic [16:0] sel_data;
  logic        sel_has_north;
  logic        sel_has_south;

  always_comb begin
    sel_exists = 1'b0;
    sel_lagged = 1'b0;
    sel_east = 16'd0;
    sel_north = 16'd0;
    sel_south = 16'd0;
    sel_data = 17'd0;
    sel_has_north = 1'b0;
    sel_has_south = 1'b0;
    for (int p = 0; p < STEP; p++) begin
      if (phase == 3'(p)) begin
        sel_exists = phase_exists[p];
        sel_lagged = phase_lagged[p];
        sel_east = east_value[p];
        sel_north = north_value[p];
        sel_south = south_value[p];
        sel_data = node_data[p];
        sel_has_north = has_north[p];
        sel_has_south = has_south[p];
      end
    end
  end

  logic [4:0] node_column;
  logic       node_issue;
  logic       in_lane;
  logic       has_west;
  logic       has_east;
  logic [2:0] neighbours;
  logic [1:0] weight_index;

  assign node_column = sel_lagged ? lag_column : column;
  assign node_issue = sel_lagged ? lag_issue : lead_issue;
  assign in_lane = ({1'b0, node_column} < lane_tiles);
  assign has_west = (node_column != 5'd0);
  assign has_east = ({1'b0, node_column} + 6'd1 < lane_tiles);
  assign neighbours = {2'b00, has_west} + {2'b00, has_east} + {2'b00, sel_has_north} + {2'b00, sel_has_south};
  assign weight_index = 2'(neighbours - 3'd1);

  // STAGE 1: OPERANDS
  logic               s1_valid;
  logic               s1_west;
  logic signed [15:0] s1_east;
  logic signed [15:0] s1_north;
  logic signed [15:0] s1_south;
  logic [12:0]        s1_weight;
  logic signed [15:0] s1_data;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_west <= 1'b0;
      s1_east <= '0;
      s1_north <= '0;
      s1_south <= '0;
      s1_weight <= '0;
      s1_data <= '0;
    end else begin
      s1_valid <= node_issue & sel_exists & in_lane;
      s1_west <= has_west;
      s1_east <= has_east ? sel_east : 16'd0;
      s1_north <= sel_has_north ? sel_north : 16'd0;
      s1_south <= sel_has_south ? sel_south : 16'd0;
      s1_weight <= sel_data[16] ? weight_accepted[weight_index] : weight_rejected[weight_index];
      s1_data <= sel_data[15:0];
    end
  end

  // STAGE 2: NEIGHBOUR SUM
  logic               s2_valid;
  logic signed [17:0] s2_sum;
  logic [12:0]        s2_weight;
  logic [11:0]        s2_west_weight;
  logic signed [15:0] s2_data;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_sum <= '0;
      s2_weight <= '0;
      s2_west_weight <= '0;
      s2_data <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_sum <= 18'(s1_east) + 18'(s1_north) + 18'(s1_south);
      s2_weight <= s1_weight;
      s2_west_weight <= s1_west ? s1_weight[11:0] : 12'd0;
      s2_data <= s1_data;
    end
  end

  // STAGE 3: PARTIAL PRODUCTS OF P
  logic               s3_valid;
  logic signed [25:0] s3_sum_low;
  logic signed [24:0] s3_sum_high;
  logic signed [22:0] s3_data_low;
  logic signed [22:0] s3_data_high;
  logic [11:0]        s3_west_weight;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_sum_low <= '0;
      s3_sum_high <= '0;
      s3_data_low <= '0;
      s3_data_high <= '0;
      s3_west_weight <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_sum_low <= 26'(s2_sum) * 26'($signed({1'b0, s2_weight[6:0]}));
      s3_sum_high <= 25'(s2_sum) * 25'($signed({1'b0, s2_weight[12:7]}));
      s3_data_low <= 23'(s2_data) * 23'($signed({1'b0, lambda[5:0]}));
      s3_data_high <= 23'(s2_data) * 23'($signed({1'b0, lambda[11:6]}));
      s3_west_weight <= s2_west_weight;
    end
  end

  // STAGE 4: P WITH THE ROUNDING CONSTANT
  logic               s4_valid;
  logic signed [31:0] s4_partial;
  logic [11:0]        s4_west_weight;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_partial <= '0;
      s4_west_weight <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_partial <= (32'(s3_sum_high) <<< 7) + 32'(s3_sum_low) + (32'(s3_data_high) <<< 6) + 32'(s3_data_low) + 32'sd2048;
      s4_west_weight <= s3_west_weight;
    end
  end

  // LOOP, FIRST CYCLE: WEST PARTIAL PRODUCTS
  // The west value is the same virtual line's result from one step earlier, STEP cycles back.
  logic signed [15:0] west_value;
  logic               s5_valid;
  logic signed [22:0] s5_west_low;
  logic signed [22:0] s5_west_high;
  logic signed [31:0] s5_partial;

  assign west_value = result[STEP-2];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_west_low <= '0;
      s5_west_high <= '0;
      s5_partial <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_west_low <= 23'(west_value) * 23'($signed({1'b0, s4_west_weight[5:0]}));
      s5_west_high <= 23'(west_value) * 23'($signed({1'b0, s4_west_weight[11:6]}));
      s5_partial <= s4_partial;
    end
  end

  // LOOP, SECOND CYCLE: ADD, ROUND, SATURATE
  logic signed [31:0] total;
  logic signed [19:0] rounded;
  logic signed [15:0] saturated;

  assign total = (32'(s5_west_high) <<< 6) + 32'(s5_west_low) + s5_partial;
  assign rounded = 20'(total >>> 12);

  always_comb begin
    if (rounded > 20'sd32767) begin
      saturated = 16'sh7fff;
    end else if (rounded < -20'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      result_valid <= '0;
    end else begin
      result[0] <= saturated;
      result_valid[0] <= s5_valid;
      for (int k = 1; k < STEP; k++) begin
        result[k] <= result[k-1];
        result_valid[k] <= result_valid[k-1];
      end
    end
  end

endmodule
