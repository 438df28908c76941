source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco.tcl]

set name $::env(ECO_STAGE)
load_stage $name
set ::clock_tree_built 1
eco_read_extraction $name

set channel [open $results/$name.timing.txt w]
puts $channel "period $::env(CLK_PERIOD_NS)"
puts $channel [join [eco_timing_summary] "\n"]
close $channel

# WORST PATHS
# Ten a group and check in each mode, as endpoint lines for the round report and in full beside them.
file delete $results/$name.worst.txt $results/$name.paths.txt
foreach mode {func shift} {
  set_mode $mode
  set scenes [expr {$mode eq "func" ? {slow fast} : {shift_slow shift_fast}}]
  foreach side {max min} {
    set options [list -path_delay $side -scenes $scenes -group_path_count 10 -endpoint_path_count 1]
    with_output_to_variable text { report_checks {*}$options -format end -digits 3 }
    set channel [open $results/$name.worst.txt a]
    puts $channel "== $mode [expr {$side eq "max" ? "setup" : "hold"}]"
    puts $channel $text
    close $channel
    report_checks {*}$options -format full_clock_expanded >> $results/$name.paths.txt
  }
}
