// Twiddle multiplier after the fourth butterfly, W8 to the power c*(p3 + 2*q4), by constant multiplication.
module dme_fft_twiddle8 #(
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

  // round(16384*cos(pi/4)), the magnitude of both parts of W8 and W8^3
  localparam logic signed [16:0] ROOT_HALF = 17'sd11585;

  // Product selects of the rounding stage
  localparam logic [1:0] SOURCE_SUM        = 2'd0;
  localparam logic [1:0] SOURCE_DIFFERENCE = 2'd1;
  localparam logic [1:0] SOURCE_REAL       = 2'd2;
  localparam logic [1:0] SOURCE_IMAG       = 2'd3;

  logic [2:0]                position;
  logic [1:0]                rotation;
  logic signed [15:0]        sample_re;
  logic signed [15:0]        sample_im;
  logic signed [16:0]        sum;
  logic signed [16:0]        difference;
  logic [1:0]                rotation_q;
  logic signed [31:0]        product_sum;
  logic signed [31:0]        product_difference;
  logic signed [31:0]        scaled_re;
  logic signed [31:0]        scaled_im;
  logic [1:0]                rotation_p;
  logic [1:0]                source_re;
  logic [1:0]                source_im;
  logic                      negate_re;
  logic                      negate_im;
  logic signed [31:0]        operand_re;
  logic signed [31:0]        operand_im;
  logic signed [17:0]        total_re;
  logic signed [17:0]        total_im;
  logic [LATENCY-1:0]        valid_line;
  logic [TAG_WIDTH:0]        meta_line [LATENCY];

  // POSITION IN THE BLOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  // Odd positions turn by W8^(p3 + 2*q4); even positions pass unchanged
  assign rotation = position[0] ? {position[1], position[2]} : 2'd0;

  // SUM AND DIFFERENCE
  always_ff @(posedge clk) begin
    sample_re <= $signed(in_re);
    sample_im <= $signed(in_im);
    sum <= 17'($signed(in_re)) + 17'($signed(in_im));
    difference <= 17'($signed(in_im)) - 17'($signed(in_re));
    rotation_q <= rotation;
  end

  // CONSTANT PRODUCTS
  always_ff @(posedge clk) begin
    product_sum <= 32'(sum) * 32'(ROOT_HALF);
    product_difference <= 32'(difference) * 32'(ROOT_HALF);
    scaled_re <= 32'(sample_re) <<< 14;
    scaled_im <= 32'(sample_im) <<< 14;
    rotation_p <= rotation_q;
  end

  // SIGN AND SOURCE PER ROTATION
  // W8^0 = 1, W8^1 = c(1 - j), W8^2 = -j, W8^3 = -c(1 + j) forward, conjugated for the inverse.
  always_comb begin
    case ({meta_line[1][TAG_WIDTH], rotation_p})
      3'b0_00: {source_re, negate_re, source_im, negate_im} = {SOURCE_REAL, 1'b0, SOURCE_IMAG, 1'b0};
      3'b0_01: {source_re, negate_re, source_im, negate_im} = {SOURCE_SUM, 1'b0, SOURCE_DIFFERENCE, 1'b0};
      3'b0_10: {source_re, negate_re, source_im, negate_im} = {SOURCE_IMAG, 1'b0, SOURCE_REAL, 1'b1};
      3'b0_11: {source_re, negate_re, source_im, negate_im} = {SOURCE_DIFFERENCE, 1'b0, SOURCE_SUM, 1'b1};
      3'b1_00: {source_re, negate_re, source_im, negate_im} = {SOURCE_REAL, 1'b0, SOURCE_IMAG, 1'b0};
      3'b1_01: {source_re, negate_re, source_im, negate_im} = {SOURCE_DIFFERENCE, 1'b1, SOURCE_SUM, 1'b0};
      3'b1_10: {source_re, negate_re, source_im, negate_im} = {SOURCE_IMAG, 1'b1, SOURCE_REAL, 1'b0};
      3'b1_11: {source_re, negate_re, source_im, negate_im} = {SOURCE_SUM, 1'b1, SOURCE_DIFFERENCE, 1'b1};
    endcase
  end

  always_comb begin
    case (source_re)
      SOURCE_SUM:        operand_re = product_sum;
      SOURCE_DIFFERENCE: operand_re = product_difference;
      SOURCE_REAL:       operand_re = scaled_re;
      SOURCE_IMAG:       operand_re = scaled_im;
    endcase
  end

  always_comb begin
    case (source_im)
      SOURCE_SUM:        operand_im = product_sum;
      SOURCE_DIFFERENCE: operand_im = product_difference;
      SOURCE_REAL:       operand_im = scaled_re;
      SOURCE_IMAG:       operand_im = scaled_im;
    endcase
  end

  // ROUNDING
  // -P + 8192 is formed as ~P + 8193, so the negation costs no second adder.
  assign total_re = 18'(((operand_re ^ {32{negate_re}}) + (negate_re ? 32'sd8193 : 32'sd8192)) >>> 14);
  assign total_im = 18'(((operand_im ^ {32{negate_im}}) + (negate_im ? 32'sd8193 : 32'sd8192)) >>> 14);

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
