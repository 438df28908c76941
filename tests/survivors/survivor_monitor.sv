module dme_survivor_monitor;

  // SELF-TEST
  // +survivor_self_test taints S3 reads instead of writes for survivor 5, so that the check fails.
  bit self_test;

  initial begin
    self_test = $test$plusargs("survivor_self_test");
    if (self_test) begin
      $display("SURVIVOR INFO self-test: survivor 5 taints S3 reads instead of writes");
    end
  end

  // COUNTS
  // Per survivor, differ counts where the mutated point differs from the design and reached where that
  // difference would be stored or used. Any reached event fails the run.
  longint differ [5];
  longint reached [5];
  longint detail [5];
  int     numbers [5] = '{4, 5, 12, 15, 27};

  // Where the design itself shows the monitor's model, a disagreement fails the run, so that a wrong
  // hierarchical path or pipeline offset cannot pass as a zero.
  longint model_errors;

  initial begin
    model_errors = 0;
  end

  task automatic model_error(input string text);
    if (model_errors == 0) begin
      $error("survivor monitor model: %s", text);
    end
    model_errors++;
  endtask

  task automatic reach(input int index, input string text);
    if (reached[index] == 0) begin
      $error("survivor %0d: %s", numbers[index], text);
    end
    reached[index]++;
  endtask

  initial begin
    foreach (differ[i]) begin
      differ[i] = 0;
      reached[i] = 0;
      detail[i] = 0;
    end
  end

  // SURVIVOR 4: WW ORDER STUCK AT 1
  // The warp reads the order through pick_buf, which it stores in tile_buf_q and tile_tag_q on every
  // gclk edge in WARP_IDLE. The stuck order changes pick_buf only when both windows are available.
  always @(posedge copper_dme_tb.dut.u_loader.clk) begin
    if (copper_dme_tb.dut.u_loader.u_ww_pair.order === 1'b0) begin
      differ[0]++;
    end
  end

  always @(posedge copper_dme_tb.dut.u_warp.gclk) begin
    if (copper_dme_tb.dut.u_warp.state_q == 3'd0 && copper_dme_tb.dut.u_warp.available == 2'b11) begin
      detail[0]++;
      if (copper_dme_tb.dut.u_warp.ww_order !== 1'b1) begin
        reach(0, "the warp stores a pick of window 0 by order 0 with both windows full");
      end
    end
  end

  // SURVIVOR 5: S3 READ ENABLE DURING WRITES
  // With A_REN high on a write the macro writes its word through to A_DOUT, which otherwise holds the
  // last read. The difference lasts until the next read and reaches rdata one edge later.
  bit          dout_taint;
  bit          rdata_taint;
  bit          dout_seen_valid;
  bit          read_seen;
  logic [63:0] dout_seen;

  initial begin
    dout_taint = 1'b0;
    rdata_taint = 1'b0;
    dout_seen_valid = 1'b0;
  end

  wire s3_write = copper_dme_tb.dut.u_engine.u_s3.en_q === 1'b1 && copper_dme_tb.dut.u_engine.u_s3.we_q === 1'b1;
  wire s3_read = copper_dme_tb.dut.u_engine.u_s3.en_q === 1'b1 && copper_dme_tb.dut.u_engine.u_s3.we_q === 1'b0;

  always @(posedge copper_dme_tb.dut.u_engine.u_s3.clk) begin
    if (s3_write) begin
      differ[1]++;
    end
    if (dout_seen_valid && copper_dme_tb.dut.u_engine.u_s3.rdata !== dout_seen) begin
      model_error("S3 rdata is not dout of one edge earlier");
    end
    if (dout_seen_valid && copper_dme_tb.dut.u_engine.u_s3.dout !== dout_seen && !read_seen) begin
      model_error("S3 dout changed on an edge without a read");
    end
    dout_seen = copper_dme_tb.dut.u_engine.u_s3.dout;
    read_seen = s3_read;
    dout_seen_valid = 1'b1;
    rdata_taint <= dout_taint;
    if (self_test ? s3_read : s3_write) begin
      dout_taint <= 1'b1;
    end else if (self_test ? s3_write : s3_read) begin
      dout_taint <= 1'b0;
    end
  end

  // Both capture registers of the engine take S3's rdata, capture_scan for bank source 3 and capture_ref
  // for the inverse row pass with source bit 0 set.
  logic       info_valid;
  logic       info_word;
  logic [2:0] info_pass;
  logic [2:0] info_source;

  logic        scan_from_s3;
  logic        ref_from_s3;
  bit          scan_check;
  bit          ref_check;
  logic [63:0] s3_taken;

  initial begin
    scan_check = 1'b0;
    ref_check = 1'b0;
  end

  always @(posedge copper_dme_tb.dut.u_engine.gclk) begin
    info_valid = copper_dme_tb.dut.u_engine.read_info[4].valid;
    info_word = copper_dme_tb.dut.u_engine.read_info[4].word;
    info_pass = copper_dme_tb.dut.u_engine.read_info[4].pass;
    info_source = copper_dme_tb.dut.u_engine.read_info[4].source;
    scan_from_s3 = info_valid === 1'b1 && info_word === 1'b1 && info_source != 3'b000 && info_source != 3'b001
                   && info_source[1:0] == 2'b11;
    ref_from_s3 = info_valid === 1'b1 && info_pass == 3'd4 && info_source[0] === 1'b1;

    // capture seen one gclk edge later
    if (scan_check && copper_dme_tb.dut.u_engine.capture_scan !== s3_taken) begin
      model_error("capture_scan does not hold the S3 data taken at the edge before");
    end
    if (ref_check && copper_dme_tb.dut.u_engine.capture_ref !== s3_taken) begin
      model_error("capture_ref does not hold the S3 data taken at the edge before");
    end
    scan_check = scan_from_s3;
    ref_check = ref_from_s3;
    s3_taken = copper_dme_tb.dut.u_engine.u_s3.rdata;

    if (scan_from_s3 || ref_from_s3) begin
      detail[1]++;
    end
    if (rdata_taint && scan_from_s3) begin
      reach(1, "capture_scan takes S3 data that followed a write");
    end
    if (rdata_taint && ref_from_s3) begin
      reach(1, "capture_ref takes S3 data that followed a write");
    end
  end

  // SURVIVOR 12: OUTLIER_MAX WITHOUT RESET
  // After a reset the mutant keeps its last outlier_max until the next fit_start loads it. The median
  // samples it every edge into test_close, which is used in the next cycle when test_valid is set and
  // no new start takes priority.
  bit   outlier_stale;
  bit   mesh_reset_done;    // the bench's first reset comes a cycle after time 0
  bit   close_stale;
  logic pick_seen;
  logic mesh_reset_seen;

  initial begin
    outlier_stale = 1'b1;
    mesh_reset_done = 1'b0;
    close_stale = 1'b1;
  end

  always @(posedge copper_dme_tb.dut.u_mesh.clk or negedge copper_dme_tb.dut.u_mesh.rst_n) begin
    if (!copper_dme_tb.dut.u_mesh.rst_n) begin
      outlier_stale <= 1'b1;
      mesh_reset_done <= 1'b1;
    end else if (copper_dme_tb.dut.u_mesh.fit_start) begin
      outlier_stale <= 1'b0;
    end
  end

  always @(posedge copper_dme_tb.dut.u_mesh.clk) begin
    if (outlier_stale) begin
      differ[2]++;
      if (mesh_reset_done && copper_dme_tb.dut.u_mesh.outlier_max !== 16'd0) begin
        model_error("outlier_max is not at its reset value before its first load");
      end
    end
    if (copper_dme_tb.dut.u_mesh.u_median.pick_valid === 1'b1) begin
      detail[2]++;
    end
    if (copper_dme_tb.dut.u_mesh.rst_n === 1'b1 && mesh_reset_seen === 1'b1
        && copper_dme_tb.dut.u_mesh.u_median.test_valid !== pick_seen) begin
      model_error("test_valid does not follow pick_valid by one edge");
    end
    pick_seen = copper_dme_tb.dut.u_mesh.u_median.pick_valid;
    mesh_reset_seen = copper_dme_tb.dut.u_mesh.rst_n;
    close_stale <= outlier_stale;
    if (close_stale && copper_dme_tb.dut.u_mesh.rst_n === 1'b1
        && copper_dme_tb.dut.u_mesh.u_median.test_valid === 1'b1
        && copper_dme_tb.dut.u_mesh.u_median.start !== 1'b1) begin
      reach(2, "the median uses a close test made with outlier_max before its first load");
    end
  end

  // SURVIVOR 15: RW FRAMER EXPECT_TAG WITH THE QUEUE TAKEN AS FULL
  // The mutant computes expect_tag_next as if the queue head were valid. Mode 2 is MODE_FILL.
  logic [15:0] expect_mutant;

  always_comb begin
    expect_mutant = copper_dme_tb.dut.u_loader.u_rw_framer.expect_tag;
    if (!copper_dme_tb.dut.u_loader.u_rw_framer.same_tag && copper_dme_tb.dut.u_loader.u_rw_framer.tag_seen
        && copper_dme_tb.dut.u_loader.u_rw_framer.mode != 2'd2
        && copper_dme_tb.dut.u_loader.u_rw_framer.head_free != 2'b00) begin
      expect_mutant = copper_dme_tb.dut.u_loader.u_rw_framer.next_tag;
    end
  end

  always @(posedge copper_dme_tb.dut.u_loader.clk) begin
    if (copper_dme_tb.dut.u_loader.u_rw_framer.busy !== 1'b1
        && expect_mutant !== copper_dme_tb.dut.u_loader.u_rw_framer.expect_tag_next) begin
      differ[3]++;
    end
    if (copper_dme_tb.dut.u_loader.u_rw_framer.busy === 1'b1
        && expect_mutant !== copper_dme_tb.dut.u_loader.u_rw_framer.expect_tag_next) begin
      model_error("expect_tag_next differs from the model with the queue busy");
    end
  end

  always @(posedge copper_dme_tb.dut.u_loader.gclk) begin
    if (copper_dme_tb.dut.u_loader.u_rw_framer.busy !== 1'b1) begin
      detail[3]++;
    end
    if (copper_dme_tb.dut.u_loader.rst_n === 1'b1 && copper_dme_tb.dut.u_loader.u_rw_framer.busy !== 1'b1
        && expect_mutant !== copper_dme_tb.dut.u_loader.u_rw_framer.expect_tag_next) begin
      reach(3, "expect_tag stores a next tag taken from an empty queue");
    end
  end

  // SURVIVOR 27: S3 LOW-HALF COLUMN WRITES ALSO WRITE THE HIGH HALF
  // A queued low-half write carries its sample in both halves, so the mutant mask 11 overwrites the high
  // half. The word keeps a mutant-only high half until a write with mask bit 1 restores it, and any read
  // of it in between takes the difference out of the macro.
  bit mask_differs_q;
  bit high_taint [256];

  initial begin
    mask_differs_q = 1'b0;
    foreach (high_taint[i]) begin
      high_taint[i] = 1'b0;
    end
  end

  always @(posedge copper_dme_tb.dut.u_engine.u_s3.clk) begin
    if (s3_write && mask_differs_q) begin
      differ[4]++;
      if (copper_dme_tb.dut.u_engine.u_s3.mask_q !== 2'b01) begin
        model_error("an S3 write with a differing mask does not carry mask 01");
      end
      high_taint[copper_dme_tb.dut.u_engine.u_s3.addr_q] <= 1'b1;
    end else if (s3_write && copper_dme_tb.dut.u_engine.u_s3.mask_q[1] === 1'b1) begin
      high_taint[copper_dme_tb.dut.u_engine.u_s3.addr_q] <= 1'b0;
    end
    if (s3_read) begin
      detail[4]++;
      if (high_taint[copper_dme_tb.dut.u_engine.u_s3.addr_q]) begin
        reach(4, "S3 reads a word whose high half a low-half write overwrote");
      end
    end
    mask_differs_q <= copper_dme_tb.dut.u_engine.bank_direct[3] !== 1'b1
                      && copper_dme_tb.dut.u_engine.g_bank[3].head_half === 1'b0;
  end

  // REPORT
  string notes [5] = '{
    "a: clk edges with order 0; b: warp picks stored with both windows free and order 0; detail: such picks",
    "a: S3 write edges; b: engine captures of S3 data after a write; detail: engine captures of S3 data",
    "a: clk edges before outlier_max is loaded; b: close tests used; detail: median picks",
    "a: clk edges expect_tag_next differs; b: gclk edges that store it; detail: gclk edges, queue empty",
    "a: S3 low-half writes; b: S3 reads of an overwritten high half; detail: S3 reads"
  };

  final begin
    $display("SURVIVOR MODEL %0d disagreements", model_errors);
    if (model_errors != 0) begin
      $display("SURVIVOR FAIL model: %0d disagreements with the design", model_errors);
    end
    foreach (numbers[i]) begin
      $display("SURVIVOR %0d a=%0d b=%0d detail=%0d (%s)", numbers[i], differ[i], reached[i], detail[i], notes[i]);
      if (reached[i] != 0) begin
        $display("SURVIVOR FAIL %0d: %0d events store or use the difference", numbers[i], reached[i]);
      end
    end
  end

endmodule

bind copper_dme_tb dme_survivor_monitor u_survivors ();
