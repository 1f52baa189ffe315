source [file join [file dirname [info script]] common.tcl]

read_stage 4_pdn
read_constraints $::env(SDC_FILE)
check_constraints
check_supply_connections
check_macros

# The test inputs are left free in the flow, so that their nets are buffered
# and repaired like any other. Sign-off's modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]

set_parasitics_estimate
lassign $::env(SIGNAL_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# High-fanout nets (scan enable and the like) get buffer trees by gain before
# placement. Repair after placement otherwise strings them as long chains.
# Reset nets are kept out until they get a tree by location after global
# placement.
source [file join [file dirname [info script]] clock_tree.tcl]
set resets [reset_nets 64]
foreach net $resets {
  $net setDoNotTouch 1
}
repair_design -pre_placement -buffer_gain 4.0

# global placement
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1

# reset trees
foreach net $resets {
  $net setDoNotTouch 0
  build_reset_tree $net
}
estimate_parasitics -placement

# electrical repair
repair_design -match_cell_footprint
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
detailed_placement
estimate_parasitics -placement
report_cell_count "after repair"

# setup repair with ideal clocks
repair_timing -setup -skip_last_gasp -max_passes $::env(PLACE_REPAIR_PASSES)
detailed_placement
optimize_mirroring
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
report_cell_count placed
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout slew cap} -digits 3 > $reports/5_place_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 5_place
