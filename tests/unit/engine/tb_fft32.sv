// Unit bench of the FFT: per-cycle stimulus from a file, outputs compared in order with the reference.
module tb_fft32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid;
  logic        in_inverse;
  logic [1:0]  in_tag;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic        out_valid;
  logic        out_inverse;
  logic [1:0]  out_tag;
  logic [15:0] out_re;
  logic [15:0] out_im;

  logic [39:0] stimulus [0:65535];
  logic [35:0] expected [0:65535];
  int          cycles;
  int          outputs;
  int          checked = 0;
  int          errors = 0;
  int          first_in = -1;
  int          first_out = -1;
  int          cycle = 0;

  dme_fft32 #(.TAG_WIDTH(2)) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_inverse(in_inverse),
    .in_tag(in_tag),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(out_valid),
    .out_inverse(out_inverse),
    .out_tag(out_tag),
    .out_re(out_re),
    .out_im(out_im)
  );

  always #5 clk = ~clk;

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) folder = ".";
    $readmemh({folder, "/fft_stimulus.hex"}, stimulus);
    $readmemh({folder, "/fft_expected.hex"}, expected);
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 0;
    if (!$value$plusargs("outputs=%d", outputs)) outputs = 0;
    {in_valid, in_inverse, in_tag, in_re, in_im} = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      in_valid = stimulus[i][39];
      in_inverse = stimulus[i][38];
      in_tag = stimulus[i][37:36];
      in_re = stimulus[i][31:16];
      in_im = stimulus[i][15:0];
      if (in_valid && first_in < 0) first_in = cycle;
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (10) @(posedge clk);
    if (checked != outputs) begin
      $display("FAIL: %0d outputs seen, %0d expected", checked, outputs);
      errors++;
    end
    $display("FIGURE fft_latency %0d", first_out - first_in);
    $display("fft32: %0d outputs checked, %0d mismatches", checked, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) $error("fft32 bench failed");
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (first_out < 0) first_out = cycle;
      if ({1'b0, out_inverse, out_tag, out_re, out_im} !== expected[checked]) begin
        if (errors < 10) begin
          $display("mismatch at output %0d: got %h %h %h expected %h", checked,
                   {out_inverse, out_tag}, out_re, out_im, expected[checked]);
        end
        errors++;
      end
      checked++;
    end
  end

endmodule
