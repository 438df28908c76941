# KIT
# Layouts and cell timing use the flow platform's LEF and Liberty views, which sign-off reads too. Its technology
# LEF names the top via rules differently from the kit's, and the kit's later Liberty release gives each input pin
# a range of loads, which times late edges slower and early ones faster than sign-off does. The SRAMs' views
# come from the kit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_names {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Repair adds no plain flops, clock gates or probe cells; every flop stays a scan flop.
set dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1 sg13g2_dl[hl]* sg13g2_ebufn_*
              sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}

set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# LIBRARIES
proc read_libraries {} {
  global kit platform tech_lef cell_lef macro_names corner_libs
  read_lef $tech_lef
  read_lef $cell_lef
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
}

proc load_stage {name} {
  global results
  read_libraries
  read_db $results/$name.odb
}

# CONSTRAINTS
# A constraint whose object query finds nothing is an error here, not a warning: get_* are wrapped while the
# SDC is read.
proc read_strict_sdc {file args} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint matches nothing: QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc {*}$args $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# The functional constraints alone, for the steps ahead of timing repair and for the timing models.
proc read_constraints {} {
  read_strict_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# MODES
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set modes [list func $constraints/copper_dme_func.sdc shift $constraints/copper_dme_shift.sdc]

proc corner_files {corner} {
  global kit platform corner_libs macro_names
  lassign [dict get $corner_libs $corner] cells macro_corner
  set files [list $platform/lib/$cells.lib]
  foreach macro $macro_names {
    lappend files $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
  }
  return $files
}

# read_modes ?{slow SPEF fast SPEF}?: modes func and shift at each corner; SPEF max RC for slow, min RC for fast.
proc read_modes {{parasitics {}}} {
  global corner_libs modes

  # SCENES
  # The corners' own scenes (slow, fast) time func, and shift gets shift_slow and shift_fast.
  set_mode func
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set_mode shift
  foreach corner [dict keys $corner_libs] {
    if {"shift_$corner" ni $scenes} {
      define_scene shift_$corner -mode shift -liberty [corner_files $corner]
    }
  }

  # PARASITICS
  # Read ahead of the constraints, since the port budgets count from the mean register latency on these wires.
  dict for {corner file} $parasitics {
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $file
    }
  }

  dict for {mode file} $modes {
    set_mode $mode
    read_strict_sdc $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# Worst and total negative slack of each scene, setup and hold.
proc report_scenes {file} {
  set channel [open $file a]
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts $channel [format "%-10s %-5s setup wns %7.3f tns %9.3f  hold wns %7.3f tns %9.3f" $name \
      [sta::scene_mode_name $scene] [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $channel
}

proc check_constraints {stage} {
  global results
  set report $results/$stage.check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set text [read [set channel [open $report]]]
  close $channel
  if {[regexp -line {^Warning: .*} $text line]} {
    error "$stage: constraints incomplete ($line), see $report"
  }
}

# CHECKS
# Every macro lies inside the core, on the manufacturing grid, upright or mirrored about x, and apart from the
# others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "macro $name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      lassign $other_box a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list $x0 $y0 $x1 $y1]
  }
}

# Every supply pin of every instance is on its net, and both nets reach the block pins. Cells off their rows
# (after global placement) are judged by their connections alone.
proc check_supplies {{geometry 1}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  if {$geometry} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}
