set eco_scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}

# MODES
# Sign-off's two modes on a database's own extraction, max RC at the slow corner and min RC at the fast one.
# Parasitics of another kind never stand in for a missing file.
proc eco_read_extraction {name} {
  global results
  set parasitics {}
  foreach corner {slow fast} {
    set file $results/${name}_$corner.spef
    if {![file exists $file]} {
      error "parasitics $file missing"
    }
    dict set parasitics $corner $file
  }
  read_modes $parasitics
}

# TIMING SUMMARY
# One line a scene: mode, corner, then setup WNS, TNS and failing endpoints, then the same for hold.
proc eco_failing_endpoints {side scene} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $scene -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 \
      -format end
  }
  regexp -all {VIOLATED} $text
}

proc eco_timing_summary {} {
  global eco_scenes
  set lines {}
  foreach {mode corner scene} $eco_scenes {
    set line [list $mode $corner]
    foreach side {max min} {
      lappend line [format %.3f [worst_slack -$side -scene $scene]] \
        [format %.3f [total_negative_slack -$side -scene $scene]] [eco_failing_endpoints $side $scene]
    }
    lappend lines [join $line " "]
  }
  return $lines
}

proc eco_failing {summary} {
  set failing 0
  foreach line $summary {
    lassign $line mode corner setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing
    incr failing [expr {$setup_failing + $hold_failing}]
  }
  return $failing
}

proc eco_worst_slack {side} {
  global eco_scenes
  tcl::mathfunc::min {*}[lmap {mode corner scene} $eco_scenes { worst_slack -$side -scene $scene }]
}
