source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_stitch
read_modes

# SETTINGS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# DESIGN REPAIR
# Every switching port gets its own buffer; the clock ports are left to the tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# TIMING REPAIR
# Setup is repaired in both modes at both corners, func at CLK_PERIOD_NS.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement

check_constraints 3_3_place
check_macros
check_supplies

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $results/3_3_place.paths.txt
report_wns > $results/3_3_place.slack.txt
report_tns >> $results/3_3_place.slack.txt
report_scenes $results/3_3_place.slack.txt
report_design_area >> $results/3_3_place.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/3_3_place.limits.txt

save_stage 3_3_place
write_verilog $results/3_3_place.v
