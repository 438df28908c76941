# RESET-ARC CHECK
# The registers' asynchronous clear and preset arcs (reset to Q), which the timer leaves out by default, on
# the paths that they start into the output ports and across between the two clock domains: the design
# review's finding S3 (*Copper-DME design review*, second round). Port and crossing registers are cleared
# through D at the clock edge at which their domain's synchronised reset falls, so these arcs should repeat a
# value that D has already set; this check measures them and proves that where they are slow.
#
# Reads the routed database and its extraction (max RC at the slow corner, min RC at the fast one) under both
# modes' constraints at CLK_PERIOD_NS, with the arcs enabled, and prints for each scene and class the worst
# setup and hold slack and the number of endpoints reached. In the functional mode it fails if:
#   - a hold slack, or a crossing's setup slack, is below RESET_ARC_MIN_SLACK_NS (default 0);
#   - a class reaches no endpoint, or the arcs cannot be enabled;
#   - a port path whose setup slack is below that bar passes through other than exactly one such arc, or its
#     register is not proved to hold its reset value already: with its own domain's early reset (the middle
#     stage of the synchroniser that starts the path, RESET_ARC_EARLY_LEVEL, default 0) as a constant beside
#     the mode's own constants, the register's D must propagate to its reset value, its scan enable to 0, and
#     every clock gate on its clock path must be open. An undecided (X) value fails.
# The shift mode's figures are printed and not judged: shift takes the resets straight from their ports, and
# the test program holds them still while it shifts.

source [file join [file dirname [info script]] .. flow common.tcl]

set min_slack [expr {[info exists ::env(RESET_ARC_MIN_SLACK_NS)] ? $::env(RESET_ARC_MIN_SLACK_NS) : 0.0}]
set early_level [expr {[info exists ::env(RESET_ARC_EARLY_LEVEL)] ? $::env(RESET_ARC_EARLY_LEVEL) : 0}]

load_stage 6_final
set ::clock_tree_built 1
set sta_preset_clear_arcs_enabled 1
if {$sta_preset_clear_arcs_enabled != 1} {
  puts "FAIL: the timer did not enable the clear and preset arcs"
  exit 1
}
read_modes [list slow $results/6_final_slow.spef fast $results/6_final_fast.spef]

# The asynchronous clear and preset pins of every register, and the value that each sets.
set async_pins {}
set reset_value {}
set registers 0
foreach cell [all_registers -cells] {
  incr registers
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {$name in {RESET_B SET_B}} {
      lappend async_pins $pin
      dict set reset_value [get_full_name $cell] [expr {$name eq "SET_B" ? 1 : 0}]
    }
  }
}
puts [format "registers %d, asynchronous clear or preset pins %d, period %s ns, bar %s ns" \
  $registers [llength $async_pins] $::env(CLK_PERIOD_NS) $min_slack]
if {[llength $async_pins] == 0} {
  puts "FAIL: no asynchronous clear or preset pin found"
  exit 1
}

set classes [list \
  ports      [list -to [all_outputs]] \
  clk_to_cfg [list -from [get_clocks clk] -to [get_clocks cfg_clk]] \
  cfg_to_clk [list -from [get_clocks cfg_clk] -to [get_clocks clk]] \
]

proc arc_paths {delay scene selection {per_endpoint 1} args} {
  return [find_timing_paths -through $::async_pins {*}$selection -path_delay $delay -scene $scene \
            -group_path_count 100000 -endpoint_path_count $per_endpoint -unique_paths_to_endpoint {*}$args]
}

# Worst slack and the number of endpoints, or {} 0 when no path is found.
proc worst_and_count {ends} {
  set worst {}
  set endpoints {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
    dict set endpoints [get_full_name [get_property $end endpoint]] 1
  }
  return [list $worst [dict size $endpoints]]
}

set failed 0
set slow_ports {}
set func_scenes {}
foreach scene_object [sta::scenes] {
  set scene [$scene_object name]
  set mode [sta::scene_mode_name $scene_object]
  if {$mode eq "func"} {
    lappend func_scenes $scene
  }
  foreach {class selection} $classes {
    set line [format "reset arcs %-5s %-10s %-10s" $mode $scene $class]
    set reached 0
    foreach delay {max min} label {setup hold} {
      lassign [worst_and_count [arc_paths $delay $scene $selection]] worst count
      if {$worst eq {}} {
        append line [format "  %s none" $label]
        continue
      }
      set reached 1
      append line [format "  %s %+7.3f ns (%3d endpoints)" $label $worst $count]
      if {$mode ne "func" || $worst >= $min_slack} {
        continue
      }
      if {$class eq "ports" && $delay eq "max"} {
        lappend slow_ports $scene
        append line " <, to the proof"
      } else {
        append line " < FAIL"
        set failed 1
      }
    }
    if {$mode eq "func" && !$reached} {
      append line "  FAIL: reaches no endpoint"
      set failed 1
    }
    puts $line
  }
}

# PROOF FOR THE SLOW PORT PATHS
# Every register through whose arc a port path misses the bar.
set slow_registers {}
set register_start {}
foreach scene $slow_ports {
  foreach end [arc_paths max $scene [list -to [all_outputs]] 100000 -slack_max $min_slack] {
    set through {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin lib_pin_name] in {RESET_B SET_B}} {
        lappend through [get_full_name [get_property $pin instance]]
      }
    }
    if {[llength $through] != 1} {
      puts "FAIL: the path to [get_full_name [get_property $end endpoint]] ($scene) passes [llength $through]\
            asynchronous arcs"
      set failed 1
      continue
    }
    # The synchroniser whose last stage starts the path.
    set register [lindex $through 0]
    set start [get_full_name [get_property [get_property $end startpoint] instance]]
    if {[dict exists $register_start $register] && [dict get $register_start $register] ne $start} {
      puts "FAIL: $register is reset from both [dict get $register_start $register] and $start"
      set failed 1
    }
    dict set register_start $register $start
    dict lappend slow_registers $register [get_full_name [get_property $end endpoint]]
  }
}

# The clock gates on a register's clock path, walked back through single-input buffers and inverters.
proc clock_gates {register} {
  set pin [get_pins $register/CLK]
  set gates {}
  for {set step 0} {$step < 200} {incr step} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 0} {
      return $gates
    }
    set instance [get_property [lindex $drivers 0] instance]
    set cell [get_property [get_property $instance liberty_cell] name]
    if {[string match sg13g2_*lgcp_* $cell]} {
      lappend gates [get_full_name $instance]
      set pin [get_pins [get_full_name $instance]/CLK]
      continue
    }
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "clock path of $register passes [get_full_name $instance] ($cell)"
    }
    set pin [lindex $inputs 0]
  }
  error "clock path of $register is longer than 200 cells"
}

# Each register is proved with its own domain's early reset as the constant: the middle stage of the
# synchroniser whose last stage starts its path.
if {[dict size $slow_registers] > 0} {
  set_mode func
  set by_start {}
  dict for {register start} $register_start {
    dict lappend by_start $start $register
  }
  set proved 0
  set gate_count 0
  set gates_open 0
  dict for {start group} $by_start {
    set early [get_pins -quiet [string map {stage[2] stage[1]} $start]/Q]
    if {![string match {*stage\[2\]*} $start] || [llength $early] != 1} {
      puts "FAIL: the paths start at $start, not at a synchroniser's last stage with a middle stage beside it"
      set failed 1
      continue
    }
    set_case_analysis $early_level $early
    puts [format "proof: %d registers reset from %s, early reset %s at %s" [llength $group] $start $early_level \
      [get_full_name $early]]
    foreach register $group {
      set want [dict get $reset_value $register]
      set d [sta::pin_sim_logic_value [get_pins $register/D]]
      set sce [sta::pin_sim_logic_value [get_pins $register/SCE]]
      set problems {}
      if {$d ne $want} {
        lappend problems "D is $d, not $want"
      }
      if {$sce ne "0"} {
        lappend problems "scan enable is $sce"
      }
      if {[catch {clock_gates $register} gates]} {
        lappend problems $gates
        set gates {}
      }
      foreach gate $gates {
        incr gate_count
        set enable [sta::pin_sim_logic_value [get_pins $gate/GATE]]
        set scan_pin [get_pins -quiet $gate/SCE]
        set scan [expr {[llength $scan_pin] ? [sta::pin_sim_logic_value $scan_pin] : "none"}]
        if {$enable eq "1" || $scan eq "1"} {
          incr gates_open
        } else {
          lappend problems "clock gate $gate is not open (GATE $enable, SCE $scan)"
        }
      }
      if {[llength $problems] > 0} {
        puts "FAIL: $register (to [join [lsort -unique [dict get $slow_registers $register]] {, }]):\
              [join $problems {; }]"
        set failed 1
      } else {
        incr proved
      }
    }
    unset_case_analysis $early
  }
  puts [format "proof: %d of %d registers hold their reset value through D when their arc fires;\
                %d of %d clock gates on their clock paths open" $proved [dict size $slow_registers] \
                $gates_open $gate_count]
}

if {$failed} {
  puts "reset arc check: FAIL"
  exit 1
}
puts "reset arc check: PASS"
