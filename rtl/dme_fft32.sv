// Radix-2^2 single-path delay-feedback 32-point FFT, natural order in and bit-reversed order out.
module dme_fft32 #(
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

  // Stage outputs, index 1 to 6 between the seven stages
  logic                 valid   [1:6];
  logic                 inverse [1:6];
  logic [TAG_WIDTH-1:0] tag     [1:6];
  logic [15:0]          re      [1:6];
  logic [15:0]          im      [1:6];

  // FIRST RADIX-4 GROUP
  dme_fft_bf1 #(
    .SPAN(16),
    .IN_WIDTH(16),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_inverse(in_inverse),
    .in_tag(in_tag),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(valid[1]),
    .out_inverse(inverse[1]),
    .out_tag(tag[1]),
    .out_re(re[1]),
    .out_im(im[1])
  );

  dme_fft_bf2 #(
    .SPAN(8),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[1]),
    .in_inverse(inverse[1]),
    .in_tag(tag[1]),
    .in_re(re[1]),
    .in_im(im[1]),
    .out_valid(valid[2]),
    .out_inverse(inverse[2]),
    .out_tag(tag[2]),
    .out_re(re[2]),
    .out_im(im[2])
  );

  dme_fft_twiddle #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_twiddle1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[2]),
    .in_inverse(inverse[2]),
    .in_tag(tag[2]),
    .in_re(re[2]),
    .in_im(im[2]),
    .out_valid(valid[3]),
    .out_inverse(inverse[3]),
    .out_tag(tag[3]),
    .out_re(re[3]),
    .out_im(im[3])
  );

  // SECOND RADIX-4 GROUP
  dme_fft_bf1 #(
    .SPAN(4),
    .IN_WIDTH(16),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[3]),
    .in_inverse(inverse[3]),
    .in_tag(tag[3]),
    .in_re(re[3]),
    .in_im(im[3]),
    .out_valid(valid[4]),
    .out_inverse(inverse[4]),
    .out_tag(tag[4]),
    .out_re(re[4]),
    .out_im(im[4])
  );

  dme_fft_bf2 #(
    .SPAN(2),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_stage4 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[4]),
    .in_inverse(inverse[4]),
    .in_tag(tag[4]),
    .in_re(re[4]),
    .in_im(im[4]),
    .out_valid(valid[5]),
    .out_inverse(inverse[5]),
    .out_tag(tag[5]),
    .out_re(re[5]),
    .out_im(im[5])
  );

  dme_fft_twiddle8 #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_twiddle2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[5]),
    .in_inverse(inverse[5]),
    .in_tag(tag[5]),
    .in_re(re[5]),
    .in_im(im[5]),
    .out_valid(valid[6]),
    .out_inverse(inverse[6]),
    .out_tag(tag[6]),
    .out_re(re[6]),
    .out_im(im[6])
  );

  // LAST RADIX-2 STAGE
  dme_fft_bf1 #(
    .SPAN(1),
    .IN_WIDTH(16),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_stage5 (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(valid[6]),
    .in_inverse(inverse[6]),
    .in_tag(tag[6]),
    .in_re(re[6]),
    .in_im(im[6]),
    .out_valid(out_valid),
    .out_inverse(out_inverse),
    .out_tag(out_tag),
    .out_re(out_re),
    .out_im(out_im)
  );

endmodule
