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
  logic [31:0]              rom;
  logic signed [15:0]       rom_re;
  logic signed [15:0]       rom_im;
  logic signed [15:0]       factor_re;
  logic signed [15:0]       factor_im;
  logic signed [15:0]       sample_re;
  logic signed [15:0]       sample_im;
  logic signed [15:0]       weight_re;
  logic signed [15:0]       weight_im;
  logic signed [23:0]       rr_high;
  logic signed [23:0]       ii_high;
  logic signed [23:0]       ri_high;
  logic signed [23:0]       ir_high;
  logic signed [24:0]       rr_low;
  logic signed [24:0]       ii_low;
  logic signed [24:0]       ri_low;
  logic signed [24:0]       ir_low;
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
  // Forward factors, round(16384*cos) and round(-16384*sin); the inverse takes the conjugate.
  always_comb begin
    case (position)
      5'd0: rom = {16'sd16384, 16'sd0};
      5'd1: rom = {16'sd16384, 16'sd0};
      5'd2: rom = {16'sd16384, 16'sd0};
      5'd3: rom = {16'sd16384, 16'sd0};
      5'd4: rom = {16'sd16384, 16'sd0};
      5'd5: rom = {16'sd16384, 16'sd0};
      5'd6: rom = {16'sd16384, 16'sd0};
      5'd7: rom = {16'sd16384, 16'sd0};
      5'd8: rom = {16'sd16384, 16'sd0};
      5'd9: rom = {16'sd15137, -16'sd6270};
      5'd10: rom = {16'sd11585, -16'sd11585};
      5'd11: rom = {16'sd6270, -16'sd15137};
      5'd12: rom = {16'sd0, -16'sd16384};
      5'd13: rom = {-16'sd6270, -16'sd15137};
      5'd14: rom = {-16'sd11585, -16'sd11585};
      5'd15: rom = {-16'sd15137, -16'sd6270};
      5'd16: rom = {16'sd16384, 16'sd0};
      5'd17: rom = {16'sd16069, -16'sd3196};
      5'd18: rom = {16'sd15137, -16'sd6270};
      5'd19: rom = {16'sd13623, -16'sd9102};
      5'd20: rom = {16'sd11585, -16'sd11585};
      5'd21: rom = {16'sd9102, -16'sd13623};
      5'd22: rom = {16'sd6270, -16'sd15137};
      5'd23: rom = {16'sd3196, -16'sd16069};
      5'd24: rom = {16'sd16384, 16'sd0};
      5'd25: rom = {16'sd13623, -16'sd9102};
      5'd26: rom = {16'sd6270, -16'sd15137};
      5'd27: rom = {-16'sd3196, -16'sd16069};
      5'd28: rom = {-16'sd11585, -16'sd11585};
      5'd29: rom = {-16'sd16069, -16'sd3196};
      5'd30: rom = {-16'sd15137, 16'sd6270};
      5'd31: rom = {-16'sd9102, 16'sd13623};
    endcase
  end

  assign rom_re = rom[31:16];
  assign rom_im = rom[15:0];

  assign factor_re = rom_re;
  assign factor_im = in_inverse ? -rom_im : rom_im;

  // OPERANDS
  always_ff @(posedge clk) begin
    sample_re <= $signed(in_re);
    sample_im <= $signed(in_im);
    weight_re <= factor_re;
    weight_im <= factor_im;
  end

  // PARTIAL PRODUCTS
  // Each 16x16 product is split on the factor into a signed high byte and an unsigned low byte.
  always_ff @(posedge clk) begin
    rr_high <= sample_re * $signed(weight_re[15:8]);
    ii_high <= sample_im * $signed(weight_im[15:8]);
    ri_high <= sample_re * $signed(weight_im[15:8]);
    ir_high <= sample_im * $signed(weight_re[15:8]);
    rr_low <= sample_re * $signed({1'b0, weight_re[7:0]});
    ii_low <= sample_im * $signed({1'b0, weight_im[7:0]});
    ri_low <= sample_re * $signed({1'b0, weight_im[7:0]});
    ir_low <= sample_im * $signed({1'b0, weight_re[7:0]});
  end

  // SUM AND ROUNDING
  assign total_re = 18'(((32'(rr_high) <<< 8) + 32'(rr_low) - (32'(ii_high) <<< 8) - 32'(ii_low) + HALF) >>> 14);
  assign total_im = 18'(((32'(ri_high) <<< 8) + 32'(ri_low) + (32'(ir_high) <<< 8) + 32'(ir_low) + HALF) >>> 14);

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
