// Radix-2 delay-feedback butterfly stage of the 32-point FFT, with half-up rounding of every output.
module dme_fft_bf1 #(
  parameter int SPAN      = 16,
  parameter int IN_WIDTH  = 16,
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 in_inverse,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [IN_WIDTH-1:0]  in_re,
  input  logic [IN_WIDTH-1:0]  in_im,
  output logic                 out_valid,
  output logic                 out_inverse,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_re,
  output logic [15:0]          out_im
);

  localparam int POSITION_WIDTH = $clog2(2 * SPAN);
  localparam int META_WIDTH = TAG_WIDTH + 1;

  // The delay line holds raw sums and differences and rounding is applied on the way out, so the
  // feedback loop is only the subtractor and the select. A difference against a rotated operand
  // reaches -65536..65535, which is why the line is 17 bits wide.
  localparam int LINE_WIDTH = 17;

  logic [POSITION_WIDTH-1:0]      position;
  logic                           second_half;
  logic signed [IN_WIDTH-1:0]     operand_re;
  logic signed [IN_WIDTH-1:0]     operand_im;
  logic signed [IN_WIDTH-1:0]     addend_re;
  logic signed [IN_WIDTH-1:0]     addend_im;
  logic signed [LINE_WIDTH-1:0]   line_re [SPAN];
  logic signed [LINE_WIDTH-1:0]   line_im [SPAN];
  logic signed [LINE_WIDTH-1:0]   head_re;
  logic signed [LINE_WIDTH-1:0]   head_im;
  logic signed [LINE_WIDTH:0]     sum_re;
  logic signed [LINE_WIDTH:0]     sum_im;
  logic signed [LINE_WIDTH:0]     rounded_re;
  logic signed [LINE_WIDTH:0]     rounded_im;
  logic [SPAN-1:0]                valid_line;
  logic [META_WIDTH-1:0]          meta_line [SPAN];

  // POSITION IN THE FRAME
  // Every pass is a whole number of contiguous 32-sample frames, so counting valid samples is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  assign second_half = in_valid & position[POSITION_WIDTH-1];
  assign operand_re = $signed(in_re);
  assign operand_im = $signed(in_im);

  // FEEDBACK LOOP
  assign head_re = second_half ? line_re[SPAN-1] - operand_re : LINE_WIDTH'(operand_re);
  assign head_im = second_half ? line_im[SPAN-1] - operand_im : LINE_WIDTH'(operand_im);

  always_ff @(posedge clk) begin
    line_re[0] <= head_re;
    line_im[0] <= head_im;
    for (int i = 1; i < SPAN; i++) begin
      line_re[i] <= line_re[i-1];
      line_im[i] <= line_im[i-1];
    end
  end

  // OUTPUT ROUNDING
  assign addend_re = operand_re & {IN_WIDTH{second_half}};
  assign addend_im = operand_im & {IN_WIDTH{second_half}};
  assign sum_re = (LINE_WIDTH+1)'(line_re[SPAN-1]) + (LINE_WIDTH+1)'(addend_re);
  assign sum_im = (LINE_WIDTH+1)'(line_im[SPAN-1]) + (LINE_WIDTH+1)'(addend_im);
  assign rounded_re = (sum_re + 1) >>> 1;
  assign rounded_im = (sum_im + 1) >>> 1;

  always_ff @(posedge clk) begin
    out_re <= rounded_re[15:0];
    out_im <= rounded_im[15:0];
  end

  // SAMPLE INFORMATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
      out_valid <= 1'b0;
    end else begin
      valid_line <= (valid_line << 1) | SPAN'(in_valid);
      out_valid <= valid_line[SPAN-1];
    end
  end

  always_ff @(posedge clk) begin
    meta_line[0] <= {in_inverse, in_tag};
    for (int i = 1; i < SPAN; i++) begin
      meta_line[i] <= meta_line[i-1];
    end
    {out_inverse, out_tag} <= meta_line[SPAN-1];
  end

  // RANGE CHECK
  always_ff @(posedge clk) begin
    if (valid_line[SPAN-1]) begin
      assert (rounded_re[LINE_WIDTH:15] == '0 || rounded_re[LINE_WIDTH:15] == '1)
        else $error("butterfly output out of 16-bit range");
      assert (rounded_im[LINE_WIDTH:15] == '0 || rounded_im[LINE_WIDTH:15] == '1)
        else $error("butterfly output out of 16-bit range");
    end
  end

endmodule
