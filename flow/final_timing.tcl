source [file join [file dirname [info script]] common.tcl]

load_stage 6_final
set ::clock_tree_built 1
read_modes [list slow $results/6_final_slow.spef fast $results/6_final_fast.spef]

# TIMING ON EXTRACTED WIRES
# Max RC at the slow corner and min RC at the fast one, as sign-off extracts them. The repair period comes
# first, then the base period read again without CLK_PERIOD_NS, then the ECO period.
proc report_period {file label} {
  set channel [open $file a]
  puts $channel [format "%-8s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $label \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    [sta::format_time [sta::worst_slack_cmd min] 3] [sta::format_time [sta::total_negative_slack_cmd min] 3]]
  close $channel
  report_scenes $file
}
# HAND-OFF CONSTRAINTS
# Each mode as read on the extracted layout, with the port budgets' reference pins resolved.
foreach mode {func shift} {
  write_sdc -mode $mode -map_hpins $results/copper_dme_$mode.sdc
}

file delete $results/6_final.slack.txt
report_period $results/6_final.slack.txt $::env(CLK_PERIOD_NS)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $results/6_final.paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/6_final.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final.limits.txt

set repair_period $::env(CLK_PERIOD_NS)
foreach period {7.8125 7.52} {
  if {$period == 7.8125} {
    unset ::env(CLK_PERIOD_NS)
  } else {
    set ::env(CLK_PERIOD_NS) $period
  }
  read_modes [list slow $results/6_final_slow.spef fast $results/6_final_fast.spef]
  report_period $results/6_final.slack.txt $period
}
set ::env(CLK_PERIOD_NS) $repair_period
report_design_area >> $results/6_final.slack.txt
