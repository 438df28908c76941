source /opt/signoff/sdc.tcl

# CLOCKS
# The base revision signs off at 7.8125 ns, and the layout's repair works to it. Synthesis and the ECO
# rounds set CLK_PERIOD_NS to 7.52 ns.
if {[info exists ::env(CLK_PERIOD_NS)]} {
  set clk_period $::env(CLK_PERIOD_NS)
} else {
  set clk_period 7.8125
}
set cfg_period [expr {2.0 * $clk_period}]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Both clock ports sit at the south edge and may arrive up to 50 ps apart at integration; paths between the
# two clocks carry that skew on top of the common uncertainty.
set port_skew 0.05
foreach {from to} {clk cfg_clk cfg_clk clk} {
  set_clock_uncertainty -setup [expr {0.22 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {0.05 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds scan shift off and the reset synchronisers and clock gates in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# WEST STREAMS
set outside [at_mean_arrival clk]
set west_in [get_ports {st_valid st_data[*] st_tag[*] rw_valid rw_data[*] rw_tag[*]}]
set west_out [get_ports {st_ready rw_ready}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $west_in
set_input_delay {*}$outside -min 0.0 $west_in
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $west_out
set_output_delay {*}$outside -min 0.0 $west_out

# EAST WARPED STREAM
set east_in [get_ports {wr_ready mn_ready}]
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] $east_in
set_input_delay {*}$outside -min 0.0 $east_in
set warp_out [get_ports {wr_valid wr_data[*] wr_tag[*]}]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $warp_out
set_output_delay {*}$outside -min 0.0 $warp_out

# EAST MESH NODES
set mesh_out [get_ports {mn_valid mn_data[*]}]
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $mesh_out
set_output_delay {*}$outside -min 0.0 $mesh_out

# SCAN CHAINS 0 TO 6
set scan_main_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_main_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_control [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [concat $scan_main_in $scan_control]
set_input_delay {*}$outside -min 0.0 [concat $scan_main_in $scan_control]
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $scan_main_out
set_output_delay {*}$outside -min 0.0 $scan_main_out

# NORTH AXI4-LITE
set outside_cfg [at_mean_arrival cfg_clk]
set axi_in [get_ports {axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
                       axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set axi_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
                        axil_rdata[*] axil_rresp[*] irq}]
set_input_delay {*}$outside_cfg -max [expr {0.50 * $cfg_period}] $axi_in
set_input_delay {*}$outside_cfg -min 0.0 $axi_in
set_output_delay {*}$outside_cfg -max [expr {0.50 * $cfg_period}] $axi_out
set_output_delay {*}$outside_cfg -min 0.0 $axi_out

# SCAN CHAIN 7
set_input_delay {*}$outside_cfg -max [expr {0.50 * $cfg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$outside_cfg -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_cfg -max [expr {0.50 * $cfg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$outside_cfg -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Each reset port is sampled only by its own domain's synchroniser, so it is asynchronous: besides the port
# budget, its wire is kept within one period of its domain, and hold is not checked.
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$outside_cfg -max [expr {0.50 * $cfg_period}] [get_ports cfg_rst_n]
set_input_delay {*}$outside_cfg -min 0.0 [get_ports cfg_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
