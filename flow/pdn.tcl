source [file join [file dirname [info script]] common.tcl]

read_stage 3_scan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails join the TopMetal1 straps, which are the block's supply pins.
# TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch $::env(GRID_TOPMETAL1_PITCH) -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# memory grid
# Horizontal Metal5 straps cross the vertical Metal4 supply pins of each
# memory and join the TopMetal1 straps above it.
define_pdn_grid -macro -name sram_grid -cells $::env(SRAM_NAME) -grid_over_boundary -halo {1 1 1 1}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch $::env(GRID_METAL5_PITCH) -offset 4.0 -starts_with POWER
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

check_supply_connections
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage 4_pdn
