source [file join [file dirname [info script]] .. flow common.tcl]

load_stage $::env(ECO_STAGE)
set ::clock_tree_built 1
read_modes

# FINAL DATABASE
save_stage 6_final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_sdc $results/6_final.sdc
write_abstract_lef -bloat_occupied_layers $results/copper_dme.lef
