source [file join [file dirname [info script]] common.tcl]

load_stage 5_route
set ::clock_tree_built 1
read_modes

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
save_stage 6_final
# Fill cells carry no logic, so the plain netlist leaves them out; the netlist with supplies keeps every cell.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_sdc $results/6_final.sdc
write_abstract_lef -bloat_occupied_layers $results/copper_dme.lef

# PARASITICS
# The kit's extraction rules hold one model, so every timing corner reads the same SPEF.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $results/6_final.spef
read_modes [list slow $results/6_final.spef fast $results/6_final.spef]

# TIMING ON EXTRACTED WIRES
# Repair worked to the ECO period; the base period is read from the constraints without CLK_PERIOD_NS.
proc report_period {file label} {
  set channel [open $file a]
  puts $channel [format "%-8s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $label \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
  close $channel
}
file delete $results/6_final.slack.txt
report_period $results/6_final.slack.txt $::env(CLK_PERIOD_NS)
report_scenes $results/6_final.slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $results/6_final.paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/6_final.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final.limits.txt

set repair_period $::env(CLK_PERIOD_NS)
unset ::env(CLK_PERIOD_NS)
read_modes
report_period $results/6_final.slack.txt 7.8125
set ::env(CLK_PERIOD_NS) $repair_period
report_design_area >> $results/6_final.slack.txt
