// Frames one West stream into tiles by tag change and issues the buffer writes.
module dme_loader_framer #(
  parameter int BEATS = 128,
  parameter int WORD_BITS = 32,         // 32: two buffer words a beat, 64: one
  parameter bit TWO_PASSES = 1'b0        // tag bit 15 selects the buffer pair
) (
  input  logic                 clk,
  input  logic                 gclk,
  input  logic                 rst_n,
  input  logic                 rst_early_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [63:0]          in_data,
  input  logic [15:0]          in_tag,

  input  logic [5:0]           lane_tiles,
  input  logic [1:0]           free_c,     // pass 0 pair
  input  logic [1:0]           free_w,     // pass 1 pair
  output logic                 busy,
  output logic                 tile_start,
  output logic                 held,       // the head starts a tile and finds no free buffer

  output logic                 wr_en,
  output logic                 wr_pass,
  output logic                 wr_buf,
  output logic [7:0]           wr_addr,
  output logic [WORD_BITS-1:0] wr_data,
  output logic                 wr_last,
  output logic [14:0]          wr_tag,

  output logic                 seq_error,
  output logic                 length_error
);

  localparam bit SPLIT = (WORD_BITS == 32);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_DISCARD,
    MODE_FILL,
    MODE_FULL
  } mode_t;

  // INPUT QUEUE
  // Two entries behind a registered ready: a beat accepted while the head stalls still has a place.
  logic [79:0] entry0;
  logic [79:0] entry1;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;

  assign push = in_valid & in_ready;
  assign busy = (count != 2'd0);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= rst_early_n & (count_next != 2'd2);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop && count == 2'd2) begin
      entry0 <= entry1;
    end else if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      entry0 <= {in_tag, in_data};
    end
    if (push && count == 2'd1 && !pop) begin
      entry1 <= {in_tag, in_data};
    end
  end

  // HEAD DECODE
  logic [15:0] head_tag;
  logic [63:0] head_data;
  logic        head_valid;
  logic        head_pass;
  logic [1:0]  head_free;
  logic        same_tag;

  mode_t       mode;
  logic        tag_seen;
  logic [15:0] last_tag;
  logic        phase;
  logic [7:0]  beat;
  logic        fill_buf;
  logic        expect_valid;
  logic [15:0] expect_tag;

  assign head_tag = entry0[79:64];
  assign head_data = entry0[63:0];
  assign head_valid = busy;
  assign head_pass = TWO_PASSES ? head_tag[15] : 1'b0;
  assign head_free = head_pass ? free_w : free_c;
  assign same_tag = tag_seen & (head_tag == last_tag);

  // NEXT EXPECTED TAG
  logic [9:0]  head_row;
  logic [4:0]  head_col;
  logic        row_end;
  logic [15:0] next_tag;

  assign head_row = head_tag[14:5];
  assign head_col = head_tag[4:0];
  assign row_end = ({1'b0, head_col} + 6'd1) >= lane_tiles;

  always_comb begin
    if (!TWO_PASSES) begin
      next_tag = row_end ? {1'b0, head_row + 10'd1, 5'd0} : {1'b0, head_row, head_col + 5'd1};
    end else if (!head_tag[15]) begin
      next_tag = {1'b1, head_row - 10'd3, head_col};
    end else begin
      next_tag = row_end ? {1'b0, head_row + 10'd4, 5'd0} : {1'b0, head_row + 10'd3, head_col + 5'd1};
    end
  end

  // FRAMING DECISION
  mode_t       mode_next;
  logic        tag_seen_next;
  logic [15:0] last_tag_next;
  logic        phase_next;
  logic [7:0]  beat_next;
  logic        fill_buf_next;
  logic        expect_valid_next;
  logic [15:0] expect_tag_next;
  logic        start;
  logic        last_beat;

  assign last_beat = (beat == 8'(BEATS - 1));

  always_comb begin
    mode_next = mode;
    tag_seen_next = tag_seen;
    last_tag_next = last_tag;
    phase_next = phase;
    beat_next = beat;
    fill_buf_next = fill_buf;
    expect_valid_next = expect_valid;
    expect_tag_next = expect_tag;
    pop = 1'b0;
    start = 1'b0;
    wr_en = 1'b0;
    wr_last = 1'b0;
    seq_error = 1'b0;
    length_error = 1'b0;

    if (head_valid) begin
      if (SPLIT && phase) begin
        // second word of a beat being written
        wr_en = 1'b1;
        pop = 1'b1;
        phase_next = 1'b0;
        beat_next = beat + 8'd1;
        if (last_beat) begin
          wr_last = 1'b1;
          mode_next = MODE_FULL;
          expect_valid_next = 1'b1;
        end
      end else if (!same_tag) begin
        if (!tag_seen) begin
          // The start of the first tag after reset may have been lost, so all its beats go.
          pop = 1'b1;
          tag_seen_next = 1'b1;
          last_tag_next = head_tag;
          mode_next = MODE_DISCARD;
        end else if (mode == MODE_FILL) begin
          // Drop the partial tile; the new tag is taken up in the next cycle.
          length_error = 1'b1;
          mode_next = MODE_IDLE;
        end else if (head_free != 2'b00) begin
          start = 1'b1;
          wr_en = 1'b1;
          seq_error = expect_valid & (head_tag != expect_tag);
          expect_tag_next = next_tag;
          last_tag_next = head_tag;
          mode_next = MODE_FILL;
          fill_buf_next = ~head_free[0];
          beat_next = 8'd0;
          if (SPLIT) begin
            phase_next = 1'b1;
          end else begin
            pop = 1'b1;
            beat_next = 8'd1;
          end
        end
      end else begin
        case (mode)
          MODE_FILL: begin
            wr_en = 1'b1;
            if (SPLIT) begin
              phase_next = 1'b1;
            end else begin
              pop = 1'b1;
              beat_next = beat + 8'd1;
              if (last_beat) begin
                wr_last = 1'b1;
                mode_next = MODE_FULL;
                expect_valid_next = 1'b1;
              end
            end
          end
          MODE_FULL: begin
            // Surplus beats of a complete tile are flagged once and discarded.
            pop = 1'b1;
            length_error = 1'b1;
            mode_next = MODE_DISCARD;
          end
          default: begin
            pop = 1'b1;
          end
        endcase
      end
    end
  end

  // STALL
  assign held = head_valid & ~(SPLIT & phase) & tag_seen & ~same_tag & (mode != MODE_FILL) & (head_free == 2'b00);

  // WRITE REQUEST
  assign tile_start = start;
  assign wr_pass = head_pass;
  assign wr_buf = start ? ~head_free[0] : fill_buf;
  assign wr_tag = last_tag[14:0];

  generate
    if (SPLIT) begin : g_split
      assign wr_addr = start ? 8'd0 : {beat[6:0], phase};
      assign wr_data = phase ? head_data[63:32] : head_data[31:0];
    end else begin : g_whole
      assign wr_addr = start ? 8'd0 : beat;
      assign wr_data = head_data;
    end
  endgenerate

  // STATE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      tag_seen <= 1'b0;
      last_tag <= 16'd0;
      phase <= 1'b0;
      beat <= 8'd0;
      fill_buf <= 1'b0;
      expect_valid <= 1'b0;
      expect_tag <= 16'd0;
    end else begin
      mode <= mode_next;
      tag_seen <= tag_seen_next;
      last_tag <= last_tag_next;
      phase <= phase_next;
      beat <= beat_next;
      fill_buf <= fill_buf_next;
      expect_valid <= expect_valid_next;
      expect_tag <= expect_tag_next;
    end
  end

endmodule
