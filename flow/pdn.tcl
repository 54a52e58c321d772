# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# the rails feed straight up to the TopMetal1 straps, which are the block's supply pins, so Metal2 to Metal5 stay
# free for signals outside the SRAMs; the grid keeps clear of the keep-out's obstructions
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 \
  -obstructions {Metal1 Metal2 Metal3 Metal4 Metal5}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 5.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# sram grids
# the macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps at a fine pitch cross every
# one of them over the whole macro and join the TopMetal1 straps above
define_pdn_grid -macro -name sram -voltage_domains CORE -grid_over_boundary \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
