set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_fanout 8
set clock_buffer_count 0

proc clock_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clock_item {iterm} {
  return [list $iterm {*}[clock_location $iterm]]
}

# loads of a clock net, split into clock gates and leaf sinks
proc clock_loads {net} {
  global clock_gate_masters
  set gates [list]
  set leaves [list]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $clock_gate_masters} {
      lappend gates [clock_item $iterm]
    } else {
      lappend leaves [clock_item $iterm]
    }
  }
  return [list $gates $leaves]
}

# Items are split at the median of their wider extent into groups of at
# most the fanout, with group counts kept in proportion on both sides.
proc clock_groups {items {groups 0}} {
  global clock_fanout
  set count [llength $items]
  if {$groups == 0} {
    set groups [expr {($count + $clock_fanout - 1) / $clock_fanout}]
  }
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set low_groups [expr {$groups / 2}]
  set split [expr {int(round(double($count) * $low_groups / $groups))}]
  return [concat \
    [clock_groups [lrange $sorted 0 [expr {$split - 1}]] $low_groups] \
    [clock_groups [lrange $sorted $split end] [expr {$groups - $low_groups}]]]
}

proc clock_centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# A buffer at (x, y) in dbu takes over the given loads, which must share
# one net. Its input stays on that net.
proc clock_buffer {master_name prefix x y items {type CLOCK}} {
  global clock_buffer_count
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [[lindex $items 0 0] getNet]
  foreach item $items {
    if {[[lindex $item 0] getNet] ne $net} {
      error "clock loads of $prefix are not on one net"
    }
  }
  set name [format "%s_%d" $prefix $clock_buffer_count]
  incr clock_buffer_count
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType $type
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return [list [$inst findITerm A] $x $y]
}

# one level of buffers over groups of items
proc clock_level {items master prefix {type CLOCK}} {
  set inputs [list]
  foreach group [clock_groups $items] {
    lappend inputs [clock_buffer $master $prefix {*}[clock_centroid $group] $group $type]
  }
  return $inputs
}

# A clock gate is too weak for the wire to its flops, so a buffer beside
# it drives the leaf buffers. Ungated sinks get three buffer levels, so
# that a gate and the upper ungated buffer stand at the same depth.
proc clock_gate_level {gates prefix} {
  global clock_fanout
  foreach gate $gates {
    set gate_inst [[lindex $gate 0] getInst]
    set gated_net [[$gate_inst findITerm GCLK] getNet]
    $gated_net setSigType CLOCK
    lassign [clock_loads $gated_net] nested leaves
    if {[llength $nested]} {
      error "clock gate [$gate_inst getName] drives another clock gate"
    }
    if {[llength $leaves] == 0} {
      continue
    }
    set lower [clock_level $leaves sg13g2_buf_8 ${prefix}_gated]
    if {[llength $lower] > $clock_fanout} {
      error "clock gate [$gate_inst getName] has [llength $leaves] sinks, more than two levels take"
    }
    set output [clock_location [$gate_inst findITerm GCLK]]
    clock_buffer sg13g2_buf_16 ${prefix}_gate_driver {*}$output $lower
  }
}

proc clock_leaf_levels {leaves prefix} {
  set lower [clock_level $leaves sg13g2_buf_8 ${prefix}_leaf]
  set middle [clock_level $lower sg13g2_buf_16 ${prefix}_middle]
  return [clock_level $middle sg13g2_buf_16 ${prefix}_upper]
}

# upper levels until one driver can take every item
proc clock_top_levels {items prefix} {
  global clock_fanout
  set level 0
  while {[llength $items] > $clock_fanout} {
    set items [clock_level $items sg13g2_buf_16 ${prefix}_level$level]
    incr level
  }
  return $items
}

proc clock_port_location {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# point moved inside the core by a distance in um, towards (x, y)
proc clock_inside {location target distance} {
  lassign $location x y
  lassign $target tx ty
  set length [expr {hypot($tx - $x, $ty - $y)}]
  set step [ord::microns_to_dbu $distance]
  if {$length <= $step} {
    return $target
  }
  return [list [expr {round($x + ($tx - $x) * $step / $length)}] [expr {round($y + ($ty - $y) * $step / $length)}]]
}

proc clock_sink_count {} {
  set count 0
  foreach clock [all_clocks] {
    incr count [llength [all_registers -clock [get_name $clock] -clock_pins]]
  }
  return $count
}

# shallow tree of a lane clock: gates and two ungated levels, upper
# levels as needed, and one root buffer beside the clock pin
proc build_lane_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  lassign [clock_loads $net] gates leaves
  set prefix ctree_$port
  clock_gate_level $gates $prefix
  set items [concat $gates [clock_leaf_levels $leaves $prefix]]
  set items [clock_top_levels $items $prefix]
  set pin [clock_port_location $port]
  set root [clock_inside $pin [clock_centroid $items] 30]
  clock_buffer sg13g2_buf_16 ${prefix}_root {*}$root $items
  puts [format "%s: %d gates, %d ungated sinks" $port [llength $gates] [llength $leaves]]
}

# registers and memories below a clock buffer
proc clock_subtree_sinks {inst} {
  global clock_gate_masters
  set sinks [list]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master] || $master in $clock_gate_masters} {
        lappend sinks {*}[clock_subtree_sinks $load]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc clock_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Branches whose sinks are clocked early get buffers at their inputs, one
# at a time, until the middle of their arrivals is within half a buffer
# of the latest branch before balancing. The target stays fixed, because
# an overshoot would otherwise raise it round by round. Parasitics are
# estimated from placement.
proc clock_balance {clock heads {rounds 8} {tolerance 0.07}} {
  set sinks [dict create]
  foreach head $heads {
    dict set sinks $head [clock_subtree_sinks [[lindex $head 0] getInst]]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [clock_arrivals $clock]
    set middles [dict create]
    foreach head $heads {
      set values [lmap iterm [dict get $sinks $head] {dict get $arrivals $iterm}]
      dict set middles $head [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $middles]]
    }
    set padded 0
    foreach head $heads {
      if {$target - [dict get $middles $head] > $tolerance} {
        set inst [[lindex $head 0] getInst]
        lassign [$inst getLocation] x y
        clock_buffer sg13g2_buf_16 ctree_[get_name $clock]_pad $x $y [list $head]
        incr padded
      }
    }
    set all [dict values $arrivals]
    puts [format "%s balance round %d: arrivals %.3f to %.3f ns, %d branches padded" \
      [get_name $clock] $round [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $padded]
    if {$padded == 0} {
      break
    }
  }
}

# Nets that reach more than the given number of asynchronous reset pins.
# They are left to a tree by location, since repair strings them as chains
# of small buffers that miss recovery. Tie nets of flops without a reset
# are left to the tie repair.
proc reset_nets {threshold} {
  set nets [list]
  foreach net [[ord::get_db_block] getNets] {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    set resets 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {$resets > $threshold} {
      lappend nets $net
    }
  }
  return $nets
}

# buffer tree over every load of a net, down to one buffer at the driver
proc build_reset_tree {net} {
  set items [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [clock_item $iterm]
    }
  }
  set count [llength $items]
  set items [clock_level $items sg13g2_buf_4 rtree_leaf SIGNAL]
  set level 0
  while {[llength $items] > 1} {
    set items [clock_level $items sg13g2_buf_8 rtree_level$level SIGNAL]
    incr level
  }
  puts "reset tree of [$net getName]: $count loads, [expr {$level + 1}] buffer levels"
}
