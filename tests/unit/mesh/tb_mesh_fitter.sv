// Unit testbench of the mesh fitter, driven by the command file of mesh_vectors.py.
`timescale 1ns / 1ps

module tb_mesh_fitter #(
  parameter int N_UNITS = 2
);

  // Commands, six hex fields each:
  //   1 lambda sweeps quality_min outlier_max lane   configuration inputs
  //   2 row col word                                 RS write from the peak fitter
  //   3 row                                          row start
  //   4 busy                                         pf_busy level
  //   5                                              wait until the fit has ended
  //   6 row lane, then lane x (7 word)               FM row check through the warp port
  //   8 row valid                                    ROW_STATUS check
  //   9 mode                                         mn_ready: 0 low, 1 high, 2 random
  //   a cycles                                       wait
  //   b busy                                         fit_busy check
  //   c beats                                        wait until that many mn_ beats arrived
  localparam int FIELDS = 6;
  localparam int MAX_COMMANDS = 1 << 16;
  localparam int MAX_BEATS = 1 << 14;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_early_n = 1'b0;

  always #4 clk = ~clk;

  // DUT
  logic [11:0]     cfg_lambda = 12'd1024;
  logic [6:0]      cfg_sweeps = 7'd32;
  logic [15:0]     cfg_quality_min = 16'd1024;
  logic [15:0]     cfg_outlier_max = 16'd512;
  logic [5:0]      cfg_lane_tiles = 6'd32;
  logic            rs_we = 1'b0;
  logic [9:0]      rs_row = '0;
  logic [4:0]      rs_col = '0;
  logic [47:0]     rs_data = '0;
  logic            pf_busy = 1'b0;
  logic            row_start = 1'b0;
  logic [9:0]      row_start_row = '0;
  logic            fit_busy;
  logic [9:0]      last_row_start;
  logic            last_row_start_valid;
  logic            fm_rd_en = 1'b0;
  logic [7:0]      fm_rd_addr = '0;
  logic            fm_rd_gnt;
  logic [31:0]     fm_rd_data;
  logic [7:0][9:0] fm_slot_row;
  logic [7:0]      fm_slot_valid;
  logic [9:0]      row_status_row;
  logic            row_status_valid;
  logic            mn_valid;
  logic            mn_ready = 1'b0;
  logic [47:0]     mn_data;

  dme_mesh_fitter #(
    .N_MESH_UNITS(N_UNITS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .rst_early_n(rst_early_n),
    .test_mode(1'b0),
    .cfg_lambda(cfg_lambda),
    .cfg_sweeps(cfg_sweeps),
    .cfg_quality_min(cfg_quality_min),
    .cfg_outlier_max(cfg_outlier_max),
    .cfg_lane_tiles(cfg_lane_tiles),
    .rs_we(rs_we),
    .rs_row(rs_row),
    .rs_col(rs_col),
    .rs_data(rs_data),
    .pf_busy(pf_busy),
    .row_start(row_start),
    .row_start_row(row_start_row),
    .fit_busy(fit_busy),
    .last_row_start(last_row_start),
    .last_row_start_valid(last_row_start_valid),
    .fm_rd_en(fm_rd_en),
    .fm_rd_addr(fm_rd_addr),
    .fm_rd_gnt(fm_rd_gnt),
    .fm_rd_data(fm_rd_data),
    .fm_slot_row(fm_slot_row),
    .fm_slot_valid(fm_slot_valid),
    .row_status_row(row_status_row),
    .row_status_valid(row_status_valid),
    .mn_valid(mn_valid),
    .mn_ready(mn_ready),
    .mn_data(mn_data)
  );

  // VECTORS
  logic [63:0] commands [MAX_COMMANDS * FIELDS];
  logic [47:0] beats [MAX_BEATS + 1];
  string       folder;
  int          beat_total;
  int          errors = 0;

  // MN_ MONITOR
  int          beat_count = 0;
  int          ready_mode = 2;
  logic        held_valid = 1'b0;
  logic [47:0] held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && (!mn_valid || mn_data != held_data)) begin
        $error("mn_ beat changed before it was taken");
        errors++;
      end
      held_valid <= mn_valid && !mn_ready;
      held_data <= mn_data;
      if (mn_valid && mn_ready) begin
        if (beat_count >= beat_total) begin
          $error("unexpected mn_ beat %h", mn_data);
          errors++;
        end else if (mn_data !== beats[beat_count + 1]) begin
          $error("mn_ beat %0d is %h, expected %h", beat_count, mn_data, beats[beat_count + 1]);
          errors++;
        end
        beat_count <= beat_count + 1;
      end
      if (dut.u_mn_reader.count > 3'd5) begin
        $error("more than five rows wait for mn_");
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    case (ready_mode)
      0: mn_ready <= 1'b0;
      1: mn_ready <= 1'b1;
      default: mn_ready <= ($urandom_range(0, 2) != 0);
    endcase
  end

  // FIT TIMING AND COLLISIONS
  int fit_cycles = 0;
  int prepare_cycles = 0;
  int sweep_cycles = 0;
  int finish_cycles = 0;
  int fits = 0;
  int collisions = 0;
  int commit_blocks = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.state != 2'd0) begin
        fit_cycles <= fit_cycles + 1;
      end
      if (dut.state == 2'd1) begin
        prepare_cycles <= prepare_cycles + 1;
      end
      if (dut.state == 2'd2) begin
        sweep_cycles <= sweep_cycles + 1;
      end
      if (dut.state == 2'd3) begin
        finish_cycles <= finish_cycles + 1;
      end
      if (dut.state == 2'd3 && dut.ring_shift && dut.column == 5'd31) begin
        $display("FIT %0d cycles %0d (prepare %0d, sweeps %0d, finish %0d) lane %0d sweeps %0d",
                 fits, fit_cycles + 1, prepare_cycles, sweep_cycles, finish_cycles + 1, dut.lane_tiles, dut.sweeps);
        fits <= fits + 1;
        fit_cycles <= 0;
        prepare_cycles <= 0;
        sweep_cycles <= 0;
        finish_cycles <= 0;
      end
      if (rs_we && dut.median_rd_req) begin
        collisions <= collisions + 1;
      end
      if (fm_rd_en && dut.commit_we) begin
        commit_blocks <= commit_blocks + 1;
      end
    end
  end

  // WARP PORT
  bit          port_lock = 1'b0;
  logic [31:0] shadow [256];
  logic [7:0]  shadow_valid = '0;

  task automatic fm_read(input logic [7:0] addr, output logic [31:0] data);
    wait (!port_lock);
    port_lock = 1'b1;
    @(negedge clk);
    fm_rd_en = 1'b1;
    fm_rd_addr = addr;
    do begin
      @(posedge clk);
    end while (!fm_rd_gnt);
    @(negedge clk);
    fm_rd_en = 1'b0;
    repeat (3) @(posedge clk);
    data = fm_rd_data;
    port_lock = 1'b0;
  endtask

  // Reads committed rows at random, also while a fit commits
  initial begin
    logic [31:0] data;
    logic [7:0]  addr;
    wait (rst_n);
    forever begin
      repeat ($urandom_range(5, 60)) @(posedge clk);
      if (shadow_valid != 8'd0) begin
        do begin
          addr = 8'($urandom_range(0, 255));
        end while (!shadow_valid[addr[7:5]]);
        fm_read(addr, data);
        if (shadow_valid[addr[7:5]] && data !== shadow[addr]) begin
          $error("warp read of %h gave %h, expected %h", addr, data, shadow[addr]);
          errors++;
        end
      end
    end
  end

  // COMMAND EXECUTION
  function automatic logic [63:0] field(int index, int k);
    return commands[index * FIELDS + k];
  endfunction

  task automatic wait_until_idle();
    int cycles;
    cycles = 0;
    while (fit_busy) begin
      @(posedge clk);
      cycles++;
      if (cycles > TIMEOUT) begin
        $fatal(1, "fit did not end");
      end
    end
  endtask

  initial begin
    int          index;
    logic [63:0] op;
    int          lane;
    logic [9:0]  row;
    logic [31:0] data;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "+vectors=FOLDER missing");
    end
    for (int i = 0; i < MAX_COMMANDS * FIELDS; i++) begin
      commands[i] = 64'hf;
    end
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/mn.hex"}, beats);
    beat_total = int'(beats[0]);

    repeat (4) @(negedge clk);
    rst_early_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    index = 0;
    forever begin
      op = field(index, 0);
      if (op == 64'hf) begin
        break;
      end
      case (op)
        64'h1: begin
          @(negedge clk);
          cfg_lambda = 12'(field(index, 1));
          cfg_sweeps = 7'(field(index, 2));
          cfg_quality_min = 16'(field(index, 3));
          cfg_outlier_max = 16'(field(index, 4));
          cfg_lane_tiles = 6'(field(index, 5));
        end
        64'h2: begin
          repeat ($urandom_range(0, 2)) @(negedge clk);
          @(negedge clk);
          rs_we = 1'b1;
          rs_row = 10'(field(index, 1));
          rs_col = 5'(field(index, 2));
          rs_data = 48'(field(index, 3));
          @(negedge clk);
          rs_we = 1'b0;
        end
        64'h3: begin
          @(negedge clk);
          row_start = 1'b1;
          row_start_row = 10'(field(index, 1));
          shadow_valid[3'(row_start_row - 10'd2)] = 1'b0;
          @(negedge clk);
          row_start = 1'b0;
          if (!last_row_start_valid || last_row_start != row_start_row || !fit_busy) begin
            $error("row start %0d not taken: last %0d/%0d, fit_busy %0d", row_start_row, last_row_start_valid,
                   last_row_start, fit_busy);
            errors++;
          end
        end
        64'h4: begin
          @(negedge clk);
          pf_busy = field(index, 1) != 0;
        end
        64'h5: begin
          @(posedge clk);
          wait_until_idle();
        end
        64'h6: begin
          row = 10'(field(index, 1));
          lane = int'(field(index, 2));
          if (!fm_slot_valid[row[2:0]] || fm_slot_row[row[2:0]] != row) begin
            $error("FM slot %0d not valid for row %0d", row[2:0], row);
            errors++;
          end
          if (!row_status_valid || row_status_row != row) begin
            $error("ROW_STATUS is %0d/%0d, expected row %0d", row_status_valid, row_status_row, row);
            errors++;
          end
          for (int c = 0; c < lane; c++) begin
            index++;
            fm_read({row[2:0], 5'(c)}, data);
            if (data !== 32'(field(index, 1))) begin
              $error("row %0d col %0d: FM %h, expected %h", row, c, data, 32'(field(index, 1)));
              errors++;
            end
            shadow[{row[2:0], 5'(c)}] = 32'(field(index, 1));
          end
          shadow_valid[row[2:0]] = 1'b1;
        end
        64'h8: begin
          if (row_status_valid != (field(index, 2) != 0) || (row_status_valid && row_status_row != 10'(field(index, 1)))) begin
            $error("ROW_STATUS is %0d/%0d, expected %0d/%0d", row_status_valid, row_status_row,
                   field(index, 2), field(index, 1));
            errors++;
          end
        end
        64'h9: begin
          ready_mode = int'(field(index, 1));
        end
        64'ha: begin
          repeat (int'(field(index, 1))) @(posedge clk);
        end
        64'hb: begin
          if (fit_busy != (field(index, 1) != 0)) begin
            $error("fit_busy is %0d, expected %0d", fit_busy, field(index, 1));
            errors++;
          end
          if (dut.state != 2'd0) begin
            $error("a deferred fit has started");
            errors++;
          end
        end
        64'hc: begin
          for (int cycles = 0; beat_count < int'(field(index, 1)); cycles++) begin
            @(posedge clk);
            if (cycles > TIMEOUT) begin
              $fatal(1, "mn_ beats missing: %0d of %0d", beat_count, field(index, 1));
            end
          end
        end
        default: begin
          $fatal(1, "bad command %h at %0d", op, index);
        end
      endcase
      index++;
    end

    repeat (20) @(posedge clk);
    if (beat_count != beat_total) begin
      $error("%0d mn_ beats, expected %0d", beat_count, beat_total);
      errors++;
    end
    $display("RESULT N_MESH_UNITS %0d fits %0d mn beats %0d rs collisions %0d commit-blocked warp cycles %0d errors %0d",
             N_UNITS, fits, beat_count, collisions, commit_blocks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
