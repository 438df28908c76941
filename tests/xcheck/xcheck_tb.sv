// Holds both resets for their minimum length from an unknown start and checks that no control output is unknown.
module xcheck_tb;

  localparam time HALF_PERIOD = 3.906ns;  // 128 MHz main clock

  // PORTS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic st_valid = 1'b0;
  wire st_ready;
  logic [63:0] st_data = '0;
  logic [15:0] st_tag = '0;
  logic rw_valid = 1'b0;
  wire rw_ready;
  logic [63:0] rw_data = '0;
  logic [15:0] rw_tag = '0;
  wire wr_valid;
  logic wr_ready = 1'b1;
  wire [63:0] wr_data;
  wire [15:0] wr_tag;
  wire mn_valid;
  logic mn_ready = 1'b1;
  wire [47:0] mn_data;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic [2:0] axil_awprot = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 1'b1;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  logic [2:0] axil_arprot = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b1;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire irq;

  copper_dme dut (.*);

  // CLOCKS
  // cfg_clk runs at half the main clock, rising edges aligned.
  always #HALF_PERIOD clk = ~clk;
  always @(posedge clk) cfg_clk <= ~cfg_clk;

  wire [19:0] control = {st_ready, rw_ready, wr_valid, mn_valid, axil_awready, axil_wready, axil_bvalid,
                         axil_arready, axil_rvalid, irq, scan_out, axil_bresp == 2'b00, axil_rresp == 2'b00};
  bit checking = 1'b0;
  int errors = 0;

  always @(negedge clk) begin
    if (checking && $isunknown(control)) begin
      errors++;
      if (errors <= 10) begin
        $display("xcheck: control outputs %b at %t", control, $time);
      end
    end
  end

  // RESET
  // The specification's minimum: four cycles of each domain's own clock. +reset_cycles shortens it.
  initial begin
    int reset_cycles;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 4;
    end
    repeat (reset_cycles) @(posedge cfg_clk);
    @(negedge clk);
    checking = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (400) @(posedge clk);
    $display("xcheck: %0d reset cycles, %0d unknown samples", reset_cycles, errors);
    if (errors != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
