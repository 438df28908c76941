source [file join [file dirname [info script]] .. flow common.tcl]

load_stage 0_base
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's own extraction of the base (max RC at the slow corner, min RC at the fast one) when it is at hand,
# else the base's single nominal SPEF for both corners.
set parasitics $::env(ECO_PARASITICS)
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  if {[file exists $parasitics/$file]} {
    read_spef -corner $corner $parasitics/$file
  } else {
    puts "parasitics: $parasitics/$file missing, $corner reads $results/0_base.spef"
    read_spef -corner $corner $results/0_base.spef
  }
}

# SLACK REPORT
# The flow's view leaves scan_en free, so shift paths are held to the functional period too; the functional
# view sets it as the functional mode does.
set report $results/round1.slack.txt
file delete $report
proc report_round {title} {
  global report
  set channel [open $report a]
  foreach {view held} {flow 0 functional 1} {
    if {$held} {
      set_case_analysis 0 [get_ports scan_en]
    }
    puts $channel [format "%-16s %-10s setup wns %7.3f (slow %7.3f fast %7.3f) tns %9.3f failing %5d" \
      $title $view [worst_slack -max] [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
      [total_negative_slack -max] [sta::endpoint_violation_count max]]
    puts $channel [format "%-16s %-10s hold  wns %7.3f (slow %7.3f fast %7.3f) tns %9.3f failing %5d" \
      $title $view [worst_slack -min] [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
      [total_negative_slack -min] [sta::endpoint_violation_count min]]
    if {$held} {
      unset_case_analysis [get_ports scan_en]
    }
  }
  close $channel
}

# INSTANCE BUDGET
# Fill carries no logic and is placed again after any edit, so it is left out of the count.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc touched_cells {before} {
  set touched {}
  set after [cell_state]
  dict for {name cell} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
      lappend touched $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend touched $name
    }
  }
  return $touched
}

set base_cells [cell_state]
set budget [expr {int(floor([dict size $base_cells] * $::env(ECO_BUDGET_PCT) / 100.0))}]
puts "instances [dict size $base_cells], budget $budget"

report_round "before"
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]

# REPAIR
# Sizes and buffers only: no pin swaps, cloned gates or rebuilt logic, and no last-gasp changes to the clock tree,
# which stays as built.
if {$failing > 0} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_dont_use $dont_use
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  remove_fillers
  global_route -start_incremental

  set frozen_moves {-skip_last_gasp -skip_pin_swap -skip_gate_cloning}
  if {[worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin 0.0 {*}$frozen_moves
  }
  set used [llength [touched_cells $base_cells]]
  if {[worst_slack -min] < 0.0 && $used < $budget} {
    set percent [expr {100.0 * ($budget - $used) / [dict size $base_cells]}]
    repair_timing -hold -hold_margin 0.02 -max_buffer_percent $percent {*}$frozen_moves
  }

  # Legalise the new and resized cells alone: every other cell is locked while the placer runs.
  set touched [touched_cells $base_cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] ni $touched && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [touched_cells $base_cells]
  puts "instances touched: [llength $touched] of budget $budget"
  if {[llength $touched] > $budget} {
    error "round touches [llength $touched] instances, over the budget of $budget"
  }

  # Wires of every net on a touched cell are drawn again.
  set block [ord::get_db_block]
  set nets {}
  foreach name $touched {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "nets rerouted: [dict size $nets]"
  global_route -end_incremental

  # Antennas and fill, then the detailed route of what changed.
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc $results/round1.drc.rpt -verbose 1
  check_antennas -report_file $results/round1.antenna.txt
  check_macros
  check_supplies
} else {
  puts "round 1: every endpoint meets $::env(CLK_PERIOD_NS) ns, no instance is touched"
}

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_sdc $results/6_final.sdc
write_abstract_lef -bloat_occupied_layers $results/copper_dme.lef

# PARASITICS AND TIMING AFTER THE ROUND
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $results/6_final.spef
if {$failing > 0} {
  foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
  }
}
report_round "after"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $results/6_final.paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/6_final.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_final.limits.txt
report_design_area >> $report
