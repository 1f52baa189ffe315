source [file join [file dirname [info script]] common.tcl]

read_stage 5_place
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_parasitics_estimate
lassign $::env(SIGNAL_LAYERS) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]

set block [ord::get_db_block]
set core_chains $::env(SCAN_CORE_CHAINS)
set lanes {0 1 2 3}
set core_strip [expr {$::env(SCAN_CORE_STRIP)}]
set lane_strip [expr {$::env(SCAN_LANE_STRIP)}]

# flops by clock domain
# A flop behind a clock gate belongs to the clock that reaches the gate.
proc domain_flops {clock} {
  set flops [list]
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order: strips from the top edge down, x alternating per strip
proc serpentine {flops strip_height} {
  set strip_dbu [ord::microns_to_dbu $strip_height]
  set keyed [list]
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set strip [expr {-($y / $strip_dbu)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set order [list]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# A synchronizer's first stage is followed by its own second stage, so that
# no chain ends on a first stage and its output feeds one flop only.
proc pair_synchronizers {order} {
  global block
  set seconds [dict create]
  foreach inst $order {
    set name [$inst getName]
    if {[string match *stage1_q* $name]} {
      set partner [$block findInst [string map {stage1_q stage2_q} $name]]
      if {$partner ne "NULL"} {
        dict set seconds [$partner getName] $name
      }
    }
  }
  set paired [list]
  foreach inst $order {
    set name [$inst getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    lappend paired $inst
    if {[string match *stage1_q* $name]} {
      set partner [$block findInst [string map {stage1_q stage2_q} $name]]
      if {$partner ne "NULL" && [dict exists $seconds [$partner getName]]} {
        lappend paired $partner
      }
    }
  }
  if {[llength $paired] != [llength $order]} {
    error "pairing synchronizer stages changed the flop count"
  }
  return $paired
}

# chain contents
set chains [dict create]
set clocks [dict create]
set core_order [pair_synchronizers [serpentine [domain_flops core_clk] $core_strip]]
set core_count [llength $core_order]
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  while {[string match *stage1_q* [[lindex $core_order $last] getName]]} {
    incr last
  }
  dict set chains $chain [lrange $core_order $first $last]
  dict set clocks $chain core_clk
  set first [expr {$last + 1}]
}
foreach lane $lanes {
  set chain [expr {$core_chains + $lane}]
  dict set chains $chain [pair_synchronizers [serpentine [domain_flops rx${lane}_clk] $lane_strip]]
  dict set clocks $chain rx${lane}_clk
}

# every scan flop in exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
dict for {chain flops} $chains {
  incr chained [llength $flops]
}
if {$chained != $scan_flops} {
  error "$chained flops in chains, but the design has $scan_flops scan flops"
}
dict for {chain flops} $chains {
  set last [$block findInst [[lindex $flops end] getName]]
  if {[string match *stage1_q* [$last getName]]} {
    error "chain $chain ends on the synchronizer stage [$last getName]"
  }
}

# port buffers
# The input buffer sits at its pin and the output buffer beside the last
# flop, so that no flop drives the long wire to the top edge.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
proc port_buffer {name x y} {
  global block buffer_master
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {port} {
  global block
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# stitch
dict for {chain flops} $chains {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  set in_buffer [port_buffer scan_in_buffer_$chain {*}[pin_location $in_port]]
  [$in_buffer findITerm A] connect [[$block findBTerm $in_port] getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm X] connect $previous

  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the output low until the chains exist: the tie cell goes.
  set out_net [[$block findBTerm $out_port] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "$out_port is driven by [$tie getName], not by a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set out_buffer [port_buffer scan_out_buffer_$chain {*}[[lindex $flops end] getLocation]]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
}

# chain list
set chain_file [open $results/scan_chains.txt w]
dict for {chain flops} $chains {
  puts $chain_file "chain $chain clock [dict get $clocks $chain] length [llength $flops] in scan_in\[$chain\] out scan_out\[$chain\]"
}
close $chain_file
puts "scan chains:"
dict for {chain flops} $chains {
  puts [format "  chain %2d  %-8s %5d flops, first %s, last %s" $chain [dict get $clocks $chain] \
    [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# scan wiring
# Chains and port nets are new loads, so slew and capacitance are repaired
# again before the cells are legalized.
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose

# With the chains stitched, no endpoint may be left open. The test inputs
# are held by the constraints for this check and freed again after it.
read_constraints $::env(SDC_FILE)
check_constraints
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
report_cell_count stitched
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_verilog $results/6_stitch.v
write_stage 6_stitch
