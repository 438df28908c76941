source [file join [file dirname [info script]] common.tcl]

load_stage 3_3_place
read_constraints

# SETTINGS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Latency of a rising clock edge at a pin, midway between early and late, at one corner.
proc rise_latency {pin clock {corner slow}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no $clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# MACRO CLOCK PINS
# The SRAM clock pins are taken off the tree builder's sinks and hung on an early tap once the trees stand.
# Each remembers the driver of its clock net (a port or a clock gate), since the builder renames the nets below.
set macro_sources {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  set source ""
  foreach bterm [$net getBTerms] { set source [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set source [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
  }
  if {$source eq ""} {
    error "clock of macro [$inst getName] has no driver"
  }
  lappend macro_sources $inst $source
  $pin disconnect
}

# CLOCK TREES
# Liberty's fanout limit of 8 holds on the tree as well, so leaf clusters take 8 sinks at most. Buffers 550 um
# apart reach the far corners of the die from the south-edge clock pins in 13 to 16 levels. At 250 um the tree
# took 23 to 27 levels, and each level added its delay and its share of the 5% derates to the insertion and
# the skew; at 700 um the long wires between buffers made it slower again.
set_cts_config -sink_clustering_size 8 -distance_between_buffers 550
clock_tree_synthesis -sink_clustering_size 8 -distance_between_buffers 550
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# TREE BALANCE
# cfg_clk has few sinks, so its tree is far shorter than that of clk. Paths cross between the two every cycle,
# so buffers at the cfg_clk root bring its mean register latency to that of clk at the slow corner.
set balance_cell sg13g2_buf_4
set cfg_port [$block findBTerm cfg_clk]
set pin_box [[lindex [$cfg_port getBPins] 0] getBBox]
set chain_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set chain_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
set balance_cells {}
set clk_mean [mean_clock_arrival clk slow]
set gap [expr {$clk_mean - [mean_clock_arrival cfg_clk slow]}]
puts [format "tree balance: cfg_clk %.3f ns early" $gap]
set step 0.0
while {$gap > $step / 2} {
  set net [get_nets -of_objects [get_ports cfg_clk]]
  set cell [insert_buffer -buffer_cell $balance_cell -net $net -location [list $chain_x $chain_y] \
    -buffer_name cfg_clk_balance -net_name cfg_clk_balance]
  lappend balance_cells [get_full_name $cell]
  estimate_parasitics -placement
  set before $gap
  set gap [expr {$clk_mean - [mean_clock_arrival cfg_clk slow]}]
  set step [expr {$before - $gap}]
  if {$step <= 0.0} {
    error "tree balance: a buffer at the cfg_clk root added no latency"
  }
}
set_dont_touch $balance_cells
puts [format "tree balance: %d buffers, cfg_clk %.3f ns early" [llength $balance_cells] $gap]

# EARLY MACRO CLOCK
# The SRAM inputs need about 1.05 ns of hold at the slow corner, so every macro clock pin is taken from the
# tree 0.8 ns ahead of the mean register latency of its clock. A buffer beside the tap's driver carries the
# clock towards the macro pin, so the tap net itself gains one light load. The tap is a net of the same polarity
# below the macro's own clock source (the port, or the unit's clock gate).
# A tap can lie over 1,500 um from its macro. One buffer driving that wire alone passed the macro pin's slew
# limit at the slow corner, so the wire is cut into pieces of at most 250 um, with a repeater at each cut on
# the straight line from tap to pin, moved out of any macro's halo.
set macro_lead 0.8
set tap_cell sg13g2_buf_8
set tap_segment 250.0           ;# um
set macro_halo 20.0             ;# um, as in the floorplan

proc tree_nets {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    lappend found $net $parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend queue [list [[output_of [$iterm getInst]] getNet] $parity]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend queue [list [[output_of [$iterm getInst]] getNet] [expr {!$parity}]]
      }
    }
  }
  return $found
}

proc source_net {source} {
  set block [ord::get_db_block]
  if {[lindex $source 0] eq "port"} {
    return [[$block findBTerm [lindex $source 1]] getNet]
  }
  return [[[$block findInst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
}

proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Candidate taps with their arrival and their distance to the macro pin in um.
proc tap_candidates {inst source} {
  set dbu [[ord::get_db_block] getDefUnits]
  lassign [[$inst findITerm A_CLK] getAvgXY] found pin_x pin_y
  set candidates {}
  foreach {net parity} [tree_nets [source_net $source]] {
    if {$parity || [loads_of $net] >= 8 || [string match *.u_macro_clock* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set arrival 0.0
      set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set arrival [rise_latency [pin_name $driver] clk]
      lassign [$driver getAvgXY] found x y
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    lappend candidates [list $net $x $y $arrival $distance]
  }
  return $candidates
}

# A gated macro gets a copy of its unit's clock gate at the tap, with the same enables, since the unit's own
# gate lies as late in the tree as the registers that it serves.
proc tree_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_*_* [[$driver getMaster] getName]]} {
      error "net [$net getName] reaches no clock port"
    }
    set net [[$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  }
  return [list port [[lindex [$net getBTerms] 0] getName]]
}

# Macro outlines grown by the halo, in database units.
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set grow [expr {round($macro_halo * $dbu)}]
  lappend keep_out [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                         [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}

# A point inside a macro's halo moves 2 um beyond the nearest edge of the halo.
proc clear_point {x y} {
  global keep_out dbu
  set step [expr {round(2.0 * $dbu)}]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $step}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $step}] $y] \
                    [list [expr {$y - $y0}] $x [expr {$y0 - $step}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $step}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] gap x y
  }
  return [list $x $y]
}

# tap_chain: the cells that carry a tap net to a macro pin (a clock gate for a gated macro, then a buffer at the
# tap and repeaters towards the pin). A chain built before for the macro is taken down first.
set chain_cells [dict create]
proc tap_chain {inst net x y gated original} {
  global chain_cells gate_master tap_cell tap_segment
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set name [$inst getName]
  set pin [$inst findITerm A_CLK]
  $pin disconnect
  if {[dict exists $chain_cells $name]} {
    foreach cell [dict get $chain_cells $name] {
      set output [output_of $cell]
      set old [$output getNet]
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $old
    }
  }
  set cells {}
  set feed $net
  if {$gated} {
    set gate [odb::dbInst_create $block $gate_master ${name}_gate]
    foreach enable {GATE SCE} {
      [$gate findITerm $enable] connect [[$original findITerm $enable] getNet]
    }
    [$gate findITerm CLK] connect $feed
    set feed [odb::dbNet_create $block ${name}_gated]
    [$gate findITerm GCLK] connect $feed
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend cells $gate
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  set count [expr {max(1, int(ceil($distance / $tap_segment)))}]
  set master [[ord::get_db] findMaster $tap_cell]
  for {set i 0} {$i < $count} {incr i} {
    set cell_name [expr {$i == 0 ? "${name}_clock" : "${name}_clock$i"}]
    set buffer [odb::dbInst_create $block $master $cell_name]
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${cell_name}_net]
    [$buffer findITerm X] connect $feed
    set fraction [expr {double($i) / $count}]
    lassign [clear_point [expr {round($x + $fraction * ($pin_x - $x))}] [expr {round($y + $fraction * ($pin_y - $y))}]] at_x at_y
    $buffer setLocation $at_x $at_y
    $buffer setPlacementStatus PLACED
    lappend cells $buffer
  }
  $pin connect $feed
  dict set chain_cells $name $cells
  return $cells
}

# The delay from tap to macro pin is taken as that of its first cells plus a share per um of repeated wire, and
# the share is measured again after each try; at most four tries, and the best one stays.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set wire_delay 0.0004           ;# ns per um, first guess
set macro_target [expr {$clk_mean - $macro_lead}]
set taps {}
set tap_report {}
foreach {inst source} $macro_sources {
  set name [$inst getName]
  set gated [expr {[lindex $source 0] eq "pin"}]
  set cell_delay [expr {$gated ? 0.3 : 0.1}]
  if {$gated} {
    set original [$block findInst [lindex $source 1]]
    set candidates [tap_candidates $inst [tree_root [[$original findITerm CLK] getNet]]]
  } else {
    set candidates [tap_candidates $inst $source]
  }
  if {!$gated} {
    set original ""
  }
  set per_um $wire_delay
  set best ""
  for {set try 1} {$try <= 4} {incr try} {
    set chosen ""
    set chosen_miss 1e9
    foreach candidate $candidates {
      lassign $candidate net x y arrival distance
      set miss [expr {abs($arrival + $cell_delay + $per_um * $distance - $macro_target)}]
      if {$miss < $chosen_miss} {
        set chosen_miss $miss
        set chosen $candidate
      }
    }
    lassign $chosen net x y arrival distance
    tap_chain $inst $net $x $y $gated $original
    estimate_parasitics -placement
    set latency [rise_latency $name/A_CLK clk]
    set miss [expr {$latency - $macro_target}]
    if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
      set best [list $chosen $miss $try]
    }
    if {abs($miss) < 0.05} break
    if {$distance > 20.0} {
      set per_um [expr {max(0.0, ($latency - $arrival - $cell_delay) / $distance)}]
    }
  }
  lassign $best chosen miss best_try
  lassign $chosen net x y arrival distance
  if {$best_try != $try} {
    tap_chain $inst $net $x $y $gated $original
  }
  set cells [dict get $chain_cells $name]
  foreach cell $cells {
    lappend taps [$cell getName]
  }
  lappend tap_report [format "%-28s tap %-24s at %.3f ns, %.0f um away, %d cells, %+.3f ns off the aim" \
    $name [$net getName] $arrival $distance [llength $cells] $miss]
}
global_connect
puts [join $tap_report "\n"]
set_dont_touch $taps
estimate_parasitics -placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean register latency, which the taps and the balance have moved. Both modes
# are read from here on.
read_modes
estimate_parasitics -placement

proc report_tree {file} {
  global macro_sources macro_lead
  set channel [open $file w]
  foreach corner {slow fast} {
    set clk_mean [mean_clock_arrival clk $corner]
    puts $channel [format "%s: clk mean %.3f ns, cfg_clk mean %.3f ns" $corner $clk_mean [mean_clock_arrival cfg_clk $corner]]
    foreach {inst source} $macro_sources {
      set latency [rise_latency [$inst getName]/A_CLK clk $corner]
      puts $channel [format "  %-28s %.3f ns, %.3f ns ahead of the registers" [$inst getName] $latency [expr {$clk_mean - $latency}]]
    }
  }
  close $channel
}
report_tree $results/4_cts.tree_before.txt

# SCAN ENABLE
# scan_en reaches every flop, so its net is buffered as a tree of its own with Liberty's fanout limit.
repair_design

# TIMING REPAIR
# Setup and hold are repaired in func and shift at both corners. Hold keeps 0.1 ns in hand, which the SRAM
# inputs need against their hold times.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement

check_macros
check_supplies

# REPORTS
report_tree $results/4_cts.tree.txt
report_clock_latency > $results/4_cts.clocks.txt
report_clock_skew >> $results/4_cts.clocks.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $results/4_cts.paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $results/4_cts.hold_paths.txt
set channel [open $results/4_cts.slack.txt w]
puts $channel "period $::env(CLK_PERIOD_NS)"
puts $channel "setup wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $channel "hold wns [sta::format_time [sta::worst_slack_cmd min] 3] tns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $channel
report_scenes $results/4_cts.slack.txt
report_design_area >> $results/4_cts.slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/4_cts.limits.txt

save_stage 4_cts
