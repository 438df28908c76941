// Tile engine: runs the six FFT passes of each tile over the four spectrum banks and feeds the peak fitter.
module dme_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [31:0] cfg_mag_floor,

  // SCAN TILE BUFFERS
  input  logic [1:0]  st_full,
  input  logic [14:0] st_tag0,
  input  logic [14:0] st_tag1,
  input  logic        st_order,
  output logic [1:0]  st_release,
  output logic        st_rd_en,
  output logic        st_rd_buf,
  output logic [7:0]  st_rd_addr,
  input  logic [31:0] st_rd_data,

  // REFERENCE WINDOW BUFFERS
  input  logic [1:0]  rw_full,
  input  logic [14:0] rw_tag0,
  input  logic [14:0] rw_tag1,
  input  logic        rw_order,
  output logic [1:0]  rw_release,
  output logic        rw_rd_en,
  output logic        rw_rd_buf,
  output logic [7:0]  rw_rd_addr,
  input  logic [63:0] rw_rd_data,

  // CORRELATION SURFACE TO THE PEAK FITTER
  output logic        pf_valid,
  output logic        pf_first,
  output logic        pf_last,
  output logic [4:0]  pf_x,
  output logic [4:0]  pf_y,
  output logic [15:0] pf_value,
  output logic [14:0] pf_tag,

  // ROW EVENTS AND STATUS
  output logic        row_start,
  output logic [9:0]  row_start_row,
  output logic        pair_drop,         // older buffer of a mismatched pair released unused
  output logic        engine_busy
);

  // Passes of a tile, in order; bit 2 marks the inverse passes
  localparam logic [2:0] PASS_SCAN_ROWS       = 3'd0;
  localparam logic [2:0] PASS_REF_ROWS        = 3'd1;
  localparam logic [2:0] PASS_SCAN_COLUMNS    = 3'd2;
  localparam logic [2:0] PASS_REF_COLUMNS     = 3'd3;
  localparam logic [2:0] PASS_INVERSE_ROWS    = 3'd4;
  localparam logic [2:0] PASS_INVERSE_COLUMNS = 3'd5;

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_READ  = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;

  // Read sources of the capture register
  localparam logic [2:0] SOURCE_ST = 3'b000;
  localparam logic [2:0] SOURCE_RW = 3'b001;
  localparam logic       SOURCE_BANK = 1'b1;

  localparam int QUEUE_DEPTH = 8;
  localparam int ENTRY_WIDTH = 41;     // {addr[7:0], half, sample[31:0]}

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // CLOCK GATE
  logic gclk;
  logic clock_enable;
  logic keep_clock;
  logic wake;

  assign wake = (|st_full) & (|rw_full);
  assign clock_enable = keep_clock | wake;

  dme_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_mode(test_mode),
    .gclk(gclk)
  );

  // TILE PAIRING
  // The oldest full buffer of each pair is compared; on a mismatch the older tile is released unused.
  logic        st_pick;
  logic        rw_pick;
  logic [14:0] st_pick_tag;
  logic [14:0] rw_pick_tag;
  logic [9:0]  row_distance;
  logic        scan_later;
  logic        decide_point;
  logic        may_decide;
  logic        start_tile;
  logic        drop_tile;
  logic [1:0]  state;
  logic [2:0]  pass;
  logic [9:0]  count;

  assign st_pick = st_full[st_order] ? st_order : ~st_order;
  assign rw_pick = rw_full[rw_order] ? rw_order : ~rw_order;
  assign st_pick_tag = st_pick ? st_tag1 : st_tag0;
  assign rw_pick_tag = rw_pick ? rw_tag1 : rw_tag0;
  assign row_distance = st_pick_tag[14:5] - rw_pick_tag[14:5];
  assign scan_later = (row_distance == 10'd0) ? (st_pick_tag[4:0] > rw_pick_tag[4:0]) : ~row_distance[9];

  // A release takes one cycle to clear the loader's full flag, so no decision is taken while one is out.
  assign decide_point = (state == STATE_IDLE) ||
                        (state == STATE_READ && pass == PASS_INVERSE_COLUMNS && count == 10'd1023);
  assign may_decide = decide_point & wake & ~(|st_release) & ~(|rw_release);
  assign start_tile = may_decide & (st_pick_tag == rw_pick_tag);
  assign drop_tile = may_decide & (st_pick_tag != rw_pick_tag);

  // SEQUENCER
  logic [1:0]  state_next;
  logic [2:0]  pass_next;
  logic        columns_written;    // every write of the reference column pass has gone to its bank
  logic        rows_written;       // the last write of the inverse row pass goes out next cycle
  logic        pass_end;

  assign pass_end = (count == 10'd1023);

  always_comb begin
    state_next = state;
    pass_next = pass;
    case (state)
      STATE_IDLE: begin
        if (start_tile) begin
          state_next = STATE_READ;
          pass_next = PASS_SCAN_ROWS;
        end
      end
      STATE_READ: begin
        if (pass_end) begin
          case (pass)
            PASS_REF_COLUMNS,
            PASS_INVERSE_ROWS: begin
              state_next = STATE_DRAIN;
            end
            PASS_INVERSE_COLUMNS: begin
              state_next = start_tile ? STATE_READ : STATE_IDLE;
              pass_next = PASS_SCAN_ROWS;
            end
            default: begin
              pass_next = pass + 3'd1;
            end
          endcase
        end
      end
      default: begin
        if ((pass == PASS_REF_COLUMNS && columns_written) || (pass == PASS_INVERSE_ROWS && rows_written)) begin
          state_next = STATE_READ;
          pass_next = pass + 3'd1;
        end
      end
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      pass <= PASS_SCAN_ROWS;
      count <= 10'd0;
    end else begin
      state <= state_next;
      pass <= pass_next;
      if (state_next != STATE_READ || state != STATE_READ) begin
        count <= 10'd0;
      end else begin
        count <= count + 10'd1;
      end
    end
  end

  // TILE CONTEXT
  logic [14:0] tile_tag;
  logic        st_buf;
  logic        rw_buf;
  logic [31:0] mag_floor;
  logic [9:0]  last_row;
  logic        row_known;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tile_tag <= 15'd0;
      st_buf <= 1'b0;
      rw_buf <= 1'b0;
      mag_floor <= 32'd0;
      last_row <= 10'd0;
      row_known <= 1'b0;
    end else if (start_tile) begin
      tile_tag <= st_pick_tag;
      st_buf <= st_pick;
      rw_buf <= rw_pick;
      mag_floor <= cfg_mag_floor;
      last_row <= st_pick_tag[14:5];
      row_known <= 1'b1;
    end
  end

  // EVENTS
  // Each buffer is released in the cycle its last word is requested.
  logic       reading;
  logic [1:0] st_release_next;
  logic [1:0] rw_release_next;
  logic       row_start_next;

  assign reading = (state == STATE_READ);
  assign row_start_next = start_tile & (~row_known | (st_pick_tag[14:5] != last_row));

  always_comb begin
    st_release_next = 2'b00;
    rw_release_next = 2'b00;
    if (reading && pass == PASS_SCAN_ROWS && count == 10'd1020) begin
      st_release_next[st_buf] = 1'b1;
    end
    if (reading && pass == PASS_REF_ROWS && count == 10'd1020) begin
      rw_release_next[rw_buf] = 1'b1;
    end
    if (drop_tile && scan_later) begin
      rw_release_next[rw_pick] = 1'b1;
    end
    if (drop_tile && !scan_later) begin
      st_release_next[st_pick] = 1'b1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      st_release <= 2'b00;
      rw_release <= 2'b00;
      row_start <= 1'b0;
      row_start_row <= 10'd0;
      pair_drop <= 1'b0;
    end else begin
      st_release <= st_release_next;
      rw_release <= rw_release_next;
      row_start <= row_start_next;
      pair_drop <= drop_tile;
      if (row_start_next) begin
        row_start_row <= st_pick_tag[14:5];
      end
    end
  end

  // READ ADDRESSES
  // Every pass reads one sample a cycle. Scan rows take a word every four samples, reference rows
  // five words a row from the window centre, and the other passes one bank word per sample.
  logic [4:0] low;                   // count[4:0]
  logic [4:0] high;                  // count[9:5]
  logic [5:0] window_row;
  logic [7:0] window_word;
  logic       window_read;
  logic [2:0] window_column;
  logic [4:0] spectrum_row;
  logic [4:0] spectrum_column;
  logic [5:0] slot_base;
  logic [3:0] slot_first_position;
  logic       slot_carry;
  logic [3:0] slot_offset;
  logic [5:0] slot;
  logic [4:0] slot_row;
  logic [1:0] read_bank;
  logic [7:0] read_addr;
  logic       read_half;

  assign low = count[4:0];
  assign high = count[9:5];
  assign window_row = 6'(high) + 6'd4;
  assign window_column = 3'((6'(low) + 6'd4) >> 3);
  assign window_word = {window_row, 2'b00} + 8'(window_row) + 8'(window_column);
  assign window_read = (low == 5'd0) || (low[2:0] == 3'd4);

  // Inverse column reads find each word where the inverse row pass put it (see WRITE SLOTS)
  assign {slot_carry, slot_offset} = 5'(slot_first_position) + 5'(bitrev5(high) >> 1);
  assign slot = slot_base + 6'(low) + 6'(slot_carry);
  assign slot_row = bitrev5(slot[4:0]);

  always_comb begin
    spectrum_row = low;
    spectrum_column = high;
    read_bank = {pass[0], low[4]};
    read_half = high[0];
    case (pass)
      PASS_INVERSE_ROWS: begin
        spectrum_row = bitrev5(high);
        spectrum_column = bitrev5(low);
        read_bank = {1'b0, spectrum_row[4]};
        read_half = spectrum_column[0];
      end
      PASS_INVERSE_COLUMNS: begin
        spectrum_row = slot_row;
        spectrum_column = {slot_offset, 1'b0};
        read_bank = {slot[5], slot[0]};
        read_half = high[4];
      end
      default: begin
      end
    endcase
    read_addr = {spectrum_row[3:0], spectrum_column[4:1]};
  end

  // READ REQUESTS
  logic [3:0] bank_read;
  logic [7:0] bank_read_addr;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      st_rd_en <= 1'b0;
      st_rd_buf <= 1'b0;
      st_rd_addr <= 8'd0;
      rw_rd_en <= 1'b0;
      rw_rd_buf <= 1'b0;
      rw_rd_addr <= 8'd0;
      bank_read <= 4'd0;
    end else begin
      st_rd_buf <= st_buf;
      st_rd_addr <= count[9:2];
      rw_rd_buf <= rw_buf;
      rw_rd_addr <= window_word;
      st_rd_en <= reading && pass == PASS_SCAN_ROWS && low[1:0] == 2'd0;
      rw_rd_en <= reading && pass == PASS_REF_ROWS && window_read;
      bank_read <= 4'd0;
      if (reading && pass[2:1] != 2'b00) begin
        bank_read[read_bank] <= 1'b1;
      end
      if (reading && pass == PASS_INVERSE_ROWS) begin
        bank_read[{1'b1, read_bank[0]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    bank_read_addr <= read_addr;
  end

  // READ PIPELINE
  // Sample information follows the request through the three-cycle read and the capture register.
  typedef struct packed {
    logic       valid;
    logic [2:0] pass;
    logic       word;      // a new word arrives with this sample
    logic [2:0] select;    // byte of a pixel word, or bit 0 the half of a spectrum word
    logic [2:0] source;
  } read_info_t;

  read_info_t read_info_next;
  read_info_t read_info [1:5];

  always_comb begin
    read_info_next.valid = reading;
    read_info_next.pass = pass;
    read_info_next.word = 1'b1;
    read_info_next.select = {2'b00, read_half};
    read_info_next.source = {SOURCE_BANK, read_bank};
    if (pass == PASS_SCAN_ROWS) begin
      read_info_next.word = (low[1:0] == 2'd0);
      read_info_next.select = {1'b0, low[1:0]};
      read_info_next.source = SOURCE_ST;
    end
    if (pass == PASS_REF_ROWS) begin
      read_info_next.word = window_read;
      read_info_next.select = {~low[2], low[1:0]};
      read_info_next.source = SOURCE_RW;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 5; i++) begin
        read_info[i] <= '0;
      end
    end else begin
      read_info[1] <= read_info_next;
      for (int i = 2; i <= 5; i++) begin
        read_info[i] <= read_info[i-1];
      end
    end
  end

  // CAPTURE
  // Read data crosses from the bank's output register into these registers in a cycle of its own.
  logic [63:0] bank_rdata [4];
  logic [63:0] capture_scan;
  logic [63:0] capture_ref;

  always_ff @(posedge gclk) begin
    if (read_info[4].valid && read_info[4].word) begin
      case (read_info[4].source)
        SOURCE_ST: capture_scan <= {32'd0, st_rd_data};
        SOURCE_RW: capture_scan <= rw_rd_data;
        default:   capture_scan <= bank_rdata[read_info[4].source[1:0]];
      endcase
    end
    if (read_info[4].valid && read_info[4].pass == PASS_INVERSE_ROWS) begin
      capture_ref <= bank_rdata[{1'b1, read_info[4].source[0]}];
    end
  end

  // SAMPLE SELECT
  logic [7:0]  pixel;
  logic        sample_valid;
  logic [2:0]  sample_pass;
  logic [31:0] sample;
  logic [31:0] sample_ref;

  assign pixel = capture_scan[8*read_info[5].select +: 8];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_info[5].valid;
    end
  end

  always_ff @(posedge gclk) begin
    sample_pass <= read_info[5].pass;
    if (read_info[5].pass[2:1] == 2'b00) begin
      sample <= {1'b0, pixel, 7'd0, 16'd0};
    end else begin
      sample <= read_info[5].select[0] ? capture_scan[63:32] : capture_scan[31:0];
    end
    sample_ref <= read_info[5].select[0] ? capture_ref[63:32] : capture_ref[31:0];
  end

  // NORMALISER
  logic        unit_valid;
  logic [31:0] unit;

  dme_normalizer u_normalizer (
    .clk(gclk),
    .rst_n(rst_n),
    .in_valid(sample_valid && sample_pass == PASS_INVERSE_ROWS),
    .in_s(sample),
    .in_r(sample_ref),
    .floor(mag_floor),
    .out_valid(unit_valid),
    .out_u(unit)
  );

  // FFT
  // The inverse row pass enters from the normaliser, every other pass from the sample register.
  // Drains before and after the inverse row pass keep the two sources apart. The input register
  // keeps the source select out of the first butterfly's loop.
  logic        fft_in_valid;
  logic [2:0]  fft_in_pass;
  logic [31:0] fft_in_sample;
  logic        fft_out_valid;
  logic [2:0]  fft_out_pass;
  logic [15:0] fft_out_re;
  logic [15:0] fft_out_im;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fft_in_valid <= 1'b0;
    end else begin
      fft_in_valid <= unit_valid | (sample_valid & (sample_pass != PASS_INVERSE_ROWS));
    end
  end

  always_ff @(posedge gclk) begin
    fft_in_pass <= unit_valid ? PASS_INVERSE_ROWS : sample_pass;
    fft_in_sample <= unit_valid ? unit : sample;
  end

  dme_fft32 #(
    .TAG_WIDTH(2)
  ) u_fft (
    .clk(gclk),
    .rst_n(rst_n),
    .in_valid(fft_in_valid),
    .in_inverse(fft_in_pass[2]),
    .in_tag(fft_in_pass[1:0]),
    .in_re(fft_in_sample[31:16]),
    .in_im(fft_in_sample[15:0]),
    .out_valid(fft_out_valid),
    .out_inverse(fft_out_pass[2]),
    .out_tag(fft_out_pass[1:0]),
    .out_re(fft_out_re),
    .out_im(fft_out_im)
  );

  // OUTPUT POSITION
  // Passes leave the FFT as whole, contiguous runs of 1,024 samples, so a running count gives
  // the row (or column) and the position within it.
  logic [9:0]  out_count;
  logic [31:0] out_sample;
  logic [31:0] even_sample;
  logic        out_last;

  assign out_sample = {fft_out_re, fft_out_im};
  assign out_last = fft_out_valid && out_count == 10'd1023;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 10'd0;
    end else if (fft_out_valid) begin
      out_count <= out_count + 10'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (fft_out_valid && !out_count[0]) begin
      even_sample <= out_sample;
    end
  end

  // WRITE SLOTS
  // The inverse row pass reads one bank pair for 32 cycles, then the other. Each result word is
  // written to the idle pair, into the row read just before the current one (its S bank, or its
  // R bank once the 32 rows are used up), at word (timer mod 32)/2. Writes come every other
  // cycle, so each row slot takes exactly 16 words and no write ever waits. The first word's
  // slot and position are kept for the inverse column reads.
  logic [10:0] slot_timer;
  logic [5:0]  write_slot;
  logic [3:0]  write_row;
  logic [3:0]  write_position;

  assign write_slot = 6'(slot_timer[10:5]) - 6'd1;
  assign write_row = 4'(bitrev5(write_slot[4:0]));
  assign write_position = slot_timer[4:1];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer <= 11'd0;
      slot_base <= 6'd0;
      slot_first_position <= 4'd0;
    end else begin
      if (!(pass == PASS_INVERSE_ROWS && state != STATE_IDLE)) begin
        slot_timer <= 11'd0;
      end else begin
        slot_timer <= slot_timer + 11'd1;
      end
      if (fft_out_valid && fft_out_pass == PASS_INVERSE_ROWS && out_count == 10'd1) begin
        slot_base <= write_slot;
        slot_first_position <= write_position;
      end
    end
  end

  // DIRECT WORD WRITES
  // Row passes and the inverse row pass write whole words, to banks that are not read at the time.
  logic        direct_next;
  logic [1:0]  direct_bank_next;
  logic [7:0]  direct_addr_next;
  logic        direct;
  logic [1:0]  direct_bank;
  logic [7:0]  direct_addr;
  logic [63:0] direct_data;

  always_comb begin
    direct_next = fft_out_valid && out_count[0] && (fft_out_pass[2:1] == 2'b00 || fft_out_pass == PASS_INVERSE_ROWS);
    direct_bank_next = {fft_out_pass[0], out_count[9]};
    direct_addr_next = {out_count[8:5], out_count[4:1]};
    if (fft_out_pass == PASS_INVERSE_ROWS) begin
      direct_bank_next = {write_slot[5], write_slot[0]};
      direct_addr_next = {write_row, write_position};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      direct <= 1'b0;
    end else begin
      direct <= direct_next;
    end
  end

  always_ff @(posedge gclk) begin
    direct_bank <= direct_bank_next;
    direct_addr <= direct_addr_next;
    direct_data <= {out_sample, even_sample};
  end

  // COLUMN PASS WRITES
  // Column results go one sample at a time through the bank's queue, behind the bank's reads.
  logic                   column_write;
  logic [1:0]             column_bank;
  logic [ENTRY_WIDTH-1:0] column_entry;
  logic [3:0]             queue_push;
  logic [3:0]             queue_pop;
  logic [3:0]             queue_empty;
  logic [ENTRY_WIDTH-1:0] queue_head [4];

  assign column_write = fft_out_valid && (fft_out_pass == PASS_SCAN_COLUMNS || fft_out_pass == PASS_REF_COLUMNS);
  assign column_bank = {fft_out_pass[0], out_count[4]};
  assign column_entry = {out_count[3:0], out_count[9:6], out_count[5], out_sample};

  // REFERENCE COLUMNS DRAINED
  // The inverse row pass reads S0 and S2 for its first 32 cycles and S1 and S3 only after that.
  // It therefore starts once the last S2 sample of the reference column pass has left its queue.
  // The last 16 samples, all for S3, are written within 17 cycles, well before S3 is first read.
  logic columns_output;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      columns_output <= 1'b0;
    end else if (state != STATE_DRAIN) begin
      columns_output <= 1'b0;
    end else if (fft_out_valid && fft_out_pass == PASS_REF_COLUMNS && out_count == 10'd1007) begin
      columns_output <= 1'b1;
    end
  end

  assign columns_written = columns_output & queue_empty[2];
  assign rows_written = out_last && fft_out_pass == PASS_INVERSE_ROWS;

  // SPECTRUM BANKS
  logic [3:0]  bank_direct;
  logic [3:0]  bank_req_en;
  logic [3:0]  bank_req_we;
  logic [7:0]  bank_req_addr [4];
  logic [63:0] bank_req_wdata [4];
  logic [1:0]  bank_req_wmask [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        head_half;
    logic [31:0] head_sample;

    assign queue_push[b] = column_write && column_bank == 2'(b);
    assign bank_direct[b] = direct && direct_bank == 2'(b);
    assign queue_pop[b] = !queue_empty[b] && !bank_read[b] && !bank_direct[b];

    dme_engine_queue #(
      .DEPTH(QUEUE_DEPTH),
      .WIDTH(ENTRY_WIDTH)
    ) u_queue (
      .clk(gclk),
      .rst_n(rst_n),
      .push(queue_push[b]),
      .push_entry(column_entry),
      .pop(queue_pop[b]),
      .empty(queue_empty[b]),
      .head_entry(queue_head[b])
    );

    assign head_half = queue_head[b][32];
    assign head_sample = queue_head[b][31:0];

    // Reads first, then a direct word write, then the queue head
    always_comb begin
      bank_req_en[b] = bank_read[b] | bank_direct[b] | queue_pop[b];
      bank_req_we[b] = ~bank_read[b];
      bank_req_addr[b] = queue_head[b][40:33];
      bank_req_wdata[b] = {head_sample, head_sample};
      bank_req_wmask[b] = head_half ? 2'b10 : 2'b01;
      if (bank_read[b]) begin
        bank_req_addr[b] = bank_read_addr;
      end else if (bank_direct[b]) begin
        bank_req_addr[b] = direct_addr;
        bank_req_wdata[b] = direct_data;
        bank_req_wmask[b] = 2'b11;
      end
    end

    assert property (@(posedge gclk) disable iff (rst_n !== 1'b1) !(bank_read[b] && bank_direct[b]))
      else $error("word write to spectrum bank %0d while it is read", b);

    // A column result still queued when the inverse row pass reads its bank would be read stale
    assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
                     !(bank_read[b] && read_info[1].pass == PASS_INVERSE_ROWS && !queue_empty[b]))
      else $error("inverse row read of spectrum bank %0d ahead of a queued column write", b);
  end

  dme_sram_256x64 u_s0 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(bank_req_en[0]),
    .req_we(bank_req_we[0]),
    .req_addr(bank_req_addr[0]),
    .req_wdata(bank_req_wdata[0]),
    .req_wmask(bank_req_wmask[0]),
    .rdata(bank_rdata[0])
  );

  dme_sram_256x64 u_s1 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(bank_req_en[1]),
    .req_we(bank_req_we[1]),
    .req_addr(bank_req_addr[1]),
    .req_wdata(bank_req_wdata[1]),
    .req_wmask(bank_req_wmask[1]),
    .rdata(bank_rdata[1])
  );

  dme_sram_256x64 u_s2 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(bank_req_en[2]),
    .req_we(bank_req_we[2]),
    .req_addr(bank_req_addr[2]),
    .req_wdata(bank_req_wdata[2]),
    .req_wmask(bank_req_wmask[2]),
    .rdata(bank_rdata[2])
  );

  dme_sram_256x64 u_s3 (
    .clk(clk),
    .rst_n(rst_n),
    .req_en(bank_req_en[3]),
    .req_we(bank_req_we[3]),
    .req_addr(bank_req_addr[3]),
    .req_wdata(bank_req_wdata[3]),
    .req_wmask(bank_req_wmask[3]),
    .rdata(bank_rdata[3])
  );

  // PEAK FITTER STREAM
  // The surface leaves column by column (x in order), y in bit-reversed order within a column.
  logic [14:0] surface_tag;
  logic        surface_pending;
  logic        surface_out;

  assign surface_out = fft_out_valid && fft_out_pass == PASS_INVERSE_COLUMNS;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      surface_tag <= 15'd0;
      surface_pending <= 1'b0;
    end else begin
      if (state == STATE_DRAIN && state_next == STATE_READ && pass == PASS_INVERSE_ROWS) begin
        surface_tag <= tile_tag;
        surface_pending <= 1'b1;
      end else if (surface_out && out_last) begin
        surface_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
      pf_first <= 1'b0;
      pf_last <= 1'b0;
    end else begin
      pf_valid <= surface_out;
      pf_first <= surface_out && out_count == 10'd0;
      pf_last <= surface_out && out_last;
    end
  end

  always_ff @(posedge gclk) begin
    pf_x <= out_count[9:5];
    pf_y <= bitrev5(out_count[4:0]);
    pf_value <= fft_out_re;
    pf_tag <= surface_tag;
  end

  // BUSY AND CLOCK ENABLE
  // The clock runs one cycle past every pulse and past the last surface sample, so every
  // request, pulse and valid is low before it stops.
  logic busy_next;

  assign busy_next = (state_next != STATE_IDLE) | (surface_pending & ~(surface_out & out_last));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      keep_clock <= 1'b0;
    end else begin
      engine_busy <= busy_next;
      keep_clock <= busy_next | surface_out | (|st_release_next) | (|rw_release_next) | drop_tile;
    end
  end

  // SCHEDULE CHECKS
  assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
                   (fft_out_valid && fft_out_pass == PASS_INVERSE_ROWS && out_count == 10'd1)
                   |-> (slot_timer >= 11'd32 && slot_timer < 11'd1056))
    else $error("inverse row results outside the write slots");

  assert property (@(posedge gclk) disable iff (rst_n !== 1'b1)
                   !(unit_valid && sample_valid && sample_pass != PASS_INVERSE_ROWS))
    else $error("FFT input claimed by two passes");

endmodule
