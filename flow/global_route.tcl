source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner_report.tcl]

read_stage 7_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitics_estimate
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

# routing layers
# Metal2 and Metal3 carry most pin access, so they keep the largest share
# back from the global router.
lassign $::env(SIGNAL_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# input diodes
# The abstract of this block has no antenna figures, so the chip's router
# cannot see the gate behind an input pin. Every input gets a diode beside
# the sink of its net nearest the pin. The ports' own buffers are those
# sinks, and the diode goes on the port's net.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate ""
  set nearest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$gate eq "" || $distance < $nearest} {
      set gate [$iterm getInst]
      set nearest $distance
    }
  }
  if {$gate eq ""} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
  $diode setLocation {*}[$gate getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
detailed_placement
global_connect
puts "input diodes: $diodes"

set bare [list]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set masters [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
  if {$::env(ANTENNA_CELL) ni $masters} {
    lappend bare [$bterm getName]
  }
}
if {[llength $bare]} {
  error "[llength $bare] inputs without a diode: $bare"
}

# global route
pin_access
global_route -congestion_report_file $reports/8_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "after global route, before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair with global-route parasitics
# Slew and capacitance keep a margin, since long nets extract at up to
# twice their estimate after detailed routing, where repair is dear.
repair_design -match_cell_footprint -slew_margin $::env(GRT_REPAIR_MARGIN) -cap_margin $::env(GRT_REPAIR_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_1_congestion_repair.rpt

# antennas
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $reports/8_1_antennas.rpt

# decap and fill
# Decap cells are placed before detailed routing, which keeps the kit's
# Metal1 spacing clean around them. As filler after routing they break it.
source [file join [file dirname [info script]] decap.tcl]
filler_placement $::env(FILL_CELLS)
check_placement -verbose

estimate_parasitics -global_routing
report_cell_count "after global route"
report_design_area
report_corners 8_1_grt

write_stage 8_1_grt
