source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set view_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $view_libs $corner] cells macro_corner
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_names {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $platform/lib/$cells.lib
foreach macro $macro_names {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
}
read_db $results/6_final.odb

# The view is written without the constraints' driving cells, which would count into every input arc.
set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel
set copy $results/views/constraints_$corner.sdc
file mkdir [file dirname $copy]
set channel [open $copy w]
puts $channel [regsub -all -line {^\s*set_driving_cell .*$} $text ""]
close $channel
set ::env(SDC_FILE) $copy
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $results/6_final_$corner.spef

write_timing_model -library_name copper_dme_$corner -cell_name copper_dme $results/copper_dme_$corner.lib
