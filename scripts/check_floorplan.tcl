set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {256x32 256x48 256x64} {
  set lef $platform/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
  if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef }
  read_lef $lef
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc pass {text} {
  puts "pass $text"
}

# TARGETS
set utilization {51.5 52.5}     ;# percent, cells and macros over the core at the floorplan
set aspect {1.15 1.25}          ;# core width over height
set gap 360.0
set halo 20.0
set macro_rows {
  MX {u_loader.u_rw0 u_loader.u_rw1}
  R0 {u_loader.u_st0 u_loader.u_st1}
  MX {u_engine.u_s0 u_engine.u_s1}
  R0 {u_engine.u_s2 u_engine.u_s3}
  MX {u_mesh.u_rs u_mesh.u_fm}
  R0 {u_loader.u_ww0 u_loader.u_ww1}
}
set pin_sides {
  st_* west rw_* west wr_* east mn_* east axil_* north irq north
  clk south cfg_clk south rst_n south cfg_rst_n south scan_* south test_mode south
}
set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 cfg_clk}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layers {Metal1 Metal4 Metal5 TopMetal1}

proc um {value} { expr {$value / 1000.0} }

# PLACED DESIGN
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# STARTING UTILIZATION AND OUTLINE
# The floorplan's components are read from its DEF as text, since one session holds one design.
set channel [open $::env(FLOORPLAN_DEF)]
set text [read $channel]
close $channel
set components [string range $text [string first "\nCOMPONENTS " $text] [string first "\nEND COMPONENTS" $text]]
set used 0.0
foreach line [split $components "\n"] {
  if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
    set cell [[ord::get_db] findMaster $master]
    set used [expr {$used + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
}
set start [expr {100.0 * $used / ($core_width * $core_height)}]
if {$start < [lindex $utilization 0] || $start > [lindex $utilization 1]} {
  fail [format "starting utilization %.1f%% outside %s" $start $utilization]
} else {
  pass [format "starting utilization %.1f%%" $start]
}
set ratio [expr {$core_width / $core_height}]
if {$ratio < [lindex $aspect 0] || $ratio > [lindex $aspect 1]} {
  fail [format "core aspect %.3f outside %s" $ratio $aspect]
} else {
  pass [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height $ratio]
}

set centre [um [expr {([$core xMin] + [$core xMax]) / 2}]]

# MACROS
# Each row holds its pair on either side of one central gap, in its orientation.
set macro_boxes {}
foreach {orient names} $macro_rows {
  foreach name $names side {west east} {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
      fail "macro $name missing"
      continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[$inst getOrient] ne $orient} {
      fail "macro $name is [$inst getOrient], not $orient"
    }
    set edge [expr {$side eq "west" ? [um [$box xMax]] - ($centre - $gap / 2) : [um [$box xMin]] - ($centre + $gap / 2)}]
    if {abs($edge) > 1.0} {
      fail [format "macro %s stands %.2f um off the edge of the central gap" $name $edge]
    }
  }
}
pass "[llength $macro_boxes] macros checked for orientation and gap"

# KEEP-OUTS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
  foreach macro $macro_boxes {
    lassign $macro a0 b0 a1 b1
    if {$x1 > $a0 - $halo && $x0 < $a1 + $halo && $y1 > $b0 - $halo && $y0 < $b1 + $halo} {
      incr intruders
      if {$intruders <= 5} { fail "cell [$inst getName] lies within the halo of a macro" }
    }
  }
}
if {$intruders == 0} { pass "no cell within $halo um of a macro" }

# PINS
set rows_y {}
foreach box $macro_boxes { lappend rows_y [lindex $box 1] [lindex $box 3] }
set rows_y [lsort -real -unique $rows_y]
set band_a [lrange $rows_y 1 2]
set band_c [lrange $rows_y end-2 end-1]
set wrong 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern wanted} $pin_sides {
    if {[string match $pattern $name]} { set side $wanted; break }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] != 1} {
    fail "port $name has no side or not one pin"
    incr wrong
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} {
    fail "port $name is on $layer"
  }
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set ok 1
  switch $side {
    west  { set ok [expr {[$box xMin] == [$die xMin] && $y >= [lindex $band_a 0] && $y <= [lindex $band_a 1]}] }
    east  { set ok [expr {[$box xMax] == [$die xMax] && $y >= [lindex $band_c 0] && $y <= [lindex $band_c 1]}] }
    north { set ok [expr {[$box yMax] == [$die yMax] && abs($x - $centre) <= $gap / 2 - $halo}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && abs($x - $centre) <= 100.0}] }
  }
  if {!$ok} {
    fail [format "port %s at (%.1f, %.1f) is not on its %s side" $name $x $y $side]
    incr wrong
  }
  set position($name) $x
}
if {abs($position(clk) - $position(cfg_clk)) > 3.0} {
  fail "cfg_clk does not sit beside clk"
  incr wrong
}
if {$wrong == 0} { pass "signal ports on their sides" }

# SUPPLY LAYERS
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $supply_layers} {
        fail "supply [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}
pass "supply wires on $supply_layers"

# SCAN CHAINS
# Every flop is a scan flop on exactly one chain, traced from scan_in through SCD and Q (and any buffers
# that repair put on the way) to scan_out.
proc scan_targets {start {from_port 0}} {
  set found {}
  set nets {}
  if {$from_port} {
    lappend nets $start 0
  } else {
    lappend nets [[$start findITerm Q] getNet] 0 [[$start findITerm Q_N] getNet] 1
  }
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]] && !$inverted} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input {CLK A} {
          set pin [$driver findITerm $input]
          if {$pin ne "NULL"} { set next [$pin getNet]; break }
        }
      }
    }
    set net $next
  }
  return ""
}
proc fed_by_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return 1 }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master getName] eq "sg13g2_slgcp_1"} continue
  if {![string match sg13g2_sdfrbp_* [$master getName]]} {
    fail "flop [$inst getName] is a [$master getName]"
  }
  lappend flops [$inst getName]
}
set on_chain {}
set lengths {}
dict for {number clock} $chain_clocks {
  set targets [scan_targets [[$block findBTerm "scan_in\[$number\]"] getNet] 1]
  set length 0
  set clocks {}
  set last ""
  while {[llength $targets] == 1 && ![string match scan_out* [lindex $targets 0]]} {
    set last [lindex $targets 0]
    incr length
    lappend on_chain [$last getName]
    lappend clocks [clock_port $last]
    set targets [scan_targets $last]
  }
  if {$targets ne [list "scan_out\[$number\]"]} {
    set net [[$last findITerm Q] getNet]
    set loads {}
    foreach iterm [$net getITerms] { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    fail "chain $number runs into {$targets} after $length flops, from [$last getName] to $loads"
  }
  if {[lsort -unique $clocks] ne [list $clock]} {
    fail "chain $number is clocked by [lsort -unique $clocks], not $clock alone"
  }
  if {$last ne "" && [fed_by_port $last]} {
    fail "chain $number ends on the synchroniser [$last getName]"
  }
  dict lappend lengths $clock $length
  puts "chain $number $clock $length"
}
if {[llength $on_chain] != [llength $flops] || [llength [lsort -unique $on_chain]] != [llength $on_chain]} {
  fail "[llength $flops] flops, [llength [lsort -unique $on_chain]] on chains, [llength $on_chain] chain places"
} else {
  pass "[llength $flops] flops, each on one chain"
}
set clk_lengths [dict get $lengths clk]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
if {$spread > 4} {
  fail "clk chains differ by $spread flops"
} else {
  pass "clk chains within $spread flops"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
