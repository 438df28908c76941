related_clocks = [["clk", "cfg_clk"]]

# BENCH RUNS BEYOND THE TWELVE
# The design's bench holds twelve runs, sign-off's most; these three runs of the same testbench cover the
# warp's decision when rw_ can no longer move and the lane width held through a cfg_clk reset.
[[extra_bench]]
top = "copper_dme_tb"
files = ["tb/dme_tb_source.sv", "tb/dme_tb_sink.sv", "tb/dme_tb_axi_master.sv", "tb/dme_tb_monitor.sv",
         "tb/copper_dme_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=warp_reset +seed=13", "+test=warp_lost_row +seed=14", "+test=lane_cfg_reset +seed=15"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and is sampled only by its own domain's three-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode takes each reset straight from its port past the synchroniser, so that the tester controls it"

# AXI4-LITE SIMPLIFICATIONS
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a 32-bit word at a word address, and the interface ignores the byte address bits"

[[allow]]
what = "unread_input"
names = ["axil_awprot", "axil_arprot"]
reason = "the register file grants every access alike, whatever its protection attributes"

[[allow]]
what = "unread_input"
names = ["axil_wstrb"]
reason = "writes are whole words; the interface specifies that byte strobes are ignored"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every access answers OKAY; unmapped addresses read zero and ignore writes, as the interface specifies"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into eight chains after global placement"

# POWER
# The top's TopMetal2 rails cross the TopMetal1 straps of each net every 151.2 um (VDD and VSS rails alternate
# every 75.6 um); each crossing is a feed point. The two source lists are generated from the power grid's DEF by
# scripts/power_sources.py (python3 scripts/power_sources.py build/copper_dme/2_2_pdn.def) and are written again
# whenever the grid or the outline moves.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 28.98, 48.92],
  ["TopMetal1", 28.98, 200.12],
  ["TopMetal1", 28.98, 351.32],
  ["TopMetal1", 28.98, 502.52],
  ["TopMetal1", 28.98, 653.72],
  ["TopMetal1", 28.98, 804.92],
  ["TopMetal1", 28.98, 956.12],
  ["TopMetal1", 28.98, 1107.32],
  ["TopMetal1", 28.98, 1258.52],
  ["TopMetal1", 28.98, 1409.72],
  ["TopMetal1", 28.98, 1560.92],
  ["TopMetal1", 28.98, 1712.12],
  ["TopMetal1", 28.98, 1863.32],
  ["TopMetal1", 104.58, 48.92],
  ["TopMetal1", 104.58, 200.12],
  ["TopMetal1", 104.58, 351.32],
  ["TopMetal1", 104.58, 502.52],
  ["TopMetal1", 104.58, 653.72],
  ["TopMetal1", 104.58, 804.92],
  ["TopMetal1", 104.58, 956.12],
  ["TopMetal1", 104.58, 1107.32],
  ["TopMetal1", 104.58, 1258.52],
  ["TopMetal1", 104.58, 1409.72],
  ["TopMetal1", 104.58, 1560.92],
  ["TopMetal1", 104.58, 1712.12],
  ["TopMetal1", 104.58, 1863.32],
  ["TopMetal1", 180.18, 48.92],
  ["TopMetal1", 180.18, 200.12],
  ["TopMetal1", 180.18, 351.32],
  ["TopMetal1", 180.18, 502.52],
  ["TopMetal1", 180.18, 653.72],
  ["TopMetal1", 180.18, 804.92],
  ["TopMetal1", 180.18, 956.12],
  ["TopMetal1", 180.18, 1107.32],
  ["TopMetal1", 180.18, 1258.52],
  ["TopMetal1", 180.18, 1409.72],
  ["TopMetal1", 180.18, 1560.92],
  ["TopMetal1", 180.18, 1712.12],
  ["TopMetal1", 180.18, 1863.32],
  ["TopMetal1", 255.78, 48.92],
  ["TopMetal1", 255.78, 200.12],
  ["TopMetal1", 255.78, 351.32],
  ["TopMetal1", 255.78, 502.52],
  ["TopMetal1", 255.78, 653.72],
  ["TopMetal1", 255.78, 804.92],
  ["TopMetal1", 255.78, 956.12],
  ["TopMetal1", 255.78, 1107.32],
  ["TopMetal1", 255.78, 1258.52],
  ["TopMetal1", 255.78, 1409.72],
  ["TopMetal1", 255.78, 1560.92],
  ["TopMetal1", 255.78, 1712.12],
  ["TopMetal1", 255.78, 1863.32],
  ["TopMetal1", 331.38, 48.92],
  ["TopMetal1", 331.38, 200.12],
  ["TopMetal1", 331.38, 351.32],
  ["TopMetal1", 331.38, 502.52],
  ["TopMetal1", 331.38, 653.72],
  ["TopMetal1", 331.38, 804.92],
  ["TopMetal1", 331.38, 956.12],
  ["TopMetal1", 331.38, 1107.32],
  ["TopMetal1", 331.38, 1258.52],
  ["TopMetal1", 331.38, 1409.72],
  ["TopMetal1", 331.38, 1560.92],
  ["TopMetal1", 331.38, 1712.12],
  ["TopMetal1", 331.38, 1863.32],
  ["TopMetal1", 406.98, 48.92],
  ["TopMetal1", 406.98, 200.12],
  ["TopMetal1", 406.98, 351.32],
  ["TopMetal1", 406.98, 502.52],
  ["TopMetal1", 406.98, 653.72],
  ["TopMetal1", 406.98, 804.92],
  ["TopMetal1", 406.98, 956.12],
  ["TopMetal1", 406.98, 1107.32],
  ["TopMetal1", 406.98, 1258.52],
  ["TopMetal1", 406.98, 1409.72],
  ["TopMetal1", 406.98, 1560.92],
  ["TopMetal1", 406.98, 1712.12],
  ["TopMetal1", 406.98, 1863.32],
  ["TopMetal1", 482.58, 48.92],
  ["TopMetal1", 482.58, 200.12],
  ["TopMetal1", 482.58, 351.32],
  ["TopMetal1", 482.58, 502.52],
  ["TopMetal1", 482.58, 653.72],
  ["TopMetal1", 482.58, 804.92],
  ["TopMetal1", 482.58, 956.12],
  ["TopMetal1", 482.58, 1107.32],
  ["TopMetal1", 482.58, 1258.52],
  ["TopMetal1", 482.58, 1409.72],
  ["TopMetal1", 482.58, 1560.92],
  ["TopMetal1", 482.58, 1712.12],
  ["TopMetal1", 482.58, 1863.32],
  ["TopMetal1", 558.18, 48.92],
  ["TopMetal1", 558.18, 200.12],
  ["TopMetal1", 558.18, 351.32],
  ["TopMetal1", 558.18, 502.52],
  ["TopMetal1", 558.18, 653.72],
  ["TopMetal1", 558.18, 804.92],
  ["TopMetal1", 558.18, 956.12],
  ["TopMetal1", 558.18, 1107.32],
  ["TopMetal1", 558.18, 1258.52],
  ["TopMetal1", 558.18, 1409.72],
  ["TopMetal1", 558.18, 1560.92],
  ["TopMetal1", 558.18, 1712.12],
  ["TopMetal1", 558.18, 1863.32],
  ["TopMetal1", 633.78, 48.92],
  ["TopMetal1", 633.78, 200.12],
  ["TopMetal1", 633.78, 351.32],
  ["TopMetal1", 633.78, 502.52],
  ["TopMetal1", 633.78, 653.72],
  ["TopMetal1", 633.78, 804.92],
  ["TopMetal1", 633.78, 956.12],
  ["TopMetal1", 633.78, 1107.32],
  ["TopMetal1", 633.78, 1258.52],
  ["TopMetal1", 633.78, 1409.72],
  ["TopMetal1", 633.78, 1560.92],
  ["TopMetal1", 633.78, 1712.12],
  ["TopMetal1", 633.78, 1863.32],
  ["TopMetal1", 709.38, 48.92],
  ["TopMetal1", 709.38, 200.12],
  ["TopMetal1", 709.38, 351.32],
  ["TopMetal1", 709.38, 502.52],
  ["TopMetal1", 709.38, 653.72],
  ["TopMetal1", 709.38, 804.92],
  ["TopMetal1", 709.38, 956.12],
  ["TopMetal1", 709.38, 1107.32],
  ["TopMetal1", 709.38, 1258.52],
  ["TopMetal1", 709.38, 1409.72],
  ["TopMetal1", 709.38, 1560.92],
  ["TopMetal1", 709.38, 1712.12],
  ["TopMetal1", 709.38, 1863.32],
  ["TopMetal1", 784.98, 48.92],
  ["TopMetal1", 784.98, 200.12],
  ["TopMetal1", 784.98, 351.32],
  ["TopMetal1", 784.98, 502.52],
  ["TopMetal1", 784.98, 653.72],
  ["TopMetal1", 784.98, 804.92],
  ["TopMetal1", 784.98, 956.12],
  ["TopMetal1", 784.98, 1107.32],
  ["TopMetal1", 784.98, 1258.52],
  ["TopMetal1", 784.98, 1409.72],
  ["TopMetal1", 784.98, 1560.92],
  ["TopMetal1", 784.98, 1712.12],
  ["TopMetal1", 784.98, 1863.32],
  ["TopMetal1", 860.58, 48.92],
  ["TopMetal1", 860.58, 200.12],
  ["TopMetal1", 860.58, 351.32],
  ["TopMetal1", 860.58, 502.52],
  ["TopMetal1", 860.58, 653.72],
  ["TopMetal1", 860.58, 804.92],
  ["TopMetal1", 860.58, 956.12],
  ["TopMetal1", 860.58, 1107.32],
  ["TopMetal1", 860.58, 1258.52],
  ["TopMetal1", 860.58, 1409.72],
  ["TopMetal1", 860.58, 1560.92],
  ["TopMetal1", 860.58, 1712.12],
  ["TopMetal1", 860.58, 1863.32],
  ["TopMetal1", 936.18, 48.92],
  ["TopMetal1", 936.18, 200.12],
  ["TopMetal1", 936.18, 351.32],
  ["TopMetal1", 936.18, 502.52],
  ["TopMetal1", 936.18, 653.72],
  ["TopMetal1", 936.18, 804.92],
  ["TopMetal1", 936.18, 956.12],
  ["TopMetal1", 936.18, 1107.32],
  ["TopMetal1", 936.18, 1258.52],
  ["TopMetal1", 936.18, 1409.72],
  ["TopMetal1", 936.18, 1560.92],
  ["TopMetal1", 936.18, 1712.12],
  ["TopMetal1", 936.18, 1863.32],
  ["TopMetal1", 1011.78, 48.92],
  ["TopMetal1", 1011.78, 200.12],
  ["TopMetal1", 1011.78, 351.32],
  ["TopMetal1", 1011.78, 502.52],
  ["TopMetal1", 1011.78, 653.72],
  ["TopMetal1", 1011.78, 804.92],
  ["TopMetal1", 1011.78, 956.12],
  ["TopMetal1", 1011.78, 1107.32],
  ["TopMetal1", 1011.78, 1258.52],
  ["TopMetal1", 1011.78, 1409.72],
  ["TopMetal1", 1011.78, 1560.92],
  ["TopMetal1", 1011.78, 1712.12],
  ["TopMetal1", 1011.78, 1863.32],
  ["TopMetal1", 1087.38, 48.92],
  ["TopMetal1", 1087.38, 200.12],
  ["TopMetal1", 1087.38, 351.32],
  ["TopMetal1", 1087.38, 502.52],
  ["TopMetal1", 1087.38, 653.72],
  ["TopMetal1", 1087.38, 804.92],
  ["TopMetal1", 1087.38, 956.12],
  ["TopMetal1", 1087.38, 1107.32],
  ["TopMetal1", 1087.38, 1258.52],
  ["TopMetal1", 1087.38, 1409.72],
  ["TopMetal1", 1087.38, 1560.92],
  ["TopMetal1", 1087.38, 1712.12],
  ["TopMetal1", 1087.38, 1863.32],
  ["TopMetal1", 1162.98, 48.92],
  ["TopMetal1", 1162.98, 200.12],
  ["TopMetal1", 1162.98, 351.32],
  ["TopMetal1", 1162.98, 502.52],
  ["TopMetal1", 1162.98, 653.72],
  ["TopMetal1", 1162.98, 804.92],
  ["TopMetal1", 1162.98, 956.12],
  ["TopMetal1", 1162.98, 1107.32],
  ["TopMetal1", 1162.98, 1258.52],
  ["TopMetal1", 1162.98, 1409.72],
  ["TopMetal1", 1162.98, 1560.92],
  ["TopMetal1", 1162.98, 1712.12],
  ["TopMetal1", 1162.98, 1863.32],
  ["TopMetal1", 1238.58, 48.92],
  ["TopMetal1", 1238.58, 200.12],
  ["TopMetal1", 1238.58, 351.32],
  ["TopMetal1", 1238.58, 502.52],
  ["TopMetal1", 1238.58, 653.72],
  ["TopMetal1", 1238.58, 804.92],
  ["TopMetal1", 1238.58, 956.12],
  ["TopMetal1", 1238.58, 1107.32],
  ["TopMetal1", 1238.58, 1258.52],
  ["TopMetal1", 1238.58, 1409.72],
  ["TopMetal1", 1238.58, 1560.92],
  ["TopMetal1", 1238.58, 1712.12],
  ["TopMetal1", 1238.58, 1863.32],
  ["TopMetal1", 1314.18, 48.92],
  ["TopMetal1", 1314.18, 200.12],
  ["TopMetal1", 1314.18, 351.32],
  ["TopMetal1", 1314.18, 502.52],
  ["TopMetal1", 1314.18, 653.72],
  ["TopMetal1", 1314.18, 804.92],
  ["TopMetal1", 1314.18, 956.12],
  ["TopMetal1", 1314.18, 1107.32],
  ["TopMetal1", 1314.18, 1258.52],
  ["TopMetal1", 1314.18, 1409.72],
  ["TopMetal1", 1314.18, 1560.92],
  ["TopMetal1", 1314.18, 1712.12],
  ["TopMetal1", 1314.18, 1863.32],
  ["TopMetal1", 1389.78, 48.92],
  ["TopMetal1", 1389.78, 200.12],
  ["TopMetal1", 1389.78, 351.32],
  ["TopMetal1", 1389.78, 502.52],
  ["TopMetal1", 1389.78, 653.72],
  ["TopMetal1", 1389.78, 804.92],
  ["TopMetal1", 1389.78, 956.12],
  ["TopMetal1", 1389.78, 1107.32],
  ["TopMetal1", 1389.78, 1258.52],
  ["TopMetal1", 1389.78, 1409.72],
  ["TopMetal1", 1389.78, 1560.92],
  ["TopMetal1", 1389.78, 1712.12],
  ["TopMetal1", 1389.78, 1863.32],
  ["TopMetal1", 1465.38, 48.92],
  ["TopMetal1", 1465.38, 200.12],
  ["TopMetal1", 1465.38, 351.32],
  ["TopMetal1", 1465.38, 502.52],
  ["TopMetal1", 1465.38, 653.72],
  ["TopMetal1", 1465.38, 804.92],
  ["TopMetal1", 1465.38, 956.12],
  ["TopMetal1", 1465.38, 1107.32],
  ["TopMetal1", 1465.38, 1258.52],
  ["TopMetal1", 1465.38, 1409.72],
  ["TopMetal1", 1465.38, 1560.92],
  ["TopMetal1", 1465.38, 1712.12],
  ["TopMetal1", 1465.38, 1863.32],
  ["TopMetal1", 1540.98, 48.92],
  ["TopMetal1", 1540.98, 200.12],
  ["TopMetal1", 1540.98, 351.32],
  ["TopMetal1", 1540.98, 502.52],
  ["TopMetal1", 1540.98, 653.72],
  ["TopMetal1", 1540.98, 804.92],
  ["TopMetal1", 1540.98, 956.12],
  ["TopMetal1", 1540.98, 1107.32],
  ["TopMetal1", 1540.98, 1258.52],
  ["TopMetal1", 1540.98, 1409.72],
  ["TopMetal1", 1540.98, 1560.92],
  ["TopMetal1", 1540.98, 1712.12],
  ["TopMetal1", 1540.98, 1863.32],
  ["TopMetal1", 1616.58, 48.92],
  ["TopMetal1", 1616.58, 200.12],
  ["TopMetal1", 1616.58, 351.32],
  ["TopMetal1", 1616.58, 502.52],
  ["TopMetal1", 1616.58, 653.72],
  ["TopMetal1", 1616.58, 804.92],
  ["TopMetal1", 1616.58, 956.12],
  ["TopMetal1", 1616.58, 1107.32],
  ["TopMetal1", 1616.58, 1258.52],
  ["TopMetal1", 1616.58, 1409.72],
  ["TopMetal1", 1616.58, 1560.92],
  ["TopMetal1", 1616.58, 1712.12],
  ["TopMetal1", 1616.58, 1863.32],
  ["TopMetal1", 1692.18, 48.92],
  ["TopMetal1", 1692.18, 200.12],
  ["TopMetal1", 1692.18, 351.32],
  ["TopMetal1", 1692.18, 502.52],
  ["TopMetal1", 1692.18, 653.72],
  ["TopMetal1", 1692.18, 804.92],
  ["TopMetal1", 1692.18, 956.12],
  ["TopMetal1", 1692.18, 1107.32],
  ["TopMetal1", 1692.18, 1258.52],
  ["TopMetal1", 1692.18, 1409.72],
  ["TopMetal1", 1692.18, 1560.92],
  ["TopMetal1", 1692.18, 1712.12],
  ["TopMetal1", 1692.18, 1863.32],
  ["TopMetal1", 1767.78, 48.92],
  ["TopMetal1", 1767.78, 200.12],
  ["TopMetal1", 1767.78, 351.32],
  ["TopMetal1", 1767.78, 502.52],
  ["TopMetal1", 1767.78, 653.72],
  ["TopMetal1", 1767.78, 804.92],
  ["TopMetal1", 1767.78, 956.12],
  ["TopMetal1", 1767.78, 1107.32],
  ["TopMetal1", 1767.78, 1258.52],
  ["TopMetal1", 1767.78, 1409.72],
  ["TopMetal1", 1767.78, 1560.92],
  ["TopMetal1", 1767.78, 1712.12],
  ["TopMetal1", 1767.78, 1863.32],
  ["TopMetal1", 1843.38, 48.92],
  ["TopMetal1", 1843.38, 200.12],
  ["TopMetal1", 1843.38, 351.32],
  ["TopMetal1", 1843.38, 502.52],
  ["TopMetal1", 1843.38, 653.72],
  ["TopMetal1", 1843.38, 804.92],
  ["TopMetal1", 1843.38, 956.12],
  ["TopMetal1", 1843.38, 1107.32],
  ["TopMetal1", 1843.38, 1258.52],
  ["TopMetal1", 1843.38, 1409.72],
  ["TopMetal1", 1843.38, 1560.92],
  ["TopMetal1", 1843.38, 1712.12],
  ["TopMetal1", 1843.38, 1863.32],
  ["TopMetal1", 1918.98, 48.92],
  ["TopMetal1", 1918.98, 200.12],
  ["TopMetal1", 1918.98, 351.32],
  ["TopMetal1", 1918.98, 502.52],
  ["TopMetal1", 1918.98, 653.72],
  ["TopMetal1", 1918.98, 804.92],
  ["TopMetal1", 1918.98, 956.12],
  ["TopMetal1", 1918.98, 1107.32],
  ["TopMetal1", 1918.98, 1258.52],
  ["TopMetal1", 1918.98, 1409.72],
  ["TopMetal1", 1918.98, 1560.92],
  ["TopMetal1", 1918.98, 1712.12],
  ["TopMetal1", 1918.98, 1863.32],
  ["TopMetal1", 1994.58, 48.92],
  ["TopMetal1", 1994.58, 200.12],
  ["TopMetal1", 1994.58, 351.32],
  ["TopMetal1", 1994.58, 502.52],
  ["TopMetal1", 1994.58, 653.72],
  ["TopMetal1", 1994.58, 804.92],
  ["TopMetal1", 1994.58, 956.12],
  ["TopMetal1", 1994.58, 1107.32],
  ["TopMetal1", 1994.58, 1258.52],
  ["TopMetal1", 1994.58, 1409.72],
  ["TopMetal1", 1994.58, 1560.92],
  ["TopMetal1", 1994.58, 1712.12],
  ["TopMetal1", 1994.58, 1863.32],
  ["TopMetal1", 2070.18, 48.92],
  ["TopMetal1", 2070.18, 200.12],
  ["TopMetal1", 2070.18, 351.32],
  ["TopMetal1", 2070.18, 502.52],
  ["TopMetal1", 2070.18, 653.72],
  ["TopMetal1", 2070.18, 804.92],
  ["TopMetal1", 2070.18, 956.12],
  ["TopMetal1", 2070.18, 1107.32],
  ["TopMetal1", 2070.18, 1258.52],
  ["TopMetal1", 2070.18, 1409.72],
  ["TopMetal1", 2070.18, 1560.92],
  ["TopMetal1", 2070.18, 1712.12],
  ["TopMetal1", 2070.18, 1863.32],
  ["TopMetal1", 2145.78, 48.92],
  ["TopMetal1", 2145.78, 200.12],
  ["TopMetal1", 2145.78, 351.32],
  ["TopMetal1", 2145.78, 502.52],
  ["TopMetal1", 2145.78, 653.72],
  ["TopMetal1", 2145.78, 804.92],
  ["TopMetal1", 2145.78, 956.12],
  ["TopMetal1", 2145.78, 1107.32],
  ["TopMetal1", 2145.78, 1258.52],
  ["TopMetal1", 2145.78, 1409.72],
  ["TopMetal1", 2145.78, 1560.92],
  ["TopMetal1", 2145.78, 1712.12],
  ["TopMetal1", 2145.78, 1863.32],
  ["TopMetal1", 2221.38, 48.92],
  ["TopMetal1", 2221.38, 200.12],
  ["TopMetal1", 2221.38, 351.32],
  ["TopMetal1", 2221.38, 502.52],
  ["TopMetal1", 2221.38, 653.72],
  ["TopMetal1", 2221.38, 804.92],
  ["TopMetal1", 2221.38, 956.12],
  ["TopMetal1", 2221.38, 1107.32],
  ["TopMetal1", 2221.38, 1258.52],
  ["TopMetal1", 2221.38, 1409.72],
  ["TopMetal1", 2221.38, 1560.92],
  ["TopMetal1", 2221.38, 1712.12],
  ["TopMetal1", 2221.38, 1863.32],
  ["TopMetal1", 2296.98, 48.92],
  ["TopMetal1", 2296.98, 200.12],
  ["TopMetal1", 2296.98, 351.32],
  ["TopMetal1", 2296.98, 502.52],
  ["TopMetal1", 2296.98, 653.72],
  ["TopMetal1", 2296.98, 804.92],
  ["TopMetal1", 2296.98, 956.12],
  ["TopMetal1", 2296.98, 1107.32],
  ["TopMetal1", 2296.98, 1258.52],
  ["TopMetal1", 2296.98, 1409.72],
  ["TopMetal1", 2296.98, 1560.92],
  ["TopMetal1", 2296.98, 1712.12],
  ["TopMetal1", 2296.98, 1863.32],
  ["TopMetal1", 2372.58, 48.92],
  ["TopMetal1", 2372.58, 200.12],
  ["TopMetal1", 2372.58, 351.32],
  ["TopMetal1", 2372.58, 502.52],
  ["TopMetal1", 2372.58, 653.72],
  ["TopMetal1", 2372.58, 804.92],
  ["TopMetal1", 2372.58, 956.12],
  ["TopMetal1", 2372.58, 1107.32],
  ["TopMetal1", 2372.58, 1258.52],
  ["TopMetal1", 2372.58, 1409.72],
  ["TopMetal1", 2372.58, 1560.92],
  ["TopMetal1", 2372.58, 1712.12],
  ["TopMetal1", 2372.58, 1863.32],
]
sources.VSS = [
  ["TopMetal1", 66.78, 124.11],
  ["TopMetal1", 66.78, 275.31],
  ["TopMetal1", 66.78, 426.51],
  ["TopMetal1", 66.78, 577.71],
  ["TopMetal1", 66.78, 728.91],
  ["TopMetal1", 66.78, 880.11],
  ["TopMetal1", 66.78, 1031.31],
  ["TopMetal1", 66.78, 1182.51],
  ["TopMetal1", 66.78, 1333.71],
  ["TopMetal1", 66.78, 1484.91],
  ["TopMetal1", 66.78, 1636.11],
  ["TopMetal1", 66.78, 1787.31],
  ["TopMetal1", 66.78, 1938.51],
  ["TopMetal1", 142.38, 124.11],
  ["TopMetal1", 142.38, 275.31],
  ["TopMetal1", 142.38, 426.51],
  ["TopMetal1", 142.38, 577.71],
  ["TopMetal1", 142.38, 728.91],
  ["TopMetal1", 142.38, 880.11],
  ["TopMetal1", 142.38, 1031.31],
  ["TopMetal1", 142.38, 1182.51],
  ["TopMetal1", 142.38, 1333.71],
  ["TopMetal1", 142.38, 1484.91],
  ["TopMetal1", 142.38, 1636.11],
  ["TopMetal1", 142.38, 1787.31],
  ["TopMetal1", 142.38, 1938.51],
  ["TopMetal1", 217.98, 124.52],
  ["TopMetal1", 217.98, 275.72],
  ["TopMetal1", 217.98, 426.92],
  ["TopMetal1", 217.98, 578.12],
  ["TopMetal1", 217.98, 729.32],
  ["TopMetal1", 217.98, 880.52],
  ["TopMetal1", 217.98, 1031.72],
  ["TopMetal1", 217.98, 1182.92],
  ["TopMetal1", 217.98, 1334.12],
  ["TopMetal1", 217.98, 1485.32],
  ["TopMetal1", 217.98, 1636.52],
  ["TopMetal1", 217.98, 1787.72],
  ["TopMetal1", 217.98, 1938.92],
  ["TopMetal1", 293.58, 124.52],
  ["TopMetal1", 293.58, 275.72],
  ["TopMetal1", 293.58, 426.92],
  ["TopMetal1", 293.58, 578.12],
  ["TopMetal1", 293.58, 729.32],
  ["TopMetal1", 293.58, 880.52],
  ["TopMetal1", 293.58, 1031.72],
  ["TopMetal1", 293.58, 1182.92],
  ["TopMetal1", 293.58, 1334.12],
  ["TopMetal1", 293.58, 1485.32],
  ["TopMetal1", 293.58, 1636.52],
  ["TopMetal1", 293.58, 1787.72],
  ["TopMetal1", 293.58, 1938.92],
  ["TopMetal1", 369.18, 124.52],
  ["TopMetal1", 369.18, 275.72],
  ["TopMetal1", 369.18, 426.92],
  ["TopMetal1", 369.18, 578.12],
  ["TopMetal1", 369.18, 729.32],
  ["TopMetal1", 369.18, 880.52],
  ["TopMetal1", 369.18, 1031.72],
  ["TopMetal1", 369.18, 1182.92],
  ["TopMetal1", 369.18, 1334.12],
  ["TopMetal1", 369.18, 1485.32],
  ["TopMetal1", 369.18, 1636.52],
  ["TopMetal1", 369.18, 1787.72],
  ["TopMetal1", 369.18, 1938.92],
  ["TopMetal1", 444.78, 124.52],
  ["TopMetal1", 444.78, 275.72],
  ["TopMetal1", 444.78, 426.92],
  ["TopMetal1", 444.78, 578.12],
  ["TopMetal1", 444.78, 729.32],
  ["TopMetal1", 444.78, 880.52],
  ["TopMetal1", 444.78, 1031.72],
  ["TopMetal1", 444.78, 1182.92],
  ["TopMetal1", 444.78, 1334.12],
  ["TopMetal1", 444.78, 1485.32],
  ["TopMetal1", 444.78, 1636.52],
  ["TopMetal1", 444.78, 1787.72],
  ["TopMetal1", 444.78, 1938.92],
  ["TopMetal1", 520.38, 124.52],
  ["TopMetal1", 520.38, 275.72],
  ["TopMetal1", 520.38, 426.92],
  ["TopMetal1", 520.38, 578.12],
  ["TopMetal1", 520.38, 729.32],
  ["TopMetal1", 520.38, 880.52],
  ["TopMetal1", 520.38, 1031.72],
  ["TopMetal1", 520.38, 1182.92],
  ["TopMetal1", 520.38, 1334.12],
  ["TopMetal1", 520.38, 1485.32],
  ["TopMetal1", 520.38, 1636.52],
  ["TopMetal1", 520.38, 1787.72],
  ["TopMetal1", 520.38, 1938.92],
  ["TopMetal1", 595.98, 124.52],
  ["TopMetal1", 595.98, 275.72],
  ["TopMetal1", 595.98, 426.92],
  ["TopMetal1", 595.98, 578.12],
  ["TopMetal1", 595.98, 729.32],
  ["TopMetal1", 595.98, 880.52],
  ["TopMetal1", 595.98, 1031.72],
  ["TopMetal1", 595.98, 1182.92],
  ["TopMetal1", 595.98, 1334.12],
  ["TopMetal1", 595.98, 1485.32],
  ["TopMetal1", 595.98, 1636.52],
  ["TopMetal1", 595.98, 1787.72],
  ["TopMetal1", 595.98, 1938.92],
  ["TopMetal1", 671.58, 124.52],
  ["TopMetal1", 671.58, 275.72],
  ["TopMetal1", 671.58, 426.92],
  ["TopMetal1", 671.58, 578.12],
  ["TopMetal1", 671.58, 729.32],
  ["TopMetal1", 671.58, 880.52],
  ["TopMetal1", 671.58, 1031.72],
  ["TopMetal1", 671.58, 1182.92],
  ["TopMetal1", 671.58, 1334.12],
  ["TopMetal1", 671.58, 1485.32],
  ["TopMetal1", 671.58, 1636.52],
  ["TopMetal1", 671.58, 1787.72],
  ["TopMetal1", 671.58, 1938.92],
  ["TopMetal1", 747.18, 124.52],
  ["TopMetal1", 747.18, 275.72],
  ["TopMetal1", 747.18, 426.92],
  ["TopMetal1", 747.18, 578.12],
  ["TopMetal1", 747.18, 729.32],
  ["TopMetal1", 747.18, 880.52],
  ["TopMetal1", 747.18, 1031.72],
  ["TopMetal1", 747.18, 1182.92],
  ["TopMetal1", 747.18, 1334.12],
  ["TopMetal1", 747.18, 1485.32],
  ["TopMetal1", 747.18, 1636.52],
  ["TopMetal1", 747.18, 1787.72],
  ["TopMetal1", 747.18, 1938.92],
  ["TopMetal1", 822.78, 124.52],
  ["TopMetal1", 822.78, 275.72],
  ["TopMetal1", 822.78, 426.92],
  ["TopMetal1", 822.78, 578.12],
  ["TopMetal1", 822.78, 729.32],
  ["TopMetal1", 822.78, 880.52],
  ["TopMetal1", 822.78, 1031.72],
  ["TopMetal1", 822.78, 1182.92],
  ["TopMetal1", 822.78, 1334.12],
  ["TopMetal1", 822.78, 1485.32],
  ["TopMetal1", 822.78, 1636.52],
  ["TopMetal1", 822.78, 1787.72],
  ["TopMetal1", 822.78, 1938.92],
  ["TopMetal1", 898.38, 124.52],
  ["TopMetal1", 898.38, 275.72],
  ["TopMetal1", 898.38, 426.92],
  ["TopMetal1", 898.38, 578.12],
  ["TopMetal1", 898.38, 729.32],
  ["TopMetal1", 898.38, 880.52],
  ["TopMetal1", 898.38, 1031.72],
  ["TopMetal1", 898.38, 1182.92],
  ["TopMetal1", 898.38, 1334.12],
  ["TopMetal1", 898.38, 1485.32],
  ["TopMetal1", 898.38, 1636.52],
  ["TopMetal1", 898.38, 1787.72],
  ["TopMetal1", 898.38, 1938.92],
  ["TopMetal1", 973.98, 124.52],
  ["TopMetal1", 973.98, 275.72],
  ["TopMetal1", 973.98, 426.92],
  ["TopMetal1", 973.98, 578.12],
  ["TopMetal1", 973.98, 729.32],
  ["TopMetal1", 973.98, 880.52],
  ["TopMetal1", 973.98, 1031.72],
  ["TopMetal1", 973.98, 1182.92],
  ["TopMetal1", 973.98, 1334.12],
  ["TopMetal1", 973.98, 1485.32],
  ["TopMetal1", 973.98, 1636.52],
  ["TopMetal1", 973.98, 1787.72],
  ["TopMetal1", 973.98, 1938.92],
  ["TopMetal1", 1049.58, 124.11],
  ["TopMetal1", 1049.58, 275.31],
  ["TopMetal1", 1049.58, 426.51],
  ["TopMetal1", 1049.58, 577.71],
  ["TopMetal1", 1049.58, 728.91],
  ["TopMetal1", 1049.58, 880.11],
  ["TopMetal1", 1049.58, 1031.31],
  ["TopMetal1", 1049.58, 1182.51],
  ["TopMetal1", 1049.58, 1333.71],
  ["TopMetal1", 1049.58, 1484.91],
  ["TopMetal1", 1049.58, 1636.11],
  ["TopMetal1", 1049.58, 1787.31],
  ["TopMetal1", 1049.58, 1938.51],
  ["TopMetal1", 1125.18, 124.11],
  ["TopMetal1", 1125.18, 275.31],
  ["TopMetal1", 1125.18, 426.51],
  ["TopMetal1", 1125.18, 577.71],
  ["TopMetal1", 1125.18, 728.91],
  ["TopMetal1", 1125.18, 880.11],
  ["TopMetal1", 1125.18, 1031.31],
  ["TopMetal1", 1125.18, 1182.51],
  ["TopMetal1", 1125.18, 1333.71],
  ["TopMetal1", 1125.18, 1484.91],
  ["TopMetal1", 1125.18, 1636.11],
  ["TopMetal1", 1125.18, 1787.31],
  ["TopMetal1", 1125.18, 1938.51],
  ["TopMetal1", 1200.78, 124.11],
  ["TopMetal1", 1200.78, 275.31],
  ["TopMetal1", 1200.78, 426.51],
  ["TopMetal1", 1200.78, 577.71],
  ["TopMetal1", 1200.78, 728.91],
  ["TopMetal1", 1200.78, 880.11],
  ["TopMetal1", 1200.78, 1031.31],
  ["TopMetal1", 1200.78, 1182.51],
  ["TopMetal1", 1200.78, 1333.71],
  ["TopMetal1", 1200.78, 1484.91],
  ["TopMetal1", 1200.78, 1636.11],
  ["TopMetal1", 1200.78, 1787.31],
  ["TopMetal1", 1200.78, 1938.51],
  ["TopMetal1", 1276.38, 124.11],
  ["TopMetal1", 1276.38, 275.31],
  ["TopMetal1", 1276.38, 426.51],
  ["TopMetal1", 1276.38, 577.71],
  ["TopMetal1", 1276.38, 728.91],
  ["TopMetal1", 1276.38, 880.11],
  ["TopMetal1", 1276.38, 1031.31],
  ["TopMetal1", 1276.38, 1182.51],
  ["TopMetal1", 1276.38, 1333.71],
  ["TopMetal1", 1276.38, 1484.91],
  ["TopMetal1", 1276.38, 1636.11],
  ["TopMetal1", 1276.38, 1787.31],
  ["TopMetal1", 1276.38, 1938.51],
  ["TopMetal1", 1351.98, 124.11],
  ["TopMetal1", 1351.98, 275.31],
  ["TopMetal1", 1351.98, 426.51],
  ["TopMetal1", 1351.98, 577.71],
  ["TopMetal1", 1351.98, 728.91],
  ["TopMetal1", 1351.98, 880.11],
  ["TopMetal1", 1351.98, 1031.31],
  ["TopMetal1", 1351.98, 1182.51],
  ["TopMetal1", 1351.98, 1333.71],
  ["TopMetal1", 1351.98, 1484.91],
  ["TopMetal1", 1351.98, 1636.11],
  ["TopMetal1", 1351.98, 1787.31],
  ["TopMetal1", 1351.98, 1938.51],
  ["TopMetal1", 1427.58, 124.52],
  ["TopMetal1", 1427.58, 275.72],
  ["TopMetal1", 1427.58, 426.92],
  ["TopMetal1", 1427.58, 578.12],
  ["TopMetal1", 1427.58, 729.32],
  ["TopMetal1", 1427.58, 880.52],
  ["TopMetal1", 1427.58, 1031.72],
  ["TopMetal1", 1427.58, 1182.92],
  ["TopMetal1", 1427.58, 1334.12],
  ["TopMetal1", 1427.58, 1485.32],
  ["TopMetal1", 1427.58, 1636.52],
  ["TopMetal1", 1427.58, 1787.72],
  ["TopMetal1", 1427.58, 1938.92],
  ["TopMetal1", 1503.18, 124.52],
  ["TopMetal1", 1503.18, 275.72],
  ["TopMetal1", 1503.18, 426.92],
  ["TopMetal1", 1503.18, 578.12],
  ["TopMetal1", 1503.18, 729.32],
  ["TopMetal1", 1503.18, 880.52],
  ["TopMetal1", 1503.18, 1031.72],
  ["TopMetal1", 1503.18, 1182.92],
  ["TopMetal1", 1503.18, 1334.12],
  ["TopMetal1", 1503.18, 1485.32],
  ["TopMetal1", 1503.18, 1636.52],
  ["TopMetal1", 1503.18, 1787.72],
  ["TopMetal1", 1503.18, 1938.92],
  ["TopMetal1", 1578.78, 124.52],
  ["TopMetal1", 1578.78, 275.72],
  ["TopMetal1", 1578.78, 426.92],
  ["TopMetal1", 1578.78, 578.12],
  ["TopMetal1", 1578.78, 729.32],
  ["TopMetal1", 1578.78, 880.52],
  ["TopMetal1", 1578.78, 1031.72],
  ["TopMetal1", 1578.78, 1182.92],
  ["TopMetal1", 1578.78, 1334.12],
  ["TopMetal1", 1578.78, 1485.32],
  ["TopMetal1", 1578.78, 1636.52],
  ["TopMetal1", 1578.78, 1787.72],
  ["TopMetal1", 1578.78, 1938.92],
  ["TopMetal1", 1654.38, 124.52],
  ["TopMetal1", 1654.38, 275.72],
  ["TopMetal1", 1654.38, 426.92],
  ["TopMetal1", 1654.38, 578.12],
  ["TopMetal1", 1654.38, 729.32],
  ["TopMetal1", 1654.38, 880.52],
  ["TopMetal1", 1654.38, 1031.72],
  ["TopMetal1", 1654.38, 1182.92],
  ["TopMetal1", 1654.38, 1334.12],
  ["TopMetal1", 1654.38, 1485.32],
  ["TopMetal1", 1654.38, 1636.52],
  ["TopMetal1", 1654.38, 1787.72],
  ["TopMetal1", 1654.38, 1938.92],
  ["TopMetal1", 1729.98, 124.52],
  ["TopMetal1", 1729.98, 275.72],
  ["TopMetal1", 1729.98, 426.92],
  ["TopMetal1", 1729.98, 578.12],
  ["TopMetal1", 1729.98, 729.32],
  ["TopMetal1", 1729.98, 880.52],
  ["TopMetal1", 1729.98, 1031.72],
  ["TopMetal1", 1729.98, 1182.92],
  ["TopMetal1", 1729.98, 1334.12],
  ["TopMetal1", 1729.98, 1485.32],
  ["TopMetal1", 1729.98, 1636.52],
  ["TopMetal1", 1729.98, 1787.72],
  ["TopMetal1", 1729.98, 1938.92],
  ["TopMetal1", 1805.58, 124.52],
  ["TopMetal1", 1805.58, 275.72],
  ["TopMetal1", 1805.58, 426.92],
  ["TopMetal1", 1805.58, 578.12],
  ["TopMetal1", 1805.58, 729.32],
  ["TopMetal1", 1805.58, 880.52],
  ["TopMetal1", 1805.58, 1031.72],
  ["TopMetal1", 1805.58, 1182.92],
  ["TopMetal1", 1805.58, 1334.12],
  ["TopMetal1", 1805.58, 1485.32],
  ["TopMetal1", 1805.58, 1636.52],
  ["TopMetal1", 1805.58, 1787.72],
  ["TopMetal1", 1805.58, 1938.92],
  ["TopMetal1", 1881.18, 124.52],
  ["TopMetal1", 1881.18, 275.72],
  ["TopMetal1", 1881.18, 426.92],
  ["TopMetal1", 1881.18, 578.12],
  ["TopMetal1", 1881.18, 729.32],
  ["TopMetal1", 1881.18, 880.52],
  ["TopMetal1", 1881.18, 1031.72],
  ["TopMetal1", 1881.18, 1182.92],
  ["TopMetal1", 1881.18, 1334.12],
  ["TopMetal1", 1881.18, 1485.32],
  ["TopMetal1", 1881.18, 1636.52],
  ["TopMetal1", 1881.18, 1787.72],
  ["TopMetal1", 1881.18, 1938.92],
  ["TopMetal1", 1956.78, 124.52],
  ["TopMetal1", 1956.78, 275.72],
  ["TopMetal1", 1956.78, 426.92],
  ["TopMetal1", 1956.78, 578.12],
  ["TopMetal1", 1956.78, 729.32],
  ["TopMetal1", 1956.78, 880.52],
  ["TopMetal1", 1956.78, 1031.72],
  ["TopMetal1", 1956.78, 1182.92],
  ["TopMetal1", 1956.78, 1334.12],
  ["TopMetal1", 1956.78, 1485.32],
  ["TopMetal1", 1956.78, 1636.52],
  ["TopMetal1", 1956.78, 1787.72],
  ["TopMetal1", 1956.78, 1938.92],
  ["TopMetal1", 2032.38, 124.52],
  ["TopMetal1", 2032.38, 275.72],
  ["TopMetal1", 2032.38, 426.92],
  ["TopMetal1", 2032.38, 578.12],
  ["TopMetal1", 2032.38, 729.32],
  ["TopMetal1", 2032.38, 880.52],
  ["TopMetal1", 2032.38, 1031.72],
  ["TopMetal1", 2032.38, 1182.92],
  ["TopMetal1", 2032.38, 1334.12],
  ["TopMetal1", 2032.38, 1485.32],
  ["TopMetal1", 2032.38, 1636.52],
  ["TopMetal1", 2032.38, 1787.72],
  ["TopMetal1", 2032.38, 1938.92],
  ["TopMetal1", 2107.98, 124.52],
  ["TopMetal1", 2107.98, 275.72],
  ["TopMetal1", 2107.98, 426.92],
  ["TopMetal1", 2107.98, 578.12],
  ["TopMetal1", 2107.98, 729.32],
  ["TopMetal1", 2107.98, 880.52],
  ["TopMetal1", 2107.98, 1031.72],
  ["TopMetal1", 2107.98, 1182.92],
  ["TopMetal1", 2107.98, 1334.12],
  ["TopMetal1", 2107.98, 1485.32],
  ["TopMetal1", 2107.98, 1636.52],
  ["TopMetal1", 2107.98, 1787.72],
  ["TopMetal1", 2107.98, 1938.92],
  ["TopMetal1", 2183.58, 124.11],
  ["TopMetal1", 2183.58, 275.31],
  ["TopMetal1", 2183.58, 426.51],
  ["TopMetal1", 2183.58, 577.71],
  ["TopMetal1", 2183.58, 728.91],
  ["TopMetal1", 2183.58, 880.11],
  ["TopMetal1", 2183.58, 1031.31],
  ["TopMetal1", 2183.58, 1182.51],
  ["TopMetal1", 2183.58, 1333.71],
  ["TopMetal1", 2183.58, 1484.91],
  ["TopMetal1", 2183.58, 1636.11],
  ["TopMetal1", 2183.58, 1787.31],
  ["TopMetal1", 2183.58, 1938.51],
  ["TopMetal1", 2259.18, 124.11],
  ["TopMetal1", 2259.18, 275.31],
  ["TopMetal1", 2259.18, 426.51],
  ["TopMetal1", 2259.18, 577.71],
  ["TopMetal1", 2259.18, 728.91],
  ["TopMetal1", 2259.18, 880.11],
  ["TopMetal1", 2259.18, 1031.31],
  ["TopMetal1", 2259.18, 1182.51],
  ["TopMetal1", 2259.18, 1333.71],
  ["TopMetal1", 2259.18, 1484.91],
  ["TopMetal1", 2259.18, 1636.11],
  ["TopMetal1", 2259.18, 1787.31],
  ["TopMetal1", 2259.18, 1938.51],
  ["TopMetal1", 2334.78, 124.11],
  ["TopMetal1", 2334.78, 275.31],
  ["TopMetal1", 2334.78, 426.51],
  ["TopMetal1", 2334.78, 577.71],
  ["TopMetal1", 2334.78, 728.91],
  ["TopMetal1", 2334.78, 880.11],
  ["TopMetal1", 2334.78, 1031.31],
  ["TopMetal1", 2334.78, 1182.51],
  ["TopMetal1", 2334.78, 1333.71],
  ["TopMetal1", 2334.78, 1484.91],
  ["TopMetal1", 2334.78, 1636.11],
  ["TopMetal1", 2334.78, 1787.31],
  ["TopMetal1", 2334.78, 1938.51],
]

# DECKS
# Over 10,000 cells the kit's extra rules are left out, as a release leaves them out; on this block they ran for
# over 90 minutes on two cores without an end.
[decks]
extra_rules = false
