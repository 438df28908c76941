// Unit testbench of the peak fitter: surfaces streamed as the inverse column pass, RS words checked.
module tb;

  localparam int MAX_SURFACES = 4000;
  localparam int WORDS = 1 + MAX_SURFACES * 1027;

  logic        clk;
  logic        rst_n;
  logic        pf_valid;
  logic        pf_first;
  logic        pf_last;
  logic [4:0]  pf_x;
  logic [4:0]  pf_y;
  logic [15:0] pf_value;
  logic [14:0] pf_tag;
  logic        rs_we;
  logic [9:0]  rs_row;
  logic [4:0]  rs_col;
  logic [47:0] rs_data;
  logic        pf_busy;
  logic        tile_done;

  dme_peak_fitter dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .pf_valid(pf_valid),
    .pf_first(pf_first),
    .pf_last(pf_last),
    .pf_x(pf_x),
    .pf_y(pf_y),
    .pf_value(pf_value),
    .pf_tag(pf_tag),
    .rs_we(rs_we),
    .rs_row(rs_row),
    .rs_col(rs_col),
    .rs_data(rs_data),
    .pf_busy(pf_busy),
    .tile_done(tile_done)
  );

  logic [31:0] table_words [0:WORDS-1];
  int          surface_count;
  int          written;
  int          errors;
  int          open_passes;
  int          longest_wait;
  int          wait_cycles;
  int          idle_gated_edges;
  int          idle_cycles;
  logic [62:0] expected [$];   // {row, col, data}

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  function automatic logic [4:0] bitrev5(logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // CHECK
  always @(posedge clk) begin
    if (rst_n) begin
      if (pf_busy !== (open_passes > 0)) begin
        if (errors < 20) begin
          $display("pf_busy %b with %0d passes open at %0t", pf_busy, open_passes, $time);
        end
        errors++;
      end
      if (tile_done !== rs_we) begin
        $error("tile_done differs from rs_we");
        errors++;
      end
      if (rs_we) begin
        if (expected.size() == 0) begin
          $error("RS write with no pass pending");
          errors++;
        end else begin
          if ({rs_row, rs_col, rs_data} !== expected[0]) begin
            if (errors < 20) begin
              $display("MISMATCH surface %0d: got row %0d col %0d data %012x, expected row %0d col %0d data %012x",
                       written, rs_row, rs_col, rs_data, expected[0][62:53], expected[0][52:48], expected[0][47:0]);
            end
            errors++;
          end
          void'(expected.pop_front());
          written++;
        end
        if (wait_cycles > longest_wait) begin
          longest_wait = wait_cycles;
        end
      end
      wait_cycles++;
      if (pf_valid && pf_last) begin
        wait_cycles = 0;
      end
      open_passes += (pf_valid && pf_first) ? 1 : 0;
      open_passes -= rs_we ? 1 : 0;
      if (!pf_busy && !pf_valid) begin
        idle_cycles++;
      end
    end
  end

  always @(posedge dut.gclk) begin
    if (rst_n && !pf_busy && !pf_valid && !rs_we) begin
      idle_gated_edges++;
    end
  end

  // STIMULUS
  task automatic idle();
    pf_valid = 1'b0;
    pf_first = $urandom;
    pf_last = $urandom;
    pf_x = $urandom;
    pf_y = $urandom;
    pf_value = $urandom;
  endtask

  initial begin
    string path;
    int    base;
    int    gap_percent;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.hex";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 10;
    end
    $readmemh(path, table_words);
    surface_count = int'(table_words[0]);
    if (surface_count < 1 || surface_count > MAX_SURFACES) begin
      $fatal(1, "bad surface count %0d in %s", surface_count, path);
    end
    $display("peak fitter bench: %0d surfaces from %s, %0d%% idle cycles in a pass", surface_count, path, gap_percent);

    errors = 0;
    written = 0;
    open_passes = 0;
    longest_wait = 0;
    wait_cycles = 0;
    idle_gated_edges = 0;
    idle_cycles = 0;
    rst_n = 1'b0;
    idle();
    pf_tag = '0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int n = 0; n < surface_count; n++) begin
      base = 1 + n * 1027;
      expected.push_back({table_words[base][14:0], table_words[base+1][15:0], table_words[base+2]});

      // back to back, short gap or long idle spell
      case ($urandom_range(3))
        0: ;
        1: repeat ($urandom_range(1, 5)) @(posedge clk);
        default: repeat ($urandom_range(30, 90)) @(posedge clk);
      endcase

      for (int x = 0; x < 32; x++) begin
        for (int k = 0; k < 32; k++) begin
          logic [4:0] y;
          y = bitrev5(5'(k));
          while (int'($urandom_range(99)) < gap_percent) begin
            @(posedge clk);
            #1 idle();
          end
          @(posedge clk);
          #1;
          pf_valid = 1'b1;
          pf_first = (x == 0 && k == 0);
          pf_last = (x == 31 && k == 31);
          pf_x = 5'(x);
          pf_y = y;
          pf_value = table_words[base + 3 + 32*y + x][15:0];
          pf_tag = table_words[base][14:0];
        end
      end
      @(posedge clk);
      #1 idle();
    end
    repeat (100) @(posedge clk);

    if (written != surface_count) begin
      $error("%0d RS writes for %0d surfaces", written, surface_count);
      errors++;
    end
    $display("peak fitter: RS write %0d cycles after the last sample at most; %0d gated clock edges in %0d idle cycles",
             longest_wait, idle_gated_edges, idle_cycles);
    if (errors == 0) begin
      $display("PASS peak fitter: %0d surfaces bit-exact", written);
    end else begin
      $error("FAIL peak fitter: %0d errors in %0d surfaces", errors, written);
    end
    $finish;
  end

endmodule
