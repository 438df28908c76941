// Single-port 256x64 SRAM with registered request inputs and a registered read port.
module dme_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_en,
  input  logic        req_we,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  input  logic [1:0]  req_wmask,
  output logic [63:0] rdata
);

  logic       en_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic [63:0] wdata_q;
  logic [1:0] mask_q;
  logic [63:0] dout;

  // REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      en_q <= req_en;
      we_q <= req_we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= req_addr;
    wdata_q <= req_wdata;
    mask_q <= req_wmask;
  end

  // MACRO
  // A_DLY is tied high as the macro's datasheet asks; the BIST port is unused.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en_q),
    .A_WEN(we_q),
    .A_REN(en_q & ~we_q),
    .A_ADDR(addr_q),
    .A_DIN(wdata_q),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM({{32{mask_q[1]}}, {32{mask_q[0]}}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b0}})
  );

  // READ REGISTER
  // Placed at the macro's pin edge: the 5.3 ns clock-to-output leaves no room for logic before it.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
