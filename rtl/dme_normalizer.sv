// Cross-power normaliser: scan bin times conjugate reference bin, scaled to unit magnitude by CORDIC.
module dme_normalizer #(
  // A bin presented in cycle t appears on out_u in cycle t + LATENCY.
  localparam int LATENCY = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_s,        // {re, im}
  input  logic [31:0] in_r,        // {re, im}
  input  logic [31:0] floor,       // read while the bin sits in the third stage
  output logic        out_valid,
  output logic [31:0] out_u        // {re, im}
);

  localparam logic signed [15:0] CORDIC_START = 16'sd9949;

  // VALID PIPELINE
  logic [LATENCY:1] valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:1], in_valid};
    end
  end

  assign out_valid = valid_pipe[LATENCY];

  // INPUT REGISTERS
  logic signed [15:0] sr_q;
  logic signed [15:0] si_q;
  logic signed [15:0] rr_q;
  logic signed [15:0] ri_q;

  always_ff @(posedge clk) begin
    sr_q <= in_s[31:16];
    si_q <= in_s[15:0];
    rr_q <= in_r[31:16];
    ri_q <= in_r[15:0];
  end

  // PARTIAL PRODUCTS
  // The reference components are split into a signed high byte and an unsigned low byte, so each
  // product pair is a 16x8 array and the full sums are formed one stage later.
  logic signed [8:0]  rr_low;
  logic signed [8:0]  ri_low;
  logic signed [7:0]  rr_high;
  logic signed [7:0]  ri_high;
  logic signed [23:0] sr_rr_high;
  logic signed [23:0] sr_rr_low;
  logic signed [23:0] si_ri_high;
  logic signed [23:0] si_ri_low;
  logic signed [23:0] si_rr_high;
  logic signed [23:0] si_rr_low;
  logic signed [23:0] sr_ri_high;
  logic signed [23:0] sr_ri_low;
  logic signed [24:0] real_high;
  logic signed [24:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [24:0] imag_low;

  assign rr_low = $signed({1'b0, rr_q[7:0]});
  assign ri_low = $signed({1'b0, ri_q[7:0]});
  assign rr_high = rr_q[15:8];
  assign ri_high = ri_q[15:8];

  assign sr_rr_high = sr_q * rr_high;
  assign sr_rr_low = sr_q * rr_low;
  assign si_ri_high = si_q * ri_high;
  assign si_ri_low = si_q * ri_low;
  assign si_rr_high = si_q * rr_high;
  assign si_rr_low = si_q * rr_low;
  assign sr_ri_high = sr_q * ri_high;
  assign sr_ri_low = sr_q * ri_low;

  assign real_high = 25'(sr_rr_high) + 25'(si_ri_high);
  assign real_low = 25'(sr_rr_low) + 25'(si_ri_low);
  assign imag_high = 25'(si_rr_high) - 25'(sr_ri_high);
  assign imag_low = 25'(si_rr_low) - 25'(sr_ri_low);

  logic signed [24:0] real_high_q;
  logic signed [24:0] real_low_q;
  logic signed [24:0] imag_high_q;
  logic signed [24:0] imag_low_q;

  always_ff @(posedge clk) begin
    real_high_q <= real_high;
    real_low_q <= real_low;
    imag_high_q <= imag_high;
    imag_low_q <= imag_low;
  end

  // CROSS POWER
  logic signed [32:0] pr_q;
  logic signed [32:0] pi_q;

  always_ff @(posedge clk) begin
    pr_q <= (33'(real_high_q) <<< 8) + 33'(real_low_q);
    pi_q <= (33'(imag_high_q) <<< 8) + 33'(imag_low_q);
  end

  // MAGNITUDE AND FLOOR
  // The bit length of max(|Pr|, |Pi|) equals that of |Pr| | |Pi|, so no comparison is needed.
  logic [31:0] pr_magnitude;
  logic [31:0] pi_magnitude;
  logic        below_floor;

  // |Pr| and |Pi| never exceed 2^31, so 32 bits hold them
  assign pr_magnitude = pr_q[32] ? 32'(-pr_q) : 32'(pr_q);
  assign pi_magnitude = pi_q[32] ? 32'(-pi_q) : 32'(pi_q);
  assign below_floor = (pr_magnitude < floor) && (pi_magnitude < floor);

  logic signed [32:0] pr_delayed_q;
  logic signed [32:0] pi_delayed_q;
  logic [31:0]        magnitude_or_q;
  logic               zero_mag_q;

  always_ff @(posedge clk) begin
    pr_delayed_q <= pr_q;
    pi_delayed_q <= pi_q;
    magnitude_or_q <= pr_magnitude | pi_magnitude;
    zero_mag_q <= below_floor || (pr_q == 33'sd0 && pi_q == 33'sd0);
  end

  // LEADING ONE AND SHIFT
  // Shifting Pr << 14 right by the leading-one position gives Pr >>> (bl - 15) for either sign of bl - 15.
  logic [4:0]         lead;
  logic signed [46:0] pr_wide;
  logic signed [46:0] pi_wide;
  logic signed [15:0] pr_shifted;
  logic signed [15:0] pi_shifted;

  always_comb begin
    lead = 5'd0;
    for (int b = 0; b < 32; b++) begin
      if (magnitude_or_q[b]) begin
        lead = 5'(b);
      end
    end
  end

  assign pr_wide = {pr_delayed_q, 14'd0};
  assign pi_wide = {pi_delayed_q, 14'd0};
  assign pr_shifted = 16'(pr_wide >>> lead);
  assign pi_shifted = 16'(pi_wide >>> lead);

  logic signed [15:0] xr_q;
  logic signed [15:0] xi_q;
  logic               flip_sh_q;
  logic               zero_sh_q;

  always_ff @(posedge clk) begin
    xr_q <= pr_shifted;
    xi_q <= pi_shifted;
    flip_sh_q <= pr_delayed_q[32];
    zero_sh_q <= zero_mag_q;
  end

  // HALF PLANE AND FIRST ITERATION
  logic signed [17:0] x_start;
  logic signed [17:0] y_start;
  logic               turn_start;

  assign x_start = flip_sh_q ? -18'(xr_q) : 18'(xr_q);
  assign y_start = flip_sh_q ? -18'(xi_q) : 18'(xi_q);
  assign turn_start = !y_start[17];

  logic signed [17:0] x_first_q;
  logic signed [16:0] y_first_q;
  logic               turn_first_q;    // u and v after iteration 0 are (9949, +-9949)
  logic               flip_first_q;
  logic               zero_first_q;

  always_ff @(posedge clk) begin
    x_first_q <= turn_start ? x_start + y_start : x_start - y_start;
    y_first_q <= 17'(turn_start ? y_start - x_start : y_start + x_start);
    turn_first_q <= turn_start;
    flip_first_q <= flip_sh_q;
    zero_first_q <= zero_sh_q;
  end

  // CORDIC ITERATIONS 1 TO 14, TWO A STAGE
  // x stays below 2^17, and after iteration i - 1 the residue obeys |y| <= x / 2^(i-1) + i - 1, so y
  // is carried in fewer bits as the iterations go on. Every value still fits, so the result is exact.
  function automatic int y_width(int iteration);
    int bound;
    int width;
    if (iteration == 1) begin
      bound = 32768;
    end else begin
      bound = (131072 >> (iteration - 1)) + iteration - 1;
    end
    width = 1;
    while ((1 << (width - 1)) <= bound) begin
      width++;
    end
    return width;
  endfunction

  for (genvar s = 1; s <= 7; s++) begin : g_stage
    localparam int IN_WIDTH = y_width(2*s - 1);
    localparam int MID_WIDTH = y_width(2*s);
    localparam int OUT_WIDTH = y_width(2*s + 1);

    logic signed [17:0]          x_in;
    logic signed [IN_WIDTH-1:0]  y_in;
    logic signed [15:0]          u_in;
    logic signed [15:0]          v_in;
    logic                        flip_in;
    logic                        zero_in;
    logic signed [17:0]          x_mid;
    logic signed [MID_WIDTH-1:0] y_mid;
    logic signed [15:0]          u_mid;
    logic signed [15:0]          v_mid;
    logic signed [15:0]          u_out;
    logic signed [15:0]          v_out;

    logic signed [15:0]          u_q;
    logic signed [15:0]          v_q;
    logic                        flip_q;
    logic                        zero_q;

    if (s == 1) begin : g_from_first
      assign x_in = x_first_q;
      assign y_in = y_first_q;
      assign u_in = CORDIC_START;
      assign v_in = turn_first_q ? CORDIC_START : -CORDIC_START;
      assign flip_in = flip_first_q;
      assign zero_in = zero_first_q;
    end else begin : g_from_stage
      assign x_in = g_stage[s-1].g_keep_xy.x_q;
      assign y_in = g_stage[s-1].g_keep_xy.y_q;
      assign u_in = g_stage[s-1].u_q;
      assign v_in = g_stage[s-1].v_q;
      assign flip_in = g_stage[s-1].flip_q;
      assign zero_in = g_stage[s-1].zero_q;
    end

    // iteration 2s - 1
    always_comb begin
      if (!y_in[IN_WIDTH-1]) begin
        x_mid = x_in + 18'(y_in >>> (2*s - 1));
        y_mid = MID_WIDTH'(18'(y_in) - (x_in >>> (2*s - 1)));
        u_mid = u_in - (v_in >>> (2*s - 1));
        v_mid = v_in + (u_in >>> (2*s - 1));
      end else begin
        x_mid = x_in - 18'(y_in >>> (2*s - 1));
        y_mid = MID_WIDTH'(18'(y_in) + (x_in >>> (2*s - 1)));
        u_mid = u_in + (v_in >>> (2*s - 1));
        v_mid = v_in - (u_in >>> (2*s - 1));
      end
    end

    // iteration 2s
    always_comb begin
      if (!y_mid[MID_WIDTH-1]) begin
        u_out = u_mid - (v_mid >>> (2*s));
        v_out = v_mid + (u_mid >>> (2*s));
      end else begin
        u_out = u_mid + (v_mid >>> (2*s));
        v_out = v_mid - (u_mid >>> (2*s));
      end
    end

    always_ff @(posedge clk) begin
      u_q <= u_out;
      v_q <= v_out;
      flip_q <= flip_in;
      zero_q <= zero_in;
    end

    // The last stage keeps only the direction that iteration 15 needs.
    if (s < 7) begin : g_keep_xy
      logic signed [17:0]          x_q;
      logic signed [OUT_WIDTH-1:0] y_q;

      always_ff @(posedge clk) begin
        if (!y_mid[MID_WIDTH-1]) begin
          x_q <= x_mid + 18'(y_mid >>> (2*s));
          y_q <= OUT_WIDTH'(18'(y_mid) - (x_mid >>> (2*s)));
        end else begin
          x_q <= x_mid - 18'(y_mid >>> (2*s));
          y_q <= OUT_WIDTH'(18'(y_mid) + (x_mid >>> (2*s)));
        end
      end
    end else begin : g_keep_turn
      logic turn_q;                  // direction of iteration 15

      always_ff @(posedge clk) begin
        if (!y_mid[MID_WIDTH-1]) begin
          turn_q <= 18'(y_mid) >= (x_mid >>> (2*s));
        end else begin
          turn_q <= 18'(y_mid) >= -(x_mid >>> (2*s));
        end
      end
    end
  end

  // LAST ITERATION AND OUTPUT
  logic signed [15:0] u_final;
  logic signed [15:0] v_final;
  logic               turn_final;
  logic               flip_final;
  logic               zero_final;
  logic signed [15:0] u_last;
  logic signed [15:0] v_last;
  logic signed [15:0] u_signed;
  logic signed [15:0] v_signed;

  assign u_final = g_stage[7].u_q;
  assign v_final = g_stage[7].v_q;
  assign turn_final = g_stage[7].g_keep_turn.turn_q;
  assign flip_final = g_stage[7].flip_q;
  assign zero_final = g_stage[7].zero_q;

  assign u_last = turn_final ? u_final - (v_final >>> 15) : u_final + (v_final >>> 15);
  assign v_last = turn_final ? v_final + (u_final >>> 15) : v_final - (u_final >>> 15);
  assign u_signed = flip_final ? -u_last : u_last;
  assign v_signed = flip_final ? -v_last : v_last;

  always_ff @(posedge clk) begin
    if (zero_final) begin
      out_u <= 32'd0;
    end else begin
      out_u <= {u_signed, v_signed};
    end
  end

endmodule
