source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner_report.tcl]

read_stage 6_stitch
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitics_estimate
lassign $::env(SIGNAL_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# clock trees
# The core clock and the four lane clocks get trees of their own. Memories
# and clock gates form one branch of the core tree, ungated flops another.
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
  -balance_levels \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -repair_clock_nets
detailed_placement

# Port budgets move with the tree: the constraints are read again once the
# clocks are propagated, so that they count from the mean arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing repair at both corners
repair_design -match_cell_footprint
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes $::env(CTS_REPAIR_PASSES) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose
read_constraints $::env(SDC_FILE)
check_constraints
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
report_cell_count "after clock tree"
report_design_area
report_corners 7_cts

write_stage 7_cts
