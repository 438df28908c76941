source [file join [file dirname [info script]] common.tcl]

load_stage 5_route
set ::clock_tree_built 1
read_modes

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
save_stage 6_final
# Fill cells carry no logic, so the plain netlist leaves them out; the netlist with supplies keeps every cell.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_sdc $results/6_final.sdc
write_abstract_lef -bloat_occupied_layers $results/copper_dme.lef
