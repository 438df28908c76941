module dme_tb_source #(
  parameter string PORT = "st_",
  parameter int DEPTH = 65536
) (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data,
  output logic [15:0] tag
);

  logic [79:0] beats [DEPTH];   // {tag, data} a line
  int          base;
  int          count;
  int          sent;
  int          hold_at;
  bit          pending;       // a beat is offered
  bit          restart;
  bit          gaps;
  int          idle_left;
  longint      cycle;

  // TILE TIMING
  // Cycle of each tile's last handshake in the segment, and the tile's column
  longint      tile_end [$];
  int          tile_column [$];

  initial begin
    valid = 1'b0;
    data = '0;
    tag = '0;
    base = 0;
    count = 0;
    sent = 0;
    hold_at = -1;
    pending = 1'b0;
    restart = 1'b0;
    gaps = 1'b0;
    idle_left = 0;
    cycle = 0;
  end

  task automatic load(input string path);
    $readmemh(path, beats);
  endtask

  // Calls come between edges and take effect on the next edge
  task automatic start(input int first, input int number, input int hold);
    base = first;
    count = number;
    sent = 0;
    hold_at = hold;
    idle_left = 0;
    restart = 1'b1;
    tile_end.delete();
    tile_column.delete();
  endtask

  task automatic set_hold(input int index);
    hold_at = index;
  endtask

  // A clk reset ends the segment, so nothing more is offered until the next one starts
  task automatic stop();
    count = sent;
    restart = 1'b1;
  endtask

  task automatic set_gaps(input bit enable);
    gaps = enable;
  endtask

  function automatic bit done();
    return sent >= count || (hold_at >= 0 && sent >= hold_at);
  endfunction

  function automatic bit last_of_tile(input int index);
    if (index + 1 >= count) begin
      return 1'b1;
    end
    return beats[base + index + 1][79:64] != beats[base + index][79:64];
  endfunction

  function automatic bit next_gap();
    if (!gaps) begin
      return 1'b0;
    end
    if (idle_left == 0) begin
      if ($urandom_range(7) == 0) begin
        idle_left = $urandom_range(8, 1);
      end else if ($urandom_range(255) == 0) begin
        idle_left = $urandom_range(300, 20);
      end
    end
    if (idle_left > 0) begin
      idle_left--;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // DRIVE
  always @(posedge clk) begin
    cycle++;
    if (valid && ready && pending && !restart) begin
      if (last_of_tile(sent)) begin
        tile_end.push_back(cycle);
        tile_column.push_back(int'(beats[base + sent][68:64]));
      end
      sent++;
      pending = 1'b0;
    end
    if (restart) begin
      pending = 1'b0;
      restart = 1'b0;
    end
    if (!pending) begin
      if (sent < count && sent != hold_at && !next_gap()) begin
        valid <= 1'b1;
        tag <= beats[base + sent][79:64];
        data <= beats[base + sent][63:0];
        pending = 1'b1;
      end else begin
        valid <= 1'b0;
      end
    end
  end

endmodule
