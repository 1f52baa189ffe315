source [file join [file dirname [info script]] common.tcl]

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
detailed_route {*}$route_options

# Diodes added here need room, so the filler is taken out and put back,
# and each round costs another detailed route.
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ITERATIONS)} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL)
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $reports/8_route_antennas.rpt

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

write_stage 8_route
