source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reroute.tcl]

read_stage 8_1_grt
if {![grt::have_routes]} {
  error "8_1_grt holds no global routes"
}
lassign $::env(SIGNAL_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# detailed route
set route_options [list \
  -output_drc $reports/8_route_drc.rpt \
  -output_maze $results/8_route_maze.log \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -drc_report_iter_step 10 \
  -verbose 1]
route_with_antennas $route_options $reports/8_route_antennas.rpt
report_design_area

write_stage 8_route
