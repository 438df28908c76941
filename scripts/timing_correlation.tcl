source [file join [file dirname [info script]] .. flow common.tcl]

# LAYOUT
read_libraries
set layout $::env(CORRELATION_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}

# MODES ON SIGN-OFF'S PARASITICS
set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set parasitics {}
dict for {corner name} $signoff_corners {
  set file $::env(SIGNOFF_RUN)/parasitics/$name.spef
  if {![file exists $file]} {
    error "no parasitics at $file"
  }
  dict set parasitics $corner $file
}
set ::clock_tree_built 1
read_modes $parasitics

# WORST ENDPOINTS
# One line per endpoint: mode, corner, check, rank, slack in ns, endpoint pin. An endpoint in two path groups
# keeps its worse slack.
set count 20
set channel [open $results/timing_correlation.tsv w]
puts $channel "period\t$::env(CLK_PERIOD_NS)"
foreach scene [sta::scenes] {
  set name [$scene name]
  set mode [sta::scene_mode_name $scene]
  set corner [string map [list ${mode}_ ""] $name]
  foreach {side check} {max setup min hold} {
    set worst {}
    foreach end [sta::find_timing_paths -path_delay $side -scenes [list $name] -group_path_count $count \
                   -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
      }
    }
    set rank 0
    foreach {pin slack} [lsort -stride 2 -index 1 -real $worst] {
      if {[incr rank] > $count} break
      puts $channel [format "%s\t%s\t%s\t%d\t%.4f\t%s" $mode $corner $check $rank $slack $pin]
    }
    puts [format "%-5s %-4s %-5s worst %.4f ns" $mode $corner $check [worst_slack -$side -scene $name]]
  }
}
close $channel
