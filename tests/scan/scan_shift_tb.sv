// Shifts random bits through every scan chain of the stitched netlist and checks each flop's place in its chain.
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MOST_CYCLES = 16384;
  localparam time HALF_PERIOD = 20ns;   // 25 MHz shift clock

  // PORTS
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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
  logic wr_ready = 1'b0;
  wire [63:0] wr_data;
  wire [15:0] wr_tag;
  wire mn_valid;
  logic mn_ready = 1'b0;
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
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  logic [2:0] axil_arprot = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire irq;

  copper_dme dut (.*);

  // Both clocks shift together, rising edges aligned.
  always #HALF_PERIOD clk = ~clk;
  always @(clk) cfg_clk = clk;

  // EXPECTED CHAINS
  scan_expect chains ();

  bit fed [CHAINS][MOST_CYCLES];
  int cycles;
  int errors;

  task automatic mismatch(input string what);
    errors++;
    if (errors <= 20) begin
      $display("scan: %s", what);
    end
  endtask

  // SHIFT
  // The bit put on scan_in before edge e sits in flop k of its chain after edge e + k, and reaches scan_out
  // after edge e + length - 1.
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chains.lengths[chain] > longest ? chains.lengths[chain] : longest;
    end
    if (2 * longest + 1 > MOST_CYCLES) begin
      $fatal(1, "scan: chains of %0d flops are longer than the bench allows", longest);
    end

    errors = 0;
    for (int cycle = 0; cycle <= 2 * longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = chains.lengths[chain];
        if (cycle >= length && scan_out[chain] !== fed[chain][cycle - length]) begin
          mismatch($sformatf("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain],
                             cycle, fed[chain][cycle - length]));
        end
        fed[chain][cycle] = 1'($urandom);
        scan_in[chain] = fed[chain][cycle];
      end
      // Sixteen looks at every flop, so that a swap of two places escapes with odds of 1 in 65,536.
      if (cycle >= longest && cycle < longest + 16) begin
        cycles = cycle;
        chains.check_order();
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops", chain, chains.lengths[chain]);
    end
    $display("scan: %0d chains, %0d shifts, %0d errors", CHAINS, 2 * longest, errors);
    if (errors != 0) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
