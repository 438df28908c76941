// Peak fitter: maximum of the correlation surface as it streams, parabolic sub-pixel fit, raw-shift write.
module dme_peak_fitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // inverse column pass, column by column, rows in bit-reversed order
  input  logic        pf_valid,
  input  logic        pf_first,
  input  logic        pf_last,
  input  logic [4:0]  pf_x,
  input  logic [4:0]  pf_y,
  input  logic [15:0] pf_value,
  input  logic [14:0] pf_tag,

  // raw-shift write, one pulse a tile
  output logic        rs_we,
  output logic [9:0]  rs_row,
  output logic [4:0]  rs_col,
  output logic [47:0] rs_data,
  output logic        pf_busy,
  output logic        tile_done
);

  // CLOCK GATE
  logic gclk;
  logic clock_enable;

  dme_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_mode(test_mode),
    .gclk(gclk)
  );

  // Arrival rank of a row within its column, which streams in bit-reversed order
  function automatic logic [4:0] rank(logic [4:0] row);
    return {row[0], row[1], row[2], row[3], row[4]};
  endfunction

  // INPUT REGISTERS
  logic               sample_valid_q;
  logic               sample_first_q;
  logic               sample_last_q;
  logic [4:0]         sample_x_q;
  logic [4:0]         sample_y_q;
  logic signed [15:0] sample_value_q;
  logic [14:0]        pass_tag_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= pf_valid;
    end
  end

  always_ff @(posedge gclk) begin
    sample_first_q <= pf_first;
    sample_last_q <= pf_last;
    sample_x_q <= pf_x;
    sample_y_q <= pf_y;
    sample_value_q <= pf_value;
    if (pf_valid && pf_first) begin
      pass_tag_q <= pf_tag;
    end
  end

  // SURFACE LINES
  // The recent line holds the last 32 samples, so its oldest entry is the west neighbour of the
  // sample arriving now, and at a column end it holds that whole column. The zero line keeps
  // column 0 for the east neighbour of a peak in column 31. Both shift on their own gated clocks,
  // which saves a hold multiplexer on every entry.
  logic               recent_clk;
  logic               zero_clk;
  logic signed [15:0] recent_line [32];
  logic signed [15:0] zero_line [32];

  dme_clock_gate u_recent_gate (
    .clk(clk),
    .enable(sample_valid_q),
    .test_mode(test_mode),
    .gclk(recent_clk)
  );

  dme_clock_gate u_zero_gate (
    .clk(clk),
    .enable(sample_valid_q && sample_x_q == 5'd0),
    .test_mode(test_mode),
    .gclk(zero_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_line[0] <= sample_value_q;
    for (int k = 1; k < 32; k++) begin
      recent_line[k] <= recent_line[k-1];
    end
  end

  always_ff @(posedge zero_clk) begin
    zero_line[0] <= sample_value_q;
    for (int k = 1; k < 32; k++) begin
      zero_line[k] <= zero_line[k-1];
    end
  end

  // RUNNING MAXIMUM
  logic signed [15:0] peak_value_q;
  logic [4:0]         peak_x_q;
  logic [4:0]         peak_y_q;
  logic               peak_tie_q;
  logic               new_peak;

  assign new_peak = sample_valid_q && (sample_first_q || sample_value_q > peak_value_q);

  always_ff @(posedge gclk) begin
    if (new_peak) begin
      peak_value_q <= sample_value_q;
      peak_x_q <= sample_x_q;
      peak_y_q <= sample_y_q;
      peak_tie_q <= 1'b0;
    end else if (sample_valid_q && sample_value_q == peak_value_q) begin
      peak_tie_q <= 1'b1;
    end
  end

  // COLUMN END
  // Row 31 comes last in bit-reversed order, so its sample completes a column.
  logic       column_end_q;
  logic [4:0] end_x_q;
  logic       end_last_q;
  logic       pass_end;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      column_end_q <= 1'b0;
    end else begin
      column_end_q <= sample_valid_q && sample_y_q == 5'd31;
    end
  end

  always_ff @(posedge gclk) begin
    end_x_q <= sample_x_q;
    end_last_q <= sample_last_q;
  end

  assign pass_end = column_end_q && end_last_q;

  // WEST AND EAST ON THE FLY
  // The east neighbour arrives one column after the peak. A peak in column 0 takes its west
  // neighbour from column 31 as it arrives.
  logic signed [15:0] west_q;
  logic signed [15:0] east_q;

  always_ff @(posedge gclk) begin
    if (new_peak && sample_x_q != 5'd0) begin
      west_q <= recent_line[31];
    end else if (sample_valid_q && peak_x_q == 5'd0 && sample_x_q == 5'd31 && sample_y_q == peak_y_q) begin
      west_q <= sample_value_q;
    end
    if (sample_valid_q && peak_x_q != 5'd31 && sample_x_q == peak_x_q + 5'd1 && sample_y_q == peak_y_q) begin
      east_q <= sample_value_q;
    end else if (pass_end && peak_x_q == 5'd31) begin
      east_q <= zero_line[31 - rank(peak_y_q)];
    end
  end

  // NORTH AND SOUTH
  // At the end of the peak's column both sit in the recent line, at 31 minus their arrival rank.
  // The older one is read at once and the newer one a cycle later, one place further along if a
  // sample has shifted in meanwhile.
  logic               peak_here;
  logic [4:0]         north_rank;
  logic [4:0]         south_rank;
  logic               south_first;
  logic [4:0]         first_place;
  logic [4:0]         second_place;
  logic               second_pending_q;
  logic               second_south_q;
  logic [4:0]         second_place_q;
  logic               second_shifted_q;
  logic [4:0]         read_place;
  logic signed [15:0] recent_word;
  logic signed [15:0] north_q;
  logic signed [15:0] south_q;

  assign peak_here = (peak_x_q == end_x_q);
  assign north_rank = rank(peak_y_q - 5'd1);
  assign south_rank = rank(peak_y_q + 5'd1);
  assign south_first = south_rank < north_rank;
  assign first_place = 5'd31 - (south_first ? south_rank : north_rank);
  assign second_place = 5'd31 - (south_first ? north_rank : south_rank);
  assign read_place = second_pending_q ? second_place_q + 5'(second_shifted_q) : first_place;
  assign recent_word = recent_line[read_place];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending_q <= 1'b0;
    end else begin
      second_pending_q <= column_end_q && peak_here;
    end
  end

  always_ff @(posedge gclk) begin
    if (column_end_q && peak_here) begin
      second_south_q <= !south_first;
      second_place_q <= second_place;
      second_shifted_q <= sample_valid_q;
      if (south_first) begin
        south_q <= recent_word;
      end else begin
        north_q <= recent_word;
      end
    end
    if (second_pending_q) begin
      if (second_south_q) begin
        south_q <= recent_word;
      end else begin
        north_q <= recent_word;
      end
    end
  end

  // PASS RESULT
  // The peak and the tag are copied at the pass end, so a new pass may start right behind it.
  logic signed [15:0] final_value_q;
  logic [4:0]         final_x_q;
  logic [4:0]         final_y_q;
  logic               final_tie_q;
  logic [14:0]        final_tag_q;
  logic [1:0]         finish_delay_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      finish_delay_q <= '0;
    end else begin
      finish_delay_q <= {finish_delay_q[0], pass_end};
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_end) begin
      final_value_q <= peak_value_q;
      final_x_q <= peak_x_q;
      final_y_q <= peak_y_q;
      final_tie_q <= peak_tie_q;
      final_tag_q <= pass_tag_q;
    end
  end

  // PARABOLA TERMS
  logic               finish;
  logic signed [17:0] denominator_x;
  logic signed [17:0] denominator_y;
  logic signed [23:0] numerator_x;
  logic signed [23:0] numerator_y;
  logic               flat;

  assign finish = finish_delay_q[1];
  assign denominator_x = 18'(west_q) + 18'(east_q) - (18'(final_value_q) <<< 1);
  assign denominator_y = 18'(north_q) + 18'(south_q) - (18'(final_value_q) <<< 1);
  assign numerator_x = (24'(west_q) - 24'(east_q)) <<< 7;
  assign numerator_y = (24'(north_q) - 24'(south_q)) <<< 7;
  assign flat = final_tie_q || !denominator_x[17] || !denominator_y[17];

  // DIVISIONS
  typedef enum logic [1:0] {
    FIT_IDLE,
    FIT_DIVIDE_X,
    FIT_DIVIDE_Y
  } fit_state_t;

  fit_state_t         fit_state_q;
  logic signed [23:0] job_numerator_y_q;
  logic signed [17:0] job_denominator_y_q;
  logic signed [15:0] job_quality_q;
  logic [4:0]         job_x_q;
  logic [4:0]         job_y_q;
  logic [14:0]        job_tag_q;
  logic signed [8:0]  fraction_x_q;

  logic               divide_start;
  logic signed [23:0] divide_numerator;
  logic signed [17:0] divide_denominator;
  logic               divide_busy;
  logic               divide_done;
  logic signed [8:0]  divide_quotient;

  assign divide_start = (finish && !flat) || (fit_state_q == FIT_DIVIDE_X && divide_done);
  assign divide_numerator = (fit_state_q == FIT_DIVIDE_X) ? job_numerator_y_q : numerator_x;
  assign divide_denominator = (fit_state_q == FIT_DIVIDE_X) ? job_denominator_y_q : denominator_x;

  dme_divider #(
    .NUMERATOR_WIDTH(24),
    .DENOMINATOR_WIDTH(18),
    .QUOTIENT_WIDTH(8)
  ) u_divider (
    .clk(gclk),
    .rst_n(rst_n),
    .start(divide_start),
    .numerator(divide_numerator),
    .denominator(divide_denominator),
    .busy(divide_busy),
    .done(divide_done),
    .quotient(divide_quotient)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state_q <= FIT_IDLE;
    end else begin
      case (fit_state_q)
        FIT_IDLE: begin
          if (finish && !flat) begin
            fit_state_q <= FIT_DIVIDE_X;
          end
        end
        FIT_DIVIDE_X: begin
          if (divide_done) begin
            fit_state_q <= FIT_DIVIDE_Y;
          end
        end
        FIT_DIVIDE_Y: begin
          if (divide_done) begin
            fit_state_q <= FIT_IDLE;
          end
        end
        default: begin
          fit_state_q <= FIT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (finish) begin
      job_numerator_y_q <= numerator_y;
      job_denominator_y_q <= denominator_y;
      job_quality_q <= final_value_q[15] ? 16'sd0 : final_value_q;
      job_x_q <= final_x_q;
      job_y_q <= final_y_q;
      job_tag_q <= final_tag_q;
    end
    if (fit_state_q == FIT_DIVIDE_X && divide_done) begin
      fraction_x_q <= divide_quotient;
    end
  end

  // RAW-SHIFT WRITE
  // A flat or tied surface is written straight away as (0, 0, 0).
  logic        write_now;
  logic        write_flat;
  logic [15:0] shift_x;
  logic [15:0] shift_y;

  assign write_flat = finish && flat;
  assign write_now = write_flat || (fit_state_q == FIT_DIVIDE_Y && divide_done);
  assign shift_x = 16'($signed({job_x_q, 8'd0})) + 16'(fraction_x_q);
  assign shift_y = 16'($signed({job_y_q, 8'd0})) + 16'(divide_quotient);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rs_we <= 1'b0;
    end else begin
      rs_we <= write_now;
    end
  end

  always_ff @(posedge gclk) begin
    if (write_flat) begin
      rs_row <= final_tag_q[14:5];
      rs_col <= final_tag_q[4:0];
      rs_data <= 48'd0;
    end else if (write_now) begin
      rs_row <= job_tag_q[14:5];
      rs_col <= job_tag_q[4:0];
      rs_data <= {shift_x, shift_y, job_quality_q};
    end
  end

  assign tile_done = rs_we;

  // BUSY
  logic pass_open_q;
  logic result_pending_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pass_open_q <= 1'b0;
      result_pending_q <= 1'b0;
    end else begin
      if (pf_valid && pf_first) begin
        pass_open_q <= 1'b1;
      end else if (pass_end) begin
        pass_open_q <= 1'b0;
      end
      if (pass_end) begin
        result_pending_q <= 1'b1;
      end else if (rs_we) begin
        result_pending_q <= 1'b0;
      end
    end
  end

  assign pf_busy = pass_open_q || result_pending_q;

  assign clock_enable = pf_valid || sample_valid_q || column_end_q || second_pending_q || finish_delay_q != 2'b00
                        || fit_state_q != FIT_IDLE || divide_busy || rs_we;

endmodule
