source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design copper_dme
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# MACRO ROWS
# South to north. Each row faces the logic band that reads it: MX turns the pin edge north, R0 keeps it south.
# The first macro of a row lies west of the central gap, the second east of it.
set macro_rows {
  rw   MX {u_loader.u_rw0 u_loader.u_rw1}
  st   R0 {u_loader.u_st0 u_loader.u_st1}
  s01  MX {u_engine.u_s0 u_engine.u_s1}
  s23  R0 {u_engine.u_s2 u_engine.u_s3}
  rsfm MX {u_mesh.u_rs u_mesh.u_fm}
  ww   R0 {u_loader.u_ww0 u_loader.u_ww1}
}
set gap 360.0                   ;# central channel for north-south wiring and the clock trunk
set halo 20.0
set spacer 10.0                 ;# between back-to-back rows
set utilization 0.52
set aspect 1.2                  ;# width over height
set row_height 3.78
set site_width 0.48
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [regsub {\.u_macro$} [$inst getName] {}] $inst
  }
}
set placed {}
foreach {row orient names} $macro_rows {
  foreach name $names {
    if {![dict exists $macros $name]} {
      error "no macro found for $name"
    }
    lappend placed $name
  }
}
foreach name [dict keys $macros] {
  if {$name ni $placed} {
    error "macro $name has no place in the floorplan"
  }
}

# AREAS
# Logic area by band, from the units' instance names. Cells of the top level and of unlisted units are
# shared out over the bands in proportion.
set band_units {
  a {u_loader}
  b {u_engine u_peak}
  c {u_mesh u_warp u_regs}
}
set cell_area 0.0
set macro_area 0.0
set band_area [dict create a 0.0 b 0.0 c 0.0]
set shared_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] .] 0]
  set band ""
  dict for {name patterns} $band_units {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} { set band $name }
    }
  }
  if {$band eq ""} {
    set shared_area [expr {$shared_area + $area}]
  } else {
    dict set band_area $band [expr {[dict get $band_area $band] + $area}]
  }
}
set listed_area [expr {$cell_area - $shared_area}]
dict for {band area} $band_area {
  dict set band_area $band [expr {$area + $shared_area * $area / $listed_area}]
}

# OUTLINE
# The core holds cells and macros at the starting utilization. It is widened where the widest macro row and
# its halos would not fit.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect)}]
set widest 0.0
foreach {row orient names} $macro_rows {
  set width [expr {$gap + 2 * $halo}]
  foreach name $names {
    set width [expr {$width + [um [[[dict get $macros $name] getMaster] getWidth]]}]
  }
  set widest [expr {max($widest, $width)}]
}
set core_width [snap [expr {max($core_width, $widest)}] [expr {2 * $site_width}]]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks of Metal1 to Metal5 follow the cells' grid: 0.48 um across the sites and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# BANDS
# The band heights share out the height left by the macro rows so that every band is filled to one density.
# A band also owns the free ends and the gap of the macro rows that face it.
set macro_height [um [[[dict get $macros u_loader.u_rw0] getMaster] getHeight]]
set row_band {rw a st a s01 b s23 b rsfm c ww c}
set free_rows [dict create a 0.0 b 0.0 c 0.0]
set face_width [dict create a 0.0 b 0.0 c 0.0]
foreach {row orient names} $macro_rows {
  set band [dict get $row_band $row]
  set width $core_width
  foreach name $names {
    set width [expr {$width - [um [[[dict get $macros $name] getMaster] getWidth]] - 2 * $halo}]
    dict set face_width $band [expr {[dict get $face_width $band] + [um [[[dict get $macros $name] getMaster] getWidth]] + 2 * $halo}]
  }
  dict set free_rows $band [expr {[dict get $free_rows $band] + $width * $macro_height}]
}
set band_total [expr {$core_height - 6 * $macro_height - 2 * $spacer}]
set fixed 0.0
dict for {band area} $free_rows {
  set fixed [expr {$fixed + $area - $halo * [dict get $face_width $band]}]
}
set density [expr {$cell_area / ($core_width * $band_total + $fixed)}]
# Band a must also hold the West pins on every second Metal3 track.
set pin_pitch 0.84
set west_pins 0
foreach bterm [$block getBTerms] {
  if {[string match {st_*} [$bterm getName]] || [string match {rw_*} [$bterm getName]]} { incr west_pins }
}
set least [dict create a [expr {max(2 * $halo + 20 * $row_height, $west_pins * $pin_pitch + 10)}] \
                       b [expr {2 * $halo + 20 * $row_height}]]
set band_height [dict create]
foreach band {a b} {
  set needed [expr {[dict get $band_area $band] / $density - [dict get $free_rows $band] \
                    + $halo * [dict get $face_width $band]}]
  dict set band_height $band [snap [expr {max($needed / $core_width, [dict get $least $band])}] $row_height]
}
dict set band_height c [expr {$band_total - [dict get $band_height a] - [dict get $band_height b]}]
if {[dict get $band_height c] < 2 * $halo + 20 * $row_height} {
  error "band c is left [dict get $band_height c] um"
}

# MACRO PLACEMENT
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set centre [expr {$core_x + $core_width / 2}]
set row_y [dict create]
set y $core_y
foreach {row orient names} $macro_rows {
  dict set row_y $row $y
  set y [expr {$y + $macro_height}]
  switch $row {
    rw   { set y [expr {$y + [dict get $band_height a]}] }
    s01  { set y [expr {$y + [dict get $band_height b]}] }
    rsfm { set y [expr {$y + [dict get $band_height c]}] }
    default { set y [expr {$y + $spacer}] }
  }
}
set report [open $results/floorplan.txt w]
puts $report [format "core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" \
  $core_width $core_height $core_x $core_y $die_width $die_height]
puts $report [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%, band density %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $density}]]
foreach band {a b c} {
  puts $report [format "band %s: %.2f um high, %.0f um2 of cells" $band [dict get $band_height $band] [dict get $band_area $band]]
}
foreach {row orient names} $macro_rows {
  lassign $names west east
  set y [dict get $row_y $row]
  set west_inst [dict get $macros $west]
  set east_inst [dict get $macros $east]
  set west_x [expr {$core_x + floor(($centre - $gap / 2 - [um [[$west_inst getMaster] getWidth]] - $core_x) / $site_width) * $site_width}]
  set east_x [expr {$core_x + ceil(($centre + $gap / 2 - $core_x) / $site_width) * $site_width}]
  foreach inst [list $west_inst $east_inst] x [list $west_x $east_x] {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $report [format "%-28s %-32s %s  x %8.2f .. %8.2f  y %8.2f .. %8.2f" [$inst getName] [[$inst getMaster] getName] \
      $orient [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  }
}
close $report
check_macros

# Rows stop a halo short of every macro; back-to-back rows lose the spacer between them with it.
cut_rows -halo_width_x $halo -halo_width_y $halo

# PINS
# Streams leave by the side of the band that serves them, the AXI port through the gap of the north row, and
# clocks, resets and test controls at the centre of the south edge.
set band_a_y0 [expr {[dict get $row_y rw] + $macro_height}]
set band_a_y1 [expr {$band_a_y0 + [dict get $band_height a]}]
set band_c_y0 [expr {[dict get $row_y rsfm] + $macro_height}]
set band_c_y1 [expr {$band_c_y0 + [dict get $band_height c]}]
set gap_x0 [expr {$centre - $gap / 2 + $halo}]
set gap_x1 [expr {$centre + $gap / 2 - $halo}]
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [port_names {st_* rw_*}] -region left:$band_a_y0-$band_a_y1
set_io_pin_constraint -pin_names [port_names {wr_* mn_*}] -region right:$band_c_y0-$band_c_y1
set_io_pin_constraint -pin_names [port_names {axil_* irq}] -region top:$gap_x0-$gap_x1

# The south pins are placed in a fixed order, cfg_clk beside clk, 2.88 um apart on Metal2.
set south {}
for {set bit 0} {$bit < 8} {incr bit} { lappend south "scan_in\[$bit\]" }
lappend south test_mode scan_en rst_n clk cfg_clk cfg_rst_n
for {set bit 0} {$bit < 8} {incr bit} { lappend south "scan_out\[$bit\]" }
set pitch [expr {6 * $site_width}]
set x [expr {round(($centre - $pitch * ([llength $south] - 1) / 2.0) / $site_width) * $site_width}]
foreach name $south {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0.5] -pin_size {0.2 1.0}
  set x [expr {$x + $pitch}]
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 50 -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
