source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, Metal5 straps east-west over the whole core (across the macros, whose
# obstructions stop at Metal4), and TopMetal1 straps north-south that are the block's supply pins. The rails
# join TopMetal1 where they cross it; Metal5 joins TopMetal1 the same way. Nothing is drawn on TopMetal2,
# which belongs to the top.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 37.8 -offset 9.45 -spacing 17.3 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9 -spacing 35.6 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) stand upright on Metal4 across the macro's full height, so every
# Metal5 strap that passes over a macro is joined to the pins of its own net there.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_*} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

check_supplies

save_stage 2_2_pdn
