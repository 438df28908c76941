source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_gplace

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CHAINS
# Chains 0 to 6 share the clk flops and chain 7 takes the cfg_clk flops; no chain mixes clocks.
set chains_of {clk {0 1 2 3 4 5 6} cfg_clk {7}}
set strip_height 25.0           ;# serpentine pitch, about the mean distance between flops

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The port that clocks a flop, traced back through buffers and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes through [$inst getName] ($master)"
    }
  }
  error "clock of [[$iterm getInst] getName] reaches no port"
}

# An input port, seen through buffers, at a flop's D pin makes it a synchroniser's first stage.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc flop_loads {net} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# FLOPS BY CLOCK
# A synchroniser's first stage is kept in front of its second stage, so that its output still feeds that
# flop alone, and no chain ends on it.
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  dict set domain [$inst getName] [clock_source [$inst findITerm CLK]]
}
set grouped {}
set elements [dict create clk {} cfg_clk {}]
foreach inst $flops {
  if {[$inst getName] in $grouped} continue
  set group [list $inst]
  if {[first_stage $inst]} {
    set loads [flop_loads [[$inst findITerm Q] getNet]]
    if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
      error "synchroniser [$inst getName] feeds more than its second stage"
    }
    set next [$loads getInst]
    lappend group $next
    lappend grouped [$next getName]
  }
  lappend grouped [$inst getName]
  set clock [dict get $domain [$inst getName]]
  if {![dict exists $elements $clock]} {
    error "flop [$inst getName] is clocked from $clock"
  }
  lassign [[$inst getBBox] xMin] x
  set y [[$inst getBBox] yMin]
  dict lappend elements $clock [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group]
}

# ORDER BY LOCATION
# The flops of a clock are cut into as many vertical columns as it has chains, by x and with equal counts.
# Each chain climbs the west half of its column and comes down the east half, in a serpentine of strips,
# so that it starts and ends at the south edge near the scan ports.
proc serpentine {items strip_height upward} {
  set strips [dict create]
  foreach item $items {
    dict lappend strips [expr {int([lindex $item 1] / $strip_height)}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $strips]]
  if {!$upward} { set keys [lreverse $keys] }
  set east 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $strips $key]]
    if {!$east} { set row [lreverse $row] }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

proc split_even {items count} {
  set parts {}
  set total [llength $items]
  set start 0
  for {set part 1} {$part <= $count} {incr part} {
    set end [expr {round($part * $total / double($count))}]
    lappend parts [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $parts
}

set chain_order [dict create]
dict for {clock numbers} $chains_of {
  set columns [split_even [lsort -real -index 0 [dict get $elements $clock]] [llength $numbers]]
  foreach number $numbers column $columns {
    lassign [split_even $column 2] west east
    set order [concat [serpentine $west $strip_height 1] [serpentine $east $strip_height 0]]
    set chain {}
    foreach item $order {
      lappend chain {*}[lindex $item 2]
    }
    dict set chain_order $number $chain
  }
}

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The tie cell and port buffers that drove a scan output go once nothing reads them.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [flop_loads $net]] == 0} {
    set driver [driver_of $net]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} break
      if {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set report [open $results/scan_chains.txt w]
dict for {number chain} [lsort -stride 2 -integer [dict get $chain_order]] {
  set scan_in [$block findBTerm "scan_in\[$number\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$number\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm SCD] connect $net
    $net setDoNotTouch $kept
    set net [output_net $inst]
  }
  if {[first_stage [lindex $chain end]]} {
    error "chain $number ends on synchroniser [[lindex $chain end] getName]"
  }

  # The scan output was tied low in synthesis; it now takes the last flop of its chain.
  set scan_out [$block findBTerm "scan_out\[$number\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $tied
  $scan_out connect $net

  puts $report "chain $number [dict get $domain [[lindex $chain 0] getName]] [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report

read_constraints
check_constraints 3_2_stitch
check_macros
check_supplies 0

save_stage 3_2_stitch
write_verilog $results/3_2_stitch.v
