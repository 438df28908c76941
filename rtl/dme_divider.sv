// Sequential signed division truncating toward zero, one quotient bit a cycle.
module dme_divider #(
  parameter int NUMERATOR_WIDTH = 24,
  parameter int DENOMINATOR_WIDTH = 18,
  parameter int QUOTIENT_WIDTH = 8       // the caller keeps |quotient| below 2^QUOTIENT_WIDTH
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,
  input  logic signed [NUMERATOR_WIDTH-1:0]   numerator,
  input  logic signed [DENOMINATOR_WIDTH-1:0] denominator,  // never 0
  output logic                               busy,
  output logic                               done,          // quotient valid from this cycle on
  output logic signed [QUOTIENT_WIDTH:0]      quotient
);

  localparam int SHIFTED_WIDTH = DENOMINATOR_WIDTH + QUOTIENT_WIDTH - 1;
  localparam int WORK_WIDTH = (SHIFTED_WIDTH > NUMERATOR_WIDTH) ? SHIFTED_WIDTH : NUMERATOR_WIDTH;
  function automatic int bits_for(int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_WIDTH = bits_for(QUOTIENT_WIDTH);

  logic [WORK_WIDTH-1:0]     remainder;
  logic [WORK_WIDTH-1:0]     divisor;        // |denominator| shifted to the current quotient bit
  logic [QUOTIENT_WIDTH-1:0] magnitude;
  logic                      negative;
  logic [COUNT_WIDTH-1:0]    steps_left;
  logic [WORK_WIDTH:0]       trial;

  // OPERAND MAGNITUDES
  logic [NUMERATOR_WIDTH-1:0]   numerator_magnitude;
  logic [DENOMINATOR_WIDTH-1:0] denominator_magnitude;

  assign numerator_magnitude = numerator[NUMERATOR_WIDTH-1] ? NUMERATOR_WIDTH'(-numerator) : NUMERATOR_WIDTH'(numerator);
  assign denominator_magnitude = denominator[DENOMINATOR_WIDTH-1] ? DENOMINATOR_WIDTH'(-denominator) : DENOMINATOR_WIDTH'(denominator);

  // RESTORING STEP
  assign trial = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      done <= 1'b0;
    end else begin
      done <= (steps_left == COUNT_WIDTH'(1));
      if (start) begin
        steps_left <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      end else if (steps_left != '0) begin
        steps_left <= steps_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= WORK_WIDTH'(numerator_magnitude);
      divisor <= WORK_WIDTH'(denominator_magnitude) << (QUOTIENT_WIDTH - 1);
      negative <= numerator[NUMERATOR_WIDTH-1] ^ denominator[DENOMINATOR_WIDTH-1];
    end else if (steps_left != '0) begin
      if (!trial[WORK_WIDTH]) begin
        remainder <= trial[WORK_WIDTH-1:0];
      end
      divisor <= divisor >> 1;
      magnitude <= {magnitude[QUOTIENT_WIDTH-2:0], !trial[WORK_WIDTH]};
    end
  end

  assign busy = (steps_left != '0);
  assign quotient = negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});

endmodule
