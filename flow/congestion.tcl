source [file join [file dirname [info script]] common.tcl]

read_stage 5_place
read_constraints $::env(SDC_FILE)
set_parasitics_estimate

# global route for a congestion estimate
# The routed database is not written. The routing stages route afresh.
lassign $::env(SIGNAL_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# adjustments that leave Metal2 and Metal3 room for the detailed router
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/5_congestion.rpt -verbose
