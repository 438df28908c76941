lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# The standard cells come first, since the first library sets the units. Synthesis keeps the kit's views: the
# netlist mapped with the flow platform's views could not be proved equal to the RTL in the checker's budget.
set_thread_count $::env(THREADS)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {256x32 256x48 256x64} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Flops stay plain dfrbp_1 so that each has an exact scan twin (sdfrbp_1, same pins plus SCD and SCE) for the
# swap after the floorplan. Scan flops, latches, three-state and probe cells are kept out of the mapping.
set_dont_use {sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl[hl]* sg13g2_ebufn_* sg13g2_einvn_*
              sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and are neither merged nor stored inverted, so that sign-off's register-by-register
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top copper_dme {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The scan multiplexer in front of every flop costs about 0.18 ns at the slow corner once the flops are swapped.
set_clock_uncertainty -setup 0.40 [all_clocks]

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/synth.v
