// Write queue of one spectrum bank: single-sample writes wait here while the bank is being read.
module dme_engine_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_entry
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_entry;
    end
  end

  assign head_entry = entry[read_pointer];
  assign empty = (count == '0);

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= POINTER_WIDTH'(write_pointer + 1'b1);
      end
      if (pop) begin
        read_pointer <= POINTER_WIDTH'(read_pointer + 1'b1);
      end
      count <= count + (POINTER_WIDTH+1)'(push) - (POINTER_WIDTH+1)'(pop);
    end
  end

  // OVERFLOW AND UNDERFLOW
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(push && count == (POINTER_WIDTH+1)'(DEPTH)))
    else $error("spectrum write queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop && empty))
    else $error("spectrum write queue read while empty");

endmodule
