add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, whose TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The TopMetal1 pitch leaves no 38.8 um stretch without a whole VDD strap, so
# that every edge bank has one over its periphery supply and one over its array
# supply, wherever the bank lies.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 36.0 -offset 6.0 -extend_to_boundary

# Metal5 straps run mid-row and narrow, since one wider or nearer a rail blocks
# the rail's via stack to TopMetal1
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 45.36 -spacing 21.48 -offset 1.29
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# depth banks: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name depth_banks -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid depth_banks -layer Metal5 -width 2.2 -pitch 20.0 -offset 4.0
add_pdn_connect -grid depth_banks -layers {Metal4 Metal5}
add_pdn_connect -grid depth_banks -layers {Metal5 TopMetal1}

# Edge banks are turned, so their Metal4 supply pins run beside the Metal5
# straps. The core's TopMetal1 straps cross them instead, joined through Metal5.
define_pdn_grid -name edge_banks -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid edge_banks -layers {Metal4 TopMetal1}
