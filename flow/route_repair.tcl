source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner_report.tcl]

read_stage 8_route
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitics_estimate
lassign $::env(SIGNAL_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# Extracted wires load long nets by up to 1.8 times the global-route
# estimate, so slew, capacitance and timing are repaired once more on them.
# The extraction runs in a session of its own, since it drops the router's
# patches from the database that it reads.
read_spef -corner slow $results/8_route_slow.spef
read_spef -corner fast $results/8_route_fast.spef
report_corners 8_2_before_repair

# pins and places of every net, to find the nets that repair touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [list]
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
set before [net_signatures]

global_route -start_incremental
repair_design -match_cell_footprint -slew_margin $::env(ROUTE_REPAIR_MARGIN) -cap_margin $::env(ROUTE_REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_2_congestion.rpt

# Wires of every net whose pins changed or moved are removed, so that the
# detailed router routes them again along the new guides.
set after [net_signatures]
set rerouted 0
set block [ord::get_db_block]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets to route again: $rerouted"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set route_options [list \
  -output_drc $reports/8_2_repair_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -verbose 1]
detailed_route {*}$route_options

set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ITERATIONS)} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL)
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route {*}$route_options
  incr rounds
}
check_antennas -report_file $reports/8_2_repair_antennas.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

write_stage 8_2_repair
