// Ownership, tags and request steering of a double-buffered SRAM pair.
module dme_buffer_pair #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // FILL SIDE
  input  logic             fill_done,
  input  logic             fill_buf,
  input  logic [14:0]      fill_tag,
  input  logic             wr_en,
  input  logic             wr_buf,
  input  logic [7:0]       wr_addr,
  input  logic [WIDTH-1:0] wr_data,

  // CONSUMER SIDE
  output logic [1:0]       full,
  output logic [14:0]      tag0,
  output logic [14:0]      tag1,
  output logic             order,     // older of the full buffers
  input  logic [1:0]       release_buf,
  input  logic             rd_en,
  input  logic             rd_buf,
  input  logic [7:0]       rd_addr,
  output logic [WIDTH-1:0] rd_data,

  // MACRO REQUESTS
  output logic [1:0]       req_en,
  output logic [1:0]       req_we,
  output logic [7:0]       req_addr0,
  output logic [7:0]       req_addr1,
  output logic [WIDTH-1:0] req_wdata,
  input  logic [WIDTH-1:0] rdata0,
  input  logic [WIDTH-1:0] rdata1
);

  // OWNERSHIP
  // A full buffer belongs to the consumer until it releases it; an empty one to the loader.
  logic [1:0] done_mask;
  logic [1:0] kept;
  logic [1:0] full_next;

  assign done_mask = fill_done ? (fill_buf ? 2'b10 : 2'b01) : 2'b00;
  assign kept = full & ~release_buf;
  assign full_next = kept | done_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 2'b00;
      order <= 1'b0;
    end else begin
      full <= full_next;
      if (fill_done) begin
        order <= kept[~fill_buf] ? ~fill_buf : fill_buf;
      end else if (!kept[order] && kept[~order]) begin
        order <= ~order;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag0 <= 15'd0;
      tag1 <= 15'd0;
    end else if (fill_done) begin
      if (fill_buf) begin
        tag1 <= fill_tag;
      end else begin
        tag0 <= fill_tag;
      end
    end
  end

  // REQUEST STEERING
  // A read of a buffer that is not full is dropped, so the loader's writes are never disturbed.
  logic read0;
  logic read1;

  assign read0 = rd_en & ~rd_buf & full[0];
  assign read1 = rd_en & rd_buf & full[1];

  assign req_en[0] = full[0] ? read0 : (wr_en & ~wr_buf);
  assign req_en[1] = full[1] ? read1 : (wr_en & wr_buf);
  assign req_we[0] = ~full[0] & wr_en & ~wr_buf;
  assign req_we[1] = ~full[1] & wr_en & wr_buf;
  assign req_addr0 = full[0] ? rd_addr : wr_addr;
  assign req_addr1 = full[1] ? rd_addr : wr_addr;
  assign req_wdata = wr_data;

  // READ SELECT
  // Follows the macro's three-cycle read latency and holds until the next granted read.
  logic read_d1;
  logic read_d2;
  logic buf_d1;
  logic buf_d2;
  logic select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
      buf_d1 <= 1'b0;
      buf_d2 <= 1'b0;
      select <= 1'b0;
    end else begin
      read_d1 <= read0 | read1;
      read_d2 <= read_d1;
      buf_d1 <= rd_buf;
      buf_d2 <= buf_d1;
      if (read_d2) begin
        select <= buf_d2;
      end
    end
  end

  assign rd_data = select ? rdata1 : rdata0;

endmodule
