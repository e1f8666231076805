# Partition power grid. Metal1 rails feed TopMetal1 straps, which are the
# partition's supply pins for the top. Metal5 straps cross the macros'
# upright Metal4 supply pins and meet the TopMetal1 straps above them.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.16 -offset 12.54
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: both VDD! and VDDARRAY! have pins low and high in the macro,
# so the strap pitch keeps several pairs over each.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
