source [file join [file dirname [info script]] .. flow common.tcl]

read_kit
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# a bad input from tests/cases, applied to the design or the settings
if {[info exists ::env(FLOORPLAN_CASE)] && $::env(FLOORPLAN_CASE) ne ""} {
  puts "applying $::env(FLOORPLAN_CASE)"
  source $::env(FLOORPLAN_CASE)
}

# A target that the design misses for now stands in signoff/pending under
# its key, is printed and does not fail the check.
set pending [list]
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(floorplan_\w+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

set failures 0
set pending_failures 0
proc fail {key message} {
  global failures pending_failures pending
  if {$key in $pending} {
    puts "PENDING $key: $message"
    incr pending_failures
  } else {
    puts "FAIL $key: $message"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# L-shaped core
# The rows of the lower part start at the notch, so the lowest row gives the
# notch's width and the lowest row at the left edge its height.
set core [$block getCoreArea]
set notch_right [$core xMax]
set notch_top [$core yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [$core yMin] && [$box xMin] < $notch_right} {
    set notch_right [$box xMin]
  }
  if {[$box xMin] == [$core xMin] && [$box yMin] < $notch_top} {
    set notch_top [$box yMin]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] \
  - [microns [expr {$notch_right - [$core xMin]}]] * [microns [expr {$notch_top - [$core yMin]}]]}]

# utilization over the L
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set lowest [expr {$::env(TARGET_UTILIZATION) - $::env(UTILIZATION_TOLERANCE)}]
set highest [expr {$::env(TARGET_UTILIZATION) + $::env(UTILIZATION_TOLERANCE)}]
puts [format "utilization over the L: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), band %s to %s%%" \
  $utilization $cell_area $macro_area $core_area $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  fail floorplan_utilization [format "utilization %.1f%% is outside %s to %s%%" $utilization $lowest $highest]
}

# memory column
# Each pair has its mirrored lower strip below its upper strip, and the
# column stands at the planned x.
set column_x [expr {$::env(SRAM_X)}]
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_banks(\d)\.u_sram_(low|high)\.} $name -> pair strip]} {
    fail floorplan_macros "memory $name belongs to no bank pair"
    continue
  }
  dict set srams $pair $strip $inst
  set expected [expr {$strip eq "low" ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail floorplan_macros "memory $name is [$inst getOrient], expected $expected"
  }
  set x [microns [[$inst getBBox] xMin]]
  if {abs($x - $column_x) > 1.0} {
    fail floorplan_macros [format "memory %s stands at x %.2f, expected %.2f" $name $x $column_x]
  }
}
if {[dict size $srams] != 4} {
  fail floorplan_macros "found [dict size $srams] bank pairs, expected 4"
}
set previous_bottom ""
for {set pair 0} {$pair < 4} {incr pair} {
  if {![dict exists $srams $pair low] || ![dict exists $srams $pair high]} {
    fail floorplan_macros "bank pair $pair is incomplete"
    continue
  }
  set low [[dict get $srams $pair low] getBBox]
  set high [[dict get $srams $pair high] getBBox]
  if {[$high yMin] <= [$low yMax]} {
    fail floorplan_macros "bank pair $pair: the upper strip is not above the lower one"
  }
  if {$previous_bottom ne "" && [$high yMax] >= $previous_bottom} {
    fail floorplan_macros "bank pair $pair is not below pair [expr {$pair - 1}]"
  }
  set previous_bottom [$low yMin]
}

# keep-outs: no standard cell in the notch, in a memory halo or between pairs
set keepouts [list [list notch [$core xMin] [$core yMin] $notch_right $notch_top]]
set halo [ord::microns_to_dbu $::env(SRAM_HALO)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list "halo of [$inst getName]" \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout label x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {$intruders < 10} {
        fail floorplan_keepouts "cell [$inst getName] lies in the $label"
      }
      incr intruders
    }
  }
}
puts "keep-outs: [llength $keepouts] areas, $intruders cells inside"
if {$intruders >= 10} {
  fail floorplan_keepouts "$intruders cells in keep-out areas in all"
}

# pin sides
# Each port group has its edge and layer. Lanes lie on the notch's inner
# edges, outputs on the right edge and the rest on the top edge.
set die [$block getDieArea]
set notch_x [ord::microns_to_dbu $::env(NOTCH_WIDTH)]
set notch_y [ord::microns_to_dbu $::env(NOTCH_HEIGHT)]

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return ""
}

proc port_group {pattern} {
  set names [list]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# edge: top_of_notch, right_of_notch, right, top
proc check_edge {group names edge} {
  global die notch_x notch_y
  set positions [list]
  foreach name $names {
    set pin [pin_box $name]
    if {$pin eq ""} {
      fail floorplan_pins "$group: port $name has no pin"
      continue
    }
    lassign $pin layer x y x0 y0 x1 y1
    switch $edge {
      top_of_notch {
        set on_edge [expr {$y0 == $notch_y && $x1 <= $notch_x}]
        set expected_layer Metal2
        set along $x
      }
      right_of_notch {
        set on_edge [expr {$x0 == $notch_x && $y1 <= $notch_y}]
        set expected_layer Metal3
        set along $y
      }
      right {
        set on_edge [expr {$x1 == [$die xMax]}]
        set expected_layer Metal3
        set along $y
      }
      top {
        set on_edge [expr {$y1 == [$die yMax]}]
        set expected_layer Metal2
        set along $x
      }
    }
    if {!$on_edge} {
      fail floorplan_pins "$group: port $name is not on the $edge edge"
    }
    if {$layer ne $expected_layer} {
      fail floorplan_pins "$group: port $name is on $layer, expected $expected_layer"
    }
    lappend positions $along
  }
  if {![llength $positions]} {
    return {0 0}
  }
  return [list [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

foreach lane {0 1 2 3} {
  set edge [expr {$lane < 2 ? "top_of_notch" : "right_of_notch"}]
  set span($lane) [check_edge "lane $lane" [concat [port_group rx${lane}_*]] $edge]
  lassign $span($lane) first last
  set clock [pin_box rx${lane}_clk]
  if {$clock ne ""} {
    set along [expr {$lane < 2 ? [lindex $clock 1] : [lindex $clock 2]}]
    set middle [expr {($first + $last) / 2.0}]
    if {abs($along - $middle) > 0.1 * ($last - $first)} {
      fail floorplan_pins "lane $lane: rx${lane}_clk is not in the middle of its lane's pins"
    }
  }
}
if {[lindex $span(0) 1] >= [lindex $span(1) 0]} {
  fail floorplan_pins "lane 0 pins are not left of lane 1 pins"
}
if {[lindex $span(2) 0] <= [lindex $span(3) 1]} {
  fail floorplan_pins "lane 2 pins are not above lane 3 pins"
}

set previous_low ""
set outputs_low ""
set outputs_high ""
foreach output {0 1 2 3} {
  lassign [check_edge "output $output" [port_group tx${output}_*] right] low high
  if {$previous_low ne "" && $high >= $previous_low} {
    fail floorplan_pins "output $output pins are not below output [expr {$output - 1}] pins"
  }
  if {$output == 0} {
    set outputs_high $high
  }
  set previous_low $low
  set outputs_low $low
}
set outputs_middle [expr {($outputs_low + $outputs_high) / 2.0}]
if {abs($outputs_middle - ([$die yMin] + [$die yMax]) / 2.0) > 0.1 * [$die dy]} {
  fail floorplan_pins "output pins are not in the middle of the right edge"
}

set top_ports [concat core_clk core_rst_n [port_group reg_*] test_mode scan_en [port_group scan_*]]
check_edge "core and register port" $top_ports top
set clock [pin_box core_clk]
if {$clock ne ""} {
  set column_west [ord::microns_to_dbu $::env(SRAM_X)]
  if {abs([lindex $clock 1] - $column_west) > [ord::microns_to_dbu 50]} {
    fail floorplan_pins "core_clk is not above the memory column's west side"
  }
}

# scan flops
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_df} [$master getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail floorplan_scan "$plain_flops flops are not scan flops"
}

# routing layers
# Signals use Metal1 to Metal5, the grid Metal5 and TopMetal1, and TopMetal2
# is left to the chip. Routed wires are held to Metal5 by sign-off's routing
# check, so only settings, guides, pins and supply shapes are read here.
set tech [ord::get_db_tech]
set signal_levels [list]
foreach layer_name $::env(SIGNAL_LAYERS) {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    fail floorplan_layers "signal layer $layer_name does not exist"
    continue
  }
  lappend signal_levels [$layer getRoutingLevel]
}
set highest_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach level $signal_levels {
  if {$level < 1 || $level > $highest_signal} {
    fail floorplan_layers "signal layers $::env(SIGNAL_LAYERS) reach beyond Metal1 to Metal5"
    break
  }
}
foreach net [$block getNets] {
  set supply [$net isSpecial]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        fail floorplan_layers "net [$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
  if {!$supply} {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] > $highest_signal} {
        fail floorplan_layers "signal net [$net getName] has a route guide on [$layer getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set pin [pin_box [$bterm getName]]
  if {$pin eq ""} {
    continue
  }
  set level [[$tech findLayer [lindex $pin 0]] getRoutingLevel]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply && $level > $highest_signal} {
    fail floorplan_layers "port [$bterm getName] is on [lindex $pin 0]"
  }
  if {[lindex $pin 0] eq "TopMetal2"} {
    fail floorplan_layers "port [$bterm getName] is on TopMetal2"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed, $pending_failures pending"
