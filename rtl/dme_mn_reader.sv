// Mesh-node reader sending each committed FM row on the mn_ port in commit order.
module dme_mn_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_early_n,

  // COMMITTED ROWS
  input  logic        push,
  input  logic [9:0]  push_row,
  input  logic [5:0]  push_lane,
  output logic [2:0]  waiting,
  output logic [9:0]  oldest_row,

  // FM READ
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic [31:0] rd_data,

  // MESH NODES
  output logic        mn_valid,
  input  logic        mn_ready,
  output logic [47:0] mn_data
);

  // The fit starts only while fewer than five rows wait, so five entries suffice.
  localparam int DEPTH = 5;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    FETCH,
    SEND
  } state_t;

  // ROW QUEUE
  logic [DEPTH-1:0][9:0] queue_row;
  logic [DEPTH-1:0][5:0] queue_lane;
  logic [2:0]            head_index;
  logic [2:0]            tail_index;
  logic [2:0]            count;
  logic                  pop;

  logic [9:0] row;
  logic [5:0] lane;

  // The index runs 0..DEPTH-1 only; the loop keeps the select within the queue.
  always_comb begin
    row = queue_row[0];
    lane = queue_lane[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (head_index == 3'(i)) begin
        row = queue_row[i];
        lane = queue_lane[i];
      end
    end
  end

  assign waiting = count;
  assign oldest_row = row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index <= '0;
      tail_index <= '0;
      count <= '0;
      queue_row <= '0;
      queue_lane <= '0;
    end else begin
      if (push) begin
        queue_row[tail_index] <= push_row;
        queue_lane[tail_index] <= push_lane;
        tail_index <= (tail_index == 3'(DEPTH - 1)) ? 3'd0 : tail_index + 3'd1;
      end
      if (pop) begin
        head_index <= (head_index == 3'(DEPTH - 1)) ? 3'd0 : head_index + 3'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // NODE FETCH
  state_t     state;
  logic [4:0] column;
  logic [1:0] wait_count;
  logic       beat_done;

  assign beat_done = mn_valid && mn_ready;
  assign pop = (state == SEND) && beat_done && ({1'b0, column} == lane - 6'd1);
  assign rd_en = (state == REQUEST);
  assign rd_addr = {row[2:0], column};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      column <= '0;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          column <= '0;
          if (count != 3'd0) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          wait_count <= 2'd2;
          if (rd_gnt) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= SEND;
          end
        end
        default: begin
          if (beat_done) begin
            if (pop) begin
              state <= IDLE;
            end else begin
              column <= column + 5'd1;
              state <= REQUEST;
            end
          end
        end
      endcase
    end
  end

  // PORT REGISTERS
  // Cleared through D while the early reset is low as well, so the port never moves on the reset arc.
  logic fetch_done;

  assign fetch_done = (state == FETCH) && (wait_count == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mn_valid <= 1'b0;
      mn_data <= '0;
    end else if (!rst_early_n) begin
      mn_valid <= 1'b0;
      mn_data <= '0;
    end else begin
      if (fetch_done) begin
        mn_valid <= 1'b1;
        mn_data <= {rd_data, 1'b0, row, column};
      end else if (beat_done) begin
        mn_valid <= 1'b0;
      end
    end
  end

endmodule
