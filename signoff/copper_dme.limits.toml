# Copper-DME, base revision: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 71000                  # planned, from trial synthesis at one mesh node unit

[limits]
ir_drop_pct = 2                # this level's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.8125             # 128 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 15.625             # half the main clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["st_*", "rw_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "wr_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "mn_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 25.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 25.0

# THROUGHPUT
[[goal]]
figure = "bench_tile_cycles"   # longest tile interval in steady state
max = 6400

[[goal]]
figure = "bench_row_cycles"    # 64 lines at 41,000 lines/s and 7.52 ns
max = 207500

# OUTLINE
[[goal]]
figure = "die_area_um2"        # core 2,374 x 1,981 um at 52% starting utilization, from RTL freeze
max = 4800000
