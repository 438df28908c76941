// Consumer of one loader buffer pair: takes the oldest full buffer, checks its tag and words, then releases it.
module tb_buffer_consumer #(
  parameter int WIDTH = 64,
  parameter int WORDS = 200,
  parameter bit PASS = 1'b0,
  parameter bit SCAN = 1'b0
) (
  input  logic             clk,
  input  logic             rst_sync_n,
  input  logic             push,
  input  logic [14:0]      push_tag,
  input  int               hold_max,
  input  int               read_gap,
  input  logic [1:0]       full,
  input  logic [14:0]      tag0,
  input  logic [14:0]      tag1,
  input  logic             order,
  output logic [1:0]       release_buf,
  output logic             rd_en,
  output logic             rd_buf,
  output logic [7:0]       rd_addr,
  input  logic [WIDTH-1:0] rd_data,
  output int               taken,
  output int               errors,
  output logic             idle
);

  logic [14:0] expected[$];
  int          cycle;
  int          state;
  int          hold;
  int          word;
  logic        current;
  logic [14:0] current_tag;
  int          issue_cycle[$];
  int          issue_word[$];

  function automatic logic [63:0] pattern(input logic [15:0] tag, input int beat);
    logic [7:0] b;
    b = beat[7:0];
    return {tag ^ 16'h5A5A, b, ~b, tag, b ^ tag[7:0], tag[15:8] + b};
  endfunction

  function automatic logic [WIDTH-1:0] word_value(input logic [14:0] tag, input int index);
    logic [63:0] beat_value;
    if (SCAN) begin
      beat_value = pattern({1'b0, tag}, index / 2);
      return WIDTH'(index % 2 == 1 ? beat_value[63:32] : beat_value[31:0]);
    end
    beat_value = pattern({PASS, tag}, index);
    return WIDTH'(beat_value);
  endfunction

  assign idle = (state == 0) && (expected.size() == 0);

  initial begin
    cycle = 0;
    state = 0;
    taken = 0;
    errors = 0;
    release_buf = 2'b00;
    rd_en = 1'b0;
    rd_buf = 1'b0;
    rd_addr = 8'd0;
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    release_buf <= 2'b00;
    rd_en <= 1'b0;

    if (!rst_sync_n) begin
      expected.delete();
      issue_cycle.delete();
      issue_word.delete();
      state = 0;
    end else begin
      if (push) begin
        expected.push_back(push_tag);
      end

      // read data check
      while (issue_cycle.size() > 0 && issue_cycle[0] + 3 == cycle) begin
        if (rd_data !== word_value(current_tag, issue_word[0])) begin
          $display("ERROR %m: tile %h word %0d read %h expected %h", current_tag, issue_word[0], rd_data,
                   word_value(current_tag, issue_word[0]));
          errors = errors + 1;
        end
        void'(issue_cycle.pop_front());
        void'(issue_word.pop_front());
      end

      case (state)
        0: begin
          if (full[order]) begin
            current = order;
            current_tag = order ? tag1 : tag0;
            if (expected.size() == 0) begin
              $display("ERROR %m: buffer %0d full with tag %h, none expected", order, current_tag);
              errors = errors + 1;
            end else if (expected[0] != current_tag) begin
              $display("ERROR %m: buffer %0d tag %h, expected %h", order, current_tag, expected[0]);
              errors = errors + 1;
            end
            hold = (hold_max > 0) ? $urandom_range(hold_max) : 0;
            word = 0;
            state = 1;
          end
        end
        1: begin
          if (hold > 0) begin
            hold = hold - 1;
          end else if (word < WORDS) begin
            if (read_gap == 0 || $urandom_range(read_gap) == 0) begin
              rd_en <= 1'b1;
              rd_buf <= current;
              rd_addr <= 8'(word);
              issue_cycle.push_back(cycle);
              issue_word.push_back(word);
              word = word + 1;
            end
          end else if (issue_cycle.size() == 0) begin
            release_buf <= current ? 2'b10 : 2'b01;
            if (expected.size() > 0) begin
              void'(expected.pop_front());
            end
            taken = taken + 1;
            state = 2;
          end
        end
        default: begin
          state = 0;
        end
      endcase
    end
  end

endmodule
