source /opt/signoff/sdc.tcl

# CLOCKS
# Scan shift runs both clocks at 25 MHz.
set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The clock ports may arrive up to 50 ps apart at integration, as in functional mode.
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
# Shift selects the scan input of every flop, opens every clock gate and takes each domain's reset straight
# from its port, past the synchroniser.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# PORTS ON CLK
# Every port keeps half the shift period outside the block.
set outside [at_mean_arrival clk]
set main_in [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                        st_valid st_data[*] st_tag[*] rw_valid rw_data[*] rw_tag[*] wr_ready mn_ready}]
set main_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                         st_ready rw_ready wr_valid wr_data[*] wr_tag[*] mn_valid mn_data[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $shift_period}] $main_in
set_input_delay {*}$outside -min 0.0 $main_in
set_output_delay {*}$outside -max [expr {0.50 * $shift_period}] $main_out
set_output_delay {*}$outside -min 0.0 $main_out

# PORTS ON CFG_CLK
set outside_cfg [at_mean_arrival cfg_clk]
set cfg_in [get_ports {cfg_rst_n scan_in[7] axil_awvalid axil_awaddr[*] axil_awprot[*] axil_wvalid axil_wdata[*]
                       axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_arprot[*] axil_rready}]
set cfg_out [get_ports {scan_out[7] axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid
                        axil_rdata[*] axil_rresp[*] irq}]
set_input_delay {*}$outside_cfg -max [expr {0.50 * $shift_period}] $cfg_in
set_input_delay {*}$outside_cfg -min 0.0 $cfg_in
set_output_delay {*}$outside_cfg -max [expr {0.50 * $shift_period}] $cfg_out
set_output_delay {*}$outside_cfg -min 0.0 $cfg_out
