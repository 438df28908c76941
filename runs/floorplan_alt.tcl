source [file join [file dirname [info script]] .. flow common.tcl]

# The outline, tracks and pins are those of the committed floorplan. Only the macros and the rows move.
read_libraries
read_db $::env(BASE_FLOORPLAN)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# MACRO COLUMNS
# South to north along each edge. The SRAM supplies stand upright on Metal4, so the macros keep R0 or MX and
# their pin edge faces north or south. The first macro faces the channel above it and the next two stand back
# to back, which leaves three logic channels a column that open onto the central region.
set macro_columns {
  west {u_loader.u_rw0 u_loader.u_rw1 u_loader.u_st0 u_loader.u_st1 u_loader.u_ww0 u_loader.u_ww1}
  east {u_engine.u_s0 u_engine.u_s1 u_engine.u_s2 u_engine.u_s3 u_mesh.u_rs u_mesh.u_fm}
}
set orients {MX R0 MX R0 MX R0}
set halo 20.0
set spacer 10.0
set row_height 3.78
set site_width 0.48

set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [regsub {\.u_macro$} [$inst getName] {}] $inst
  }
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set macro_height [um [[[dict get $macros u_loader.u_rw0] getMaster] getHeight]]
set channel [expr {floor(($core_y1 - $core_y0 - 6 * $macro_height - 2 * $spacer) / 3 / $row_height) * $row_height}]

# Channel, back-to-back pair, channel, pair, channel. The top macro lies flush with the north core edge.
set offsets [list 0.0]
foreach step [list $channel $spacer $channel $spacer $channel] {
  lappend offsets [expr {[lindex $offsets end] + $macro_height + $step}]
}
set slack [expr {$core_y1 - $core_y0 - [lindex $offsets end] - $macro_height}]

# Each column stands a halo inside its core edge, which keeps a corridor for the wires of the edge pins.
set report [open $results/floorplan.txt w]
puts $report [format "channels %.2f um high, %.2f um left at the north edge" $channel $slack]
dict for {side names} $macro_columns {
  foreach name $names orient $orients offset $offsets {
    set inst [dict get $macros $name]
    set width [um [[$inst getMaster] getWidth]]
    if {$side eq "west"} {
      set x [expr {$core_x0 + ceil($halo / $site_width) * $site_width}]
    } else {
      set x [expr {$core_x0 + floor(($core_x1 - $halo - $width - $core_x0) / $site_width) * $site_width}]
    }
    set y [expr {$core_y0 + $offset + ($name eq [lindex $names end] ? $slack : 0.0)}]
    $inst setPlacementStatus PLACED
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

# ROWS
# The committed rows were cut round the committed macros, so the rows are laid again over the same core and
# cut round the new places.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
initialize_floorplan -site CoreSite -die_area [list 0 0 [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
cut_rows -halo_width_x $halo -halo_width_y $halo

# initialize_floorplan drops the tracks, so they are made again as in the committed floorplan.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 1_floorplan
