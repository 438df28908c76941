// Delay-feedback butterfly stage that first rotates the last quarter of each block by -j (forward) or +j (inverse).
module dme_fft_bf2 #(
  parameter int SPAN      = 8,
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

  localparam int POSITION_WIDTH = $clog2(4 * SPAN);

  logic [POSITION_WIDTH-1:0] position;
  logic                      rotate;
  logic signed [16:0]        wide_re;
  logic signed [16:0]        wide_im;
  logic signed [16:0]        rotated_re;
  logic signed [16:0]        rotated_im;
  logic                      rotated_valid;
  logic                      rotated_inverse;
  logic [TAG_WIDTH-1:0]      rotated_tag;

  // POSITION IN THE BLOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (in_valid) begin
      position <= position + 1'b1;
    end
  end

  assign rotate = position[POSITION_WIDTH-1] & position[POSITION_WIDTH-2];

  // ROTATION BY J
  // Negating -32768 gives +32768, so the rotated operand is carried on 17 bits.
  assign wide_re = 17'($signed(in_re));
  assign wide_im = 17'($signed(in_im));

  always_ff @(posedge clk) begin
    if (!rotate) begin
      rotated_re <= wide_re;
      rotated_im <= wide_im;
    end else if (in_inverse) begin
      rotated_re <= -wide_im;
      rotated_im <= wide_re;
    end else begin
      rotated_re <= wide_im;
      rotated_im <= -wide_re;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotated_inverse <= in_inverse;
    rotated_tag <= in_tag;
  end

  // BUTTERFLY
  dme_fft_bf1 #(
    .SPAN(SPAN),
    .IN_WIDTH(17),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_butterfly (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(rotated_valid),
    .in_inverse(rotated_inverse),
    .in_tag(rotated_tag),
    .in_re(rotated_re),
    .in_im(rotated_im),
    .out_valid(out_valid),
    .out_inverse(out_inverse),
    .out_tag(out_tag),
    .out_re(out_re),
    .out_im(out_im)
  );

endmodule
