// Bilinear interpolation of the mesh over one warped tile, one pixel a step, in raster order.
module dme_warp_mesh (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,         // mesh words are stable from here to the end of the tile
  input  logic [8:0][31:0] mesh,          // row r (R'-1, R', R'+1) and column j (c-1, c, c+1) at 3r + j
  input  logic             advance,       // both stages move on

  output logic             out_valid,
  output logic [4:0]       out_x,
  output logic [4:0]       out_y,
  output logic [5:0]       out_x0,        // window column of the top-left sample
  output logic [5:0]       out_y0,
  output logic [7:0]       out_ax,
  output logic [7:0]       out_ay,
  output logic             out_clamp
);

  // MESH COMPONENTS
  // Index 0 is dx, index 1 is dy.
  logic signed [15:0] node [3][3][2];

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < 3; j++) begin
        node[r][j][0] = mesh[3*r + j][31:16];
        node[r][j][1] = mesh[3*r + j][15:0];
      end
    end
  end

  // STEPS
  // column_value[j] = (64 - fy) * M[rA][j] + fy * M[rB][j] for the row after the one in the first
  // stage, with fy in 1/64 because mesh rows lie 64 lines apart. It moves by M[rB][j] - M[rA][j] a
  // row and runs on unbroken across the middle row. In the first stage,
  // total = (32 - fx) * column_value[cA] + fx * column_value[cB] is built up by one step a pixel.
  // Its start value 16 M0 + 48 M1 is reached from 64 M0 by 48 steps of M1 - M0 on the row adders,
  // which costs 48 cycles a tile and saves six adders.
  logic signed [21:0] column_value [3][2];
  logic [5:0]         prepare_q;
  logic               preparing;
  logic               load_row_q;
  logic [4:0]         next_y;
  logic               row_step;
  logic               valid_q;
  logic [4:0]         x_q;
  logic [4:0]         y_q;
  logic signed [26:0] total_q [2];
  logic signed [22:0] left_step_q [2];
  logic signed [22:0] right_step_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_q <= '0;
      load_row_q <= 1'b0;
    end else begin
      if (start) begin
        prepare_q <= 6'd48;
      end else if (preparing) begin
        prepare_q <= prepare_q - 6'd1;
      end
      load_row_q <= (prepare_q == 6'd1);
    end
  end

  assign preparing = (prepare_q != 6'd0);

  assign next_y = load_row_q ? 5'd0 : y_q + 5'd1;
  assign row_step = load_row_q || (advance && valid_q && x_q == 5'd31 && y_q != 5'd31);

  // COLUMN VALUES

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < 3; j++) begin
        if (start) begin
          column_value[j][c] <= 22'(node[0][j][c]) <<< 6;
        end else if (preparing || (row_step && next_y <= 5'd15)) begin
          column_value[j][c] <= column_value[j][c] + 22'(node[1][j][c]) - 22'(node[0][j][c]);
        end else if (row_step) begin
          column_value[j][c] <= column_value[j][c] + 22'(node[2][j][c]) - 22'(node[1][j][c]);
        end
      end
    end
  end

  // STAGE 1: ACCUMULATED SUMS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (load_row_q) begin
      valid_q <= 1'b1;
    end else if (advance && x_q == 5'd31 && y_q == 5'd31) begin
      valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_step) begin
      x_q <= 5'd0;
      y_q <= next_y;
      for (int c = 0; c < 2; c++) begin
        total_q[c] <= (27'(column_value[0][c]) + 27'(column_value[1][c])) <<< 4;
        left_step_q[c] <= 23'(column_value[1][c]) - 23'(column_value[0][c]);
        right_step_q[c] <= 23'(column_value[2][c]) - 23'(column_value[1][c]);
      end
    end else if (advance && valid_q) begin
      x_q <= x_q + 5'd1;
      for (int c = 0; c < 2; c++) begin
        if (x_q <= 5'd15) begin
          total_q[c] <= total_q[c] + 27'(left_step_q[c]);
        end else begin
          total_q[c] <= total_q[c] + 27'(right_step_q[c]);
        end
      end
    end
  end

  // STAGE 2: CLAMPED SHIFT AND SAMPLE POSITION
  // -((total + 1024) >>> 11) is computed as (~total + 1024) >>> 11, one adder instead of two.
  logic signed [27:0] negated [2];
  logic signed [16:0] shift_full [2];
  logic signed [10:0] shift [2];
  logic [1:0]         clamped;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      negated[c] = 28'(~total_q[c]) + 28'sd1024;
      shift_full[c] = 17'(negated[c] >>> 11);
      if (shift_full[c] < -17'sd1024) begin
        shift[c] = -11'sd1024;
        clamped[c] = 1'b1;
      end else if (shift_full[c] > 17'sd1023) begin
        shift[c] = 11'sd1023;
        clamped[c] = 1'b1;
      end else begin
        shift[c] = 11'(shift_full[c]);
        clamped[c] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_x <= x_q;
      out_y <= y_q;
      out_x0 <= 6'(x_q) + 6'd4 + 6'($signed(shift[0][10:8]));
      out_y0 <= 6'(y_q) + 6'd4 + 6'($signed(shift[1][10:8]));
      out_ax <= shift[0][7:0];
      out_ay <= shift[1][7:0];
      out_clamp <= |clamped;
    end
  end

endmodule
