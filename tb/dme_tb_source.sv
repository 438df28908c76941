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
  bit          pending;
  bit          gaps;
  int          idle_left;
  real         skew;
  longint      cycle;
  bit          kicked;
  event        kick;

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
    gaps = 1'b0;
    idle_left = 0;
    skew = 1.0;
    cycle = 0;
    kicked = 1'b0;
  end

  task automatic load(input string path);
    $readmemh(path, beats);
  endtask

  // Segment start, hold points and gap mode are applied at once, between clock edges
  task automatic start(input int first, input int number, input int hold);
    base = first;
    count = number;
    sent = 0;
    hold_at = hold;
    pending = 1'b0;
    idle_left = 0;
    tile_end.delete();
    tile_column.delete();
    kicked = 1'b1;
    ->kick;
  endtask

  task automatic set_hold(input int index);
    hold_at = index;
    kicked = 1'b1;
    ->kick;
  endtask

  // A clk reset ends the segment, so nothing more is offered until the next one starts
  task automatic stop();
    count = sent;
    pending = 1'b0;
    kicked = 1'b1;
    ->kick;
  endtask

  task automatic set_gaps(input bit enable);
    gaps = enable;
  endtask

  function automatic bit last_of_tile(input int index);
    if (index + 1 >= count) begin
      return 1'b1;
    end
    return beats[base + index + 1][79:64] != beats[base + index][79:64];
  endfunction

  function automatic void present();
    if (pending) begin
      return;
    end
    if (sent >= count || sent == hold_at) begin
      valid = 1'b0;
      return;
    end
    if (gaps && idle_left == 0) begin
      if ($urandom_range(7) == 0) begin
        idle_left = $urandom_range(8, 1);
      end else if ($urandom_range(255) == 0) begin
        idle_left = $urandom_range(300, 20);
      end
    end
    if (idle_left > 0) begin
      idle_left--;
      valid = 1'b0;
      return;
    end
    valid = 1'b1;
    tag = beats[base + sent][79:64];
    data = beats[base + sent][63:0];
    pending = 1'b1;
  endfunction

  // DRIVE
  // Handshakes are sampled on the edge, and the next beat is driven a skew later
  initial begin
    forever begin
      @(posedge clk or kick);
      if (!kicked) begin
        cycle++;
        if (valid && ready && pending) begin
          if (last_of_tile(sent)) begin
            tile_end.push_back(cycle);
            tile_column.push_back(int'(beats[base + sent][68:64]));
          end
          sent++;
          pending = 1'b0;
        end
        #(skew);
      end
      kicked = 1'b0;
      present();
    end
  end

endmodule
