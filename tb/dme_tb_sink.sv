module dme_tb_sink #(
  parameter string PORT = "wr_",
  parameter int WIDTH = 80,
  parameter int DEPTH = 65536
) (
  input  logic             clk,
  input  logic             valid,
  output logic             ready,
  input  logic [WIDTH-1:0] beat,
  input  int               gate_count   // beats of the other East port seen so far
);

  // Expected lines are {gate, beat} with the gate above WIDTH bits
  logic [WIDTH+31:0] expected [DEPTH];
  int                base;
  int                count;
  int                received;
  int                mode;              // 0 ready, 1 random, 2 comparator, 3 comparator and random
  int                stall_left;
  int                hold_beat;         // ready stays low before this beat of the segment
  int                hold_left;         // for this many cycles
  int                errors;
  int                segment;
  longint            stalled;           // cycles with a beat offered and refused
  longint            gated;             // cycles the comparator held the port
  bit                armed;             // ready stays low until the first segment, after reset has acted

  initial begin
    ready = 1'b0;
    base = 0;
    count = 0;
    received = 0;
    mode = 0;
    stall_left = 0;
    hold_beat = -1;
    hold_left = 0;
    errors = 0;
    segment = 0;
    stalled = 0;
    gated = 0;
    armed = 1'b0;
  end

  task automatic load(input string path);
    $readmemh(path, expected);
  endtask

  task automatic start(input int first, input int number, input int index);
    base = first;
    count = number;
    received = 0;
    segment = index;
    armed = 1'b1;
  endtask

  task automatic set_mode(input int value);
    mode = value;
  endtask

  task automatic set_hold(input int beat, input int cycles);
    hold_beat = beat;
    hold_left = cycles;
  endtask

  function automatic bit done();
    return received >= count;
  endfunction

  function automatic logic next_ready();
    logic answer;
    answer = 1'b1;
    if (mode == 1 || mode == 3) begin
      if (stall_left > 0) begin
        stall_left--;
        answer = 1'b0;
      end else if ($urandom_range(511) == 0) begin
        stall_left = $urandom_range(1500, 100);
        answer = 1'b0;
      end else begin
        answer = $urandom_range(3) != 0;
      end
    end
    if (received == hold_beat && hold_left > 0) begin
      hold_left--;
      answer = 1'b0;
    end
    // The comparator takes a mesh row only after the warped row before it
    if ((mode == 2 || mode == 3) && received < count) begin
      if (gate_count < int'(expected[base + received][WIDTH+31:WIDTH])) begin
        answer = 1'b0;
        gated++;
      end
    end
    return answer;
  endfunction

  // CHECK
  always @(posedge clk) begin
    if (valid === 1'b1 && ready) begin
      if (received >= count) begin
        $display("BENCH FAIL %sdata: beat %0d of segment %0d is beyond the %0d expected, got %h",
                 PORT, received, segment, count, beat);
        errors++;
        $error("unexpected beat on %s", PORT);
      end else if (beat !== expected[base + received][WIDTH-1:0]) begin
        $display("BENCH FAIL %sdata: beat %0d of segment %0d, expected %h, got %h",
                 PORT, received, segment, expected[base + received][WIDTH-1:0], beat);
        errors++;
        $error("mismatch on %s", PORT);
      end
      received++;
    end
    if (valid === 1'b1 && !ready) begin
      stalled++;
    end
    ready <= armed && next_ready();
  end

endmodule
