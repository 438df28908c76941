source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_pdn
read_constraints

# SETTINGS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $dont_use

# Metal2 is crowded by the cells' pins and Metal3 by the pins on the West and East edges, so the router and
# the placer's congestion estimate leave them more room.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# SYNCHRONISERS
# Timing-driven placement repairs nets as it goes. The output of a flop whose D comes from an input port (the
# first stage of a reset synchroniser) must reach its second stage with no buffer in between, so that net is
# left alone from here on.
foreach inst [[ord::get_db_block] getInsts] {
  set d [$inst findITerm D]
  set q [$inst findITerm Q]
  if {$d eq "NULL" || $q eq "NULL" || [$d getNet] eq "NULL" || [llength [[$d getNet] getBTerms]] == 0} continue
  set q [$q getNet]
  $q setDoNotTouch 1
  puts "synchroniser first stage [$inst getName], net [$q getName] kept"
}

# GLOBAL PLACEMENT
global_placement -density 0.6 -timing_driven -routability_driven -pad_left 1 -pad_right 1

check_macros
check_supplies 0

save_stage 3_1_gplace
