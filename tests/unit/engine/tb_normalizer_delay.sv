// Bench stand-in that adds EXTRA cycles behind the normaliser, to run the engine at other normaliser latencies.
module dme_normalizer #(
  parameter int EXTRA = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_s,
  input  logic [31:0] in_r,
  input  logic [31:0] floor,
  output logic        out_valid,
  output logic [31:0] out_u
);

  logic        core_valid;
  logic [31:0] core_u;
  logic        valid_line [EXTRA];
  logic [31:0] unit_line [EXTRA];

  dme_normalizer_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_s(in_s),
    .in_r(in_r),
    .floor(floor),
    .out_valid(core_valid),
    .out_u(core_u)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EXTRA; i++) valid_line[i] <= 1'b0;
    end else begin
      valid_line[0] <= core_valid;
      for (int i = 1; i < EXTRA; i++) valid_line[i] <= valid_line[i-1];
    end
  end

  always_ff @(posedge clk) begin
    unit_line[0] <= core_u;
    for (int i = 1; i < EXTRA; i++) unit_line[i] <= unit_line[i-1];
  end

  assign out_valid = valid_line[EXTRA-1];
  assign out_u = unit_line[EXTRA-1];

endmodule
