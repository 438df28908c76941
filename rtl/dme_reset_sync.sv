// Reset synchroniser for one clock domain, asserted and released on the domain's clock.
module dme_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_sync_n
);

  logic [2:0] stage;

  // The port is sampled for assertion as well as release, so the domain enters and leaves reset on a clock edge.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_in_n};
  end

  // Scan shift drives the reset straight from the port, so that it is controllable
  assign rst_early_n = test_mode ? rst_in_n : stage[1];
  assign rst_sync_n = test_mode ? rst_in_n : stage[2];

endmodule
