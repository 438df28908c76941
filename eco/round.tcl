source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] eco.tcl]

set round $::env(ECO_ROUND)
set start $::env(ECO_START)
set stage round$round
set budget $::env(ECO_BUDGET)

load_stage $start
set ::clock_tree_built 1
eco_read_extraction $start

# INSTANCE STATE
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

# Buffers, inverters and gates of the clock trees, from each clock port down to the register and macro pins.
proc clock_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach clock {clk cfg_clk} {
    set queue [list [[$block findBTerm $clock] getNet]]
    set seen {}
    while {[llength $queue]} {
      set queue [lassign $queue net]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|mux4|dlygate)} [[$inst getMaster] getName]]} continue
        dict set cells [$inst getName] [[$inst getMaster] getName]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}

set start_cells [cell_state]
set start_tree [clock_tree_cells]
set start_summary [eco_timing_summary]
puts "round $round from $start: [dict size $start_cells] instances, budget $budget"
puts [join $start_summary "\n"]

# REPAIR
# Sizes, buffers and moves only: no pin swaps, cloned or rebuilt logic, removed buffers or register copies,
# and no last-gasp changes to the clock tree. Hold is repaired only at ends that miss it, so that nothing that
# meets is padded.
set drc_count 0
set repaired 0
if {[eco_failing $start_summary] > 0} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_dont_use $dont_use
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15

  # Repair takes the detailed wires off every net that it tries a move on, kept or not. It runs in a trial:
  # where it only resized or moved cells, the trial is taken back and those changes are made again, so that
  # only the nets of changed cells are routed again.
  begin_trial
  remove_fillers
  global_route -start_incremental

  # Closing the period is worth more area here than the flow's default price of speed allows, which leaves
  # misses of a picosecond or less in place.
  set_opt_config -keep_logic 1 -area_per_period 30
  set frozen_moves {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal -skip_size_down -skip_last_gasp
    -copy_registers off}
  if {[eco_worst_slack max] < 0.0} {
    repair_timing -setup -setup_margin 0.0 {*}$frozen_moves
  }
  set used [llength [touched_cells $start_cells]]
  if {$used > $budget} {
    error "setup repair touches $used instances, over the budget of $budget"
  }
  if {[eco_worst_slack min] < 0.0} {
    set percent [expr {100.0 * ($budget - $used) / [dict size $start_cells]}]
    repair_timing -hold -hold_margin 0.0 -hold_beyond 0.02 -max_buffer_percent $percent {*}$frozen_moves
  }

  set repaired_cells [cell_state]
  set changed [touched_cells $start_cells]
  set added [lmap cell $changed { expr {[dict exists $start_cells $cell] ? [continue] : $cell} }]
  set removed [lmap cell $changed { expr {[dict exists $repaired_cells $cell] ? [continue] : $cell} }]
  if {[llength $changed] == 0} {
    end_trial -undo
  } elseif {[llength $added] == 0 && [llength $removed] == 0} {
    end_trial -undo
    remove_fillers
    global_route -start_incremental
    set block [ord::get_db_block]
    foreach cell $changed {
      lassign [dict get $repaired_cells $cell] master x y orient
      if {$master ne [lindex [dict get $start_cells $cell] 0]} {
        replace_cell $cell $master
      }
      set inst [$block findInst $cell]
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    set repaired 1
  } else {
    end_trial -keep
    set repaired 1
  }
}

if {$repaired} {
  # Legalise the new and changed cells alone: every other cell is locked while the placer runs.
  set touched [dict create {*}[concat {*}[lmap cell [touched_cells $start_cells] { list $cell 1 }]]]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $touched [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched [touched_cells $start_cells]
  puts "instances touched: [llength $touched] of budget $budget"
  if {[llength $touched] > $budget} {
    error "round $round touches [llength $touched] instances, over the budget of $budget"
  }

  # Wires of every net on a touched cell are drawn again.
  set block [ord::get_db_block]
  set nets {}
  foreach cell $touched {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {net_name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "nets rerouted: [dict size $nets]"
  global_route -end_incremental

  # Antennas and fill, then the detailed route of what changed.
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  detailed_route -output_drc $results/$stage.drc.rpt -verbose 1
  set channel [open $results/$stage.drc.rpt]
  set text [string trim [read $channel]]
  close $channel
  set drc_count [regexp -all -line {^\s*violation type} $text]
  if {$drc_count == 0 && $text ne ""} {
    set drc_count 1
  }
  check_antennas -report_file $results/$stage.antenna.txt
  check_macros
  check_supplies
} elseif {[eco_failing $start_summary] > 0} {
  puts "round $round: repair finds no move that pays, no instance is touched"
} else {
  puts "round $round: every endpoint meets $::env(CLK_PERIOD_NS) ns in both modes at both corners, no instance is touched"
}

# CLOCK BUFFERS
# A resized clock buffer is legalised with the other changed cells, so it is named for the frozen check.
set resized_tree {}
dict for {cell master} [clock_tree_cells] {
  if {[dict exists $start_tree $cell] && [dict get $start_tree $cell] ne $master} {
    lappend resized_tree $cell
  }
}
set channel [open $results/$stage.clock_buffers.txt w]
foreach cell [lsort $resized_tree] {
  puts $channel $cell
}
close $channel

# ROUND DATABASE
save_stage $stage
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $results/$stage.v

set channel [open $results/$stage.repair.txt w]
puts $channel "period $::env(CLK_PERIOD_NS)"
puts $channel "start $start"
puts $channel "touched [llength [touched_cells $start_cells]]"
puts $channel "clock_buffers_resized [llength $resized_tree]"
puts $channel "drc_violations $drc_count"
close $channel
if {$drc_count > 0} {
  error "round $round leaves $drc_count routing violations, see $results/$stage.drc.rpt"
}
