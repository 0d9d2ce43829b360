# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# TopMetal1 straps are the block's supply pins; TopMetal2 is left to the chip. The rails and the
# Metal5 straps both run horizontally, so the rails join the grid where TopMetal1 crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 30.24 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over their full height,
# so horizontal Metal5 straps across each macro pick them up.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 3.78
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
