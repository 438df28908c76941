// Unit testbench of the normaliser against vectors from the exact-arithmetic script.
module tb;

  localparam int MAX_VECTORS = 200000;
  localparam int FLOOR_DELAY = 3;

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_s;
  logic [31:0] in_r;
  logic [31:0] floor;
  logic        out_valid;
  logic [31:0] out_u;

  dme_normalizer dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_s(in_s),
    .in_r(in_r),
    .floor(floor),
    .out_valid(out_valid),
    .out_u(out_u)
  );

  logic [31:0] table_words [0:4*MAX_VECTORS-1];
  int          vector_count;
  int          sent;
  int          checked;
  int          errors;
  longint      cycle;
  longint      sent_cycle [$];
  logic [31:0] expected [$];
  logic [31:0] floor_now;
  logic [31:0] floor_history [1:FLOOR_DELAY];
  int          gap_percent;

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // FLOOR, DELAYED TO THE STAGE THAT READS IT
  always_ff @(posedge clk) begin
    floor_history[1] <= floor_now;
    for (int k = FLOOR_DELAY; k > 1; k--) begin
      floor_history[k] <= floor_history[k-1];
    end
  end

  assign floor = floor_history[FLOOR_DELAY];

  // CHECK
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $error("output with no bin in flight");
        errors++;
      end else begin
        if (out_u !== expected[0]) begin
          if (errors < 20) begin
            $display("MISMATCH bin %0d: got %08x expected %08x", checked, out_u, expected[0]);
          end
          errors++;
        end
        if (cycle - sent_cycle[0] != longint'(dut.LATENCY)) begin
          $error("latency %0d, expected %0d", cycle - sent_cycle[0], dut.LATENCY);
          errors++;
        end
        void'(expected.pop_front());
        void'(sent_cycle.pop_front());
        checked++;
      end
    end
  end

  // STIMULUS
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    $readmemh(path, table_words);
    vector_count = int'(table_words[0]);
    if (vector_count < 1 || vector_count >= MAX_VECTORS) begin
      $fatal(1, "bad vector count %0d in %s", vector_count, path);
    end
    $display("normalizer bench: %0d vectors from %s, %0d%% idle cycles", vector_count, path, gap_percent);

    cycle = 0;
    errors = 0;
    checked = 0;
    sent = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_s = '0;
    in_r = '0;
    floor_now = '0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    while (sent < vector_count) begin
      @(posedge clk);
      #1;
      if (int'($urandom_range(99)) < gap_percent) begin
        in_valid = 1'b0;
        in_s = $urandom;
        in_r = $urandom;
        floor_now = $urandom;
      end else begin
        in_valid = 1'b1;
        in_s = table_words[4*sent+4];
        in_r = table_words[4*sent+5];
        floor_now = table_words[4*sent+6];
        expected.push_back(table_words[4*sent+7]);
        sent_cycle.push_back(cycle);
        sent++;
      end
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
    repeat (40) @(posedge clk);

    if (checked != vector_count) begin
      $error("checked %0d of %0d bins", checked, vector_count);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS normalizer: %0d bins bit-exact, latency %0d", checked, dut.LATENCY);
    end else begin
      $error("FAIL normalizer: %0d errors in %0d bins", errors, checked);
    end
    $finish;
  end

endmodule
