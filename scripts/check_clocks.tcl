set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_names {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
set mode $::env(CLOCK_MODE)
set cap_ns [expr {[info exists ::env(CLOCK_CAP_NS)] ? $::env(CLOCK_CAP_NS) : 3.0}]
set target_ns 2.7               ;# the cap less 0.3 ns kept for clock-buffer sizing in the ECO rounds
set clocks {clk cfg_clk}

# LAYOUT
# The layout was made with the flow platform's LEF views, so the same views read it back.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macro_names {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
define_corners {*}[dict keys $corner_libs]
dict for {corner names} $corner_libs {
  lassign $names cells macro_corner
  read_liberty -corner $corner $platform/lib/$cells.lib
  foreach macro $macro_names {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
}
read_def $::env(CLOCK_DEF)

# CONSTRAINTS
# A clock-path transition limit in the constraints is noted as they are read, so that it can be held to every
# pin of the trees.
set clock_slew_limit ""
rename set_max_transition constrained_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -inline -all -not -glob $args -*] 0]
    if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} {
      set ::clock_slew_limit $value
    }
  }
  constrained_max_transition {*}$args
}
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
rename set_max_transition {}
rename constrained_max_transition set_max_transition
set_propagated_clock [all_clocks]
# Each corner reads its own extraction where one is given (CLOCK_SPEF_SLOW and so on), else CLOCK_SPEF.
foreach corner [dict keys $corner_libs] {
  set name CLOCK_SPEF_[string toupper $corner]
  read_spef -corner $corner [expr {[info exists ::env($name)] ? $::env($name) : $::env(CLOCK_SPEF)}]
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Early and late arrival of the rising edge of each clock at a pin, at one corner.
proc rise_arrivals {pin corner} {
  set found {}
  foreach line [split [captured [list report_arrival -scene $corner -digits 4 $pin]] "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> clock early late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

proc late_slew {pin corner} {
  set worst ""
  set text [captured [list report_slews -scene $corner $pin]]
  foreach {pair late} [regexp -all -inline -- {-?[0-9.]+:(-?[0-9.]+)} $text] {
    if {$worst eq "" || $late > $worst} { set worst $late }
  }
  return $worst
}

# CLOCK TREE PINS
# Every pin on a net of a tree, from each clock port through buffers, inverters, clock gates and multiplexers
# down to the clock pins of registers and macros.
set block [ord::get_db_block]
set tree_pins {}
set sinks {}
foreach clock $clocks {
  set queue [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend tree_pins $name
      if {![$iterm isInputSignal]} continue
      set master [$inst getMaster]
      set cell [$master getName]
      if {[string match sg13g2_antennanp $cell]} continue
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|mux4|dlygate)} $cell]} {
        dict set sinks $name [expr {[$master isBlock] ? "macro" : "register"}]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set tree_pins [lsort -unique $tree_pins]
puts "mode $mode: [dict size $sinks] clock sinks, [llength $tree_pins] clock tree pins"

# INSERTION DELAY AND SKEW
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

foreach corner [dict keys $corner_libs] {
  set latency [dict create]
  dict for {pin kind} $sinks {
    dict for {clock times} [rise_arrivals $pin $corner] {
      if {$clock ni $clocks} continue
      dict lappend latency $clock,$kind $times
    }
  }
  set means {}
  foreach clock $clocks {
    if {![dict exists $latency $clock,register]} {
      fail "$mode $corner: no register on $clock"
      continue
    }
    foreach kind {register macro} {
      if {![dict exists $latency $clock,$kind]} continue
      set times [dict get $latency $clock,$kind]
      set earliest [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 0 }]]
      set latest [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 1 }]]
      set mean [expr {[tcl::mathop::+ {*}[lmap pair $times { expr {([lindex $pair 0] + [lindex $pair 1]) / 2} }]] / [llength $times]}]
      if {$kind eq "register"} { dict set means $clock $mean }
      puts [format "%-5s %-7s %-7s %-8s %5d pins  latency %.3f .. %.3f ns  mean %.3f  skew %.3f  target margin %+.3f" \
        $mode $corner $clock $kind [llength $times] $earliest $latest $mean [expr {$latest - $earliest}] \
        [expr {$target_ns - $latest}]]
      if {$latest > $cap_ns} {
        fail [format "%s %s: %s %s latency %.3f ns over the cap of %.3f ns" $mode $corner $clock $kind $latest $cap_ns]
      }
    }
  }
  if {[dict size $means] == 2} {
    puts [format "%-5s %-7s clk against cfg_clk: mean register latencies %.3f ns apart" $mode $corner \
      [expr {[dict get $means clk] - [dict get $means cfg_clk]}]]
  }
}

# CLOCK SLEW
# The worst slew on the trees is reported at every corner; it fails only against a clock-path limit of the
# constraints.
if {$clock_slew_limit eq ""} {
  puts "mode $mode: the constraints set no clock-path transition limit"
}
foreach corner [dict keys $corner_libs] {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin $tree_pins {
    set slew [late_slew $pin $corner]
    if {$slew eq ""} continue
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$clock_slew_limit ne "" && $slew > $clock_slew_limit} {
      incr over
      if {$over <= 10} {
        fail [format "%s %s: slew %.3f ns at %s over the clock-path limit of %.3f ns" $mode $corner $slew $pin $clock_slew_limit]
      }
    }
  }
  puts [format "%-5s %-7s clock slew worst %.3f ns at %s" $mode $corner $worst $worst_pin]
  if {$over > 10} {
    fail "$mode $corner: [expr {$over - 10}] more clock pins over the slew limit"
  }
}

if {$failures} {
  puts "clock check $mode: $failures failures"
  exit 1
}
puts "clock check $mode: pass"
