source [file join [file dirname [info script]] common.tcl]

load_stage 4_cts
set ::clock_tree_built 1
read_modes

# SETTINGS
# Metal1 holds the cells' pins and rails; signals route on Metal2 to Metal5, clocks too.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc report_slack {file title} {
  set channel [open $file a]
  puts $channel [format "%-24s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $title \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
  close $channel
}
file delete $results/5_route.slack.txt

# GLOBAL ROUTE
global_route -congestion_report_file $results/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets count from the register latencies on the routes.
read_modes
estimate_parasitics -global_routing
report_slack $results/5_route.slack.txt "global route"

# REPAIR AT GLOBAL ROUTE
# Setup reads worse here than it will once extracted, so repair runs only on ends that miss, and hold keeps
# the margin of the tree stage for the SRAM inputs.
if {[sta::worst_slack_cmd max] < 0.0 || [sta::worst_slack_cmd min] < 0.0} {
  global_route -start_incremental
  if {[sta::worst_slack_cmd max] < 0.0} {
    repair_timing -setup -setup_margin 0.0
  }
  if {[sta::worst_slack_cmd min] < 0.0} {
    repair_timing -hold -hold_margin 0.1
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/5_route.congestion_repair.rpt
  estimate_parasitics -global_routing
  report_slack $results/5_route.slack.txt "global route, repaired"
}
report_scenes $results/5_route.slack.txt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_antennas -report_file $results/5_route.antenna_global.txt

# FILL
# Plain fill only: decap cells break Metal1 spacing (M1.b) in the kit's rules. Fill goes in ahead of the
# detailed route, so the router sees every row complete.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $results/5_route.drc.rpt -verbose 1
set markers 0
if {[file exists $results/5_route.drc.rpt]} {
  set channel [open $results/5_route.drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "router violations: $markers"

check_antennas -report_file $results/5_route.antenna.txt
check_macros
check_supplies

save_stage 5_route
