// Twiddle multiplier after the second butterfly, W32 to the power n3*(k1 + 2*k2), Q1.14.
module dme_fft_twiddle #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_inverse,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [15:0]          in_re,
  input  logic [15:0]          in_im,
  output logic                 out_valid,
  output logic                 out_inverse,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_re,
  output logic [15:0]          out_im
);

  localparam int LATENCY = 3;
  localparam logic signed [31:0] HALF = 32'sd8192;

  logic [4:0]               position;
  logic [47:0]              rom;
  logic signed [16:0]       sample_sum;
  logic signed [15:0]       sample_re;
  logic signed [15:0]       sample_im;
  logic signed [15:0]       weight_re;
  logic signed [15:0]       weight_difference;
  logic signed [15:0]       weight_sum;
  logic signed [24:0]       common_high;
  logic signed [25:0]       common_low;
  logic signed [23:0]       real_high;
  logic signed [24:0]       real_low;
  logic signed [23:0]       imag_high;
  logic signed [24:0]       imag_low;
  logic signed [31:0]       common;
  logic signed [17:0]       total_re;
  logic signed [17:0]       total_im;
  logic [LATENCY-1:0]       valid_line;
  logic [TAG_WIDTH:0]       meta_line [LATENCY];

  // POSITION IN THE FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  // TWIDDLE ROM
  // Three products instead of four: with W = wr + j*wi the ROM holds wr, wi - wr and wr + wi, and
  // re = wr*(ar + ai) - ai*(wr + wi), im = wr*(ar + ai) + ar*(wi - wr). The integer results are those
  // of the direct form. Factors are round(16384*cos) and round(-16384*sin), conjugated for the inverse.
  always_comb begin
    case ({in_inverse, position})
      6'd0: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd1: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd2: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd3: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd4: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd5: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd6: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd7: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd8: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd9: rom = {16'sd15137, -16'sd21407, 16'sd8867};
      6'd10: rom = {16'sd11585, -16'sd23170, 16'sd0};
      6'd11: rom = {16'sd6270, -16'sd21407, -16'sd8867};
      6'd12: rom = {16'sd0, -16'sd16384, -16'sd16384};
      6'd13: rom = {-16'sd6270, -16'sd8867, -16'sd21407};
      6'd14: rom = {-16'sd11585, 16'sd0, -16'sd23170};
      6'd15: rom = {-16'sd15137, 16'sd8867, -16'sd21407};
      6'd16: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd17: rom = {16'sd16069, -16'sd19265, 16'sd12873};
      6'd18: rom = {16'sd15137, -16'sd21407, 16'sd8867};
      6'd19: rom = {16'sd13623, -16'sd22725, 16'sd4521};
      6'd20: rom = {16'sd11585, -16'sd23170, 16'sd0};
      6'd21: rom = {16'sd9102, -16'sd22725, -16'sd4521};
      6'd22: rom = {16'sd6270, -16'sd21407, -16'sd8867};
      6'd23: rom = {16'sd3196, -16'sd19265, -16'sd12873};
      6'd24: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd25: rom = {16'sd13623, -16'sd22725, 16'sd4521};
      6'd26: rom = {16'sd6270, -16'sd21407, -16'sd8867};
      6'd27: rom = {-16'sd3196, -16'sd12873, -16'sd19265};
      6'd28: rom = {-16'sd11585, 16'sd0, -16'sd23170};
      6'd29: rom = {-16'sd16069, 16'sd12873, -16'sd19265};
      6'd30: rom = {-16'sd15137, 16'sd21407, -16'sd8867};
      6'd31: rom = {-16'sd9102, 16'sd22725, 16'sd4521};
      6'd32: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd33: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd34: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd35: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd36: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd37: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd38: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd39: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd40: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd41: rom = {16'sd15137, -16'sd8867, 16'sd21407};
      6'd42: rom = {16'sd11585, 16'sd0, 16'sd23170};
      6'd43: rom = {16'sd6270, 16'sd8867, 16'sd21407};
      6'd44: rom = {16'sd0, 16'sd16384, 16'sd16384};
      6'd45: rom = {-16'sd6270, 16'sd21407, 16'sd8867};
      6'd46: rom = {-16'sd11585, 16'sd23170, 16'sd0};
      6'd47: rom = {-16'sd15137, 16'sd21407, -16'sd8867};
      6'd48: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd49: rom = {16'sd16069, -16'sd12873, 16'sd19265};
      6'd50: rom = {16'sd15137, -16'sd8867, 16'sd21407};
      6'd51: rom = {16'sd13623, -16'sd4521, 16'sd22725};
      6'd52: rom = {16'sd11585, 16'sd0, 16'sd23170};
      6'd53: rom = {16'sd9102, 16'sd4521, 16'sd22725};
      6'd54: rom = {16'sd6270, 16'sd8867, 16'sd21407};
      6'd55: rom = {16'sd3196, 16'sd12873, 16'sd19265};
      6'd56: rom = {16'sd16384, -16'sd16384, 16'sd16384};
      6'd57: rom = {16'sd13623, -16'sd4521, 16'sd22725};
      6'd58: rom = {16'sd6270, 16'sd8867, 16'sd21407};
      6'd59: rom = {-16'sd3196, 16'sd19265, 16'sd12873};
      6'd60: rom = {-16'sd11585, 16'sd23170, 16'sd0};
      6'd61: rom = {-16'sd16069, 16'sd19265, -16'sd12873};
      6'd62: rom = {-16'sd15137, 16'sd8867, -16'sd21407};
      6'd63: rom = {-16'sd9102, -16'sd4521, -16'sd22725};
    endcase
  end

  // OPERANDS
  always_ff @(posedge clk) begin
    sample_sum <= 17'($signed(in_re)) + 17'($signed(in_im));
    sample_re <= $signed(in_re);
    sample_im <= $signed(in_im);
    weight_re <= rom[47:32];
    weight_difference <= rom[31:16];
    weight_sum <= rom[15:0];
  end

  // PARTIAL PRODUCTS
  // Each product is split on the factor into a signed high byte and an unsigned low byte.
  always_ff @(posedge clk) begin
    common_high <= sample_sum * $signed(weight_re[15:8]);
    common_low <= sample_sum * $signed({1'b0, weight_re[7:0]});
    real_high <= sample_im * $signed(weight_sum[15:8]);
    real_low <= sample_im * $signed({1'b0, weight_sum[7:0]});
    imag_high <= sample_re * $signed(weight_difference[15:8]);
    imag_low <= sample_re * $signed({1'b0, weight_difference[7:0]});
  end

  // SUM AND ROUNDING
  assign common = (32'(common_high) <<< 8) + 32'(common_low) + HALF;
  assign total_re = 18'((common - (32'(real_high) <<< 8) - 32'(real_low)) >>> 14);
  assign total_im = 18'((common + (32'(imag_high) <<< 8) + 32'(imag_low)) >>> 14);

  always_ff @(posedge clk) begin
    out_re <= total_re[15:0];
    out_im <= total_im[15:0];
  end

  // SAMPLE INFORMATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    meta_line[0] <= {in_inverse, in_tag};
    for (int i = 1; i < LATENCY; i++) begin
      meta_line[i] <= meta_line[i-1];
    end
  end

  assign out_valid = valid_line[LATENCY-1];
  assign {out_inverse, out_tag} = meta_line[LATENCY-1];

  // RANGE CHECK
  always_ff @(posedge clk) begin
    if (valid_line[LATENCY-2]) begin
      assert (total_re[17:15] == '0 || total_re[17:15] == '1)
        else $error("twiddle output out of 16-bit range");
      assert (total_im[17:15] == '0 || total_im[17:15] == '1)
        else $error("twiddle output out of 16-bit range");
    end
  end

endmodule
