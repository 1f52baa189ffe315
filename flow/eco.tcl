# repair_design does not repair slew and capacitance on extracted
# parasitics (it falls back to wire-load models, EST-0027). Here the pins
# are read from the timing report on wires with ECO_MARGIN percent more
# capacitance than the slow corner's, each driver takes the next larger
# cell of its function, which doubles its capacitance limit on this kit,
# and an SRAM output gets a buffer beside it. Only the changed cells move,
# and only their nets are routed again.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner_report.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] room.tcl]

open_routed_stage 8_2_repair
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
read_spef -corner slow $results/8_2_repair_slow_margin.spef
read_spef -corner fast $results/8_2_repair_fast.spef
report_corners 8_3_before_eco_with_margin

# Pins over their slew or capacitance limit at any corner, from the
# report's table rows. A line of the report that does not parse stops the
# stage.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set pins [list]
  foreach line [split $text "\n"] {
    if {$line eq "" || [regexp {^max (slew|capacitance)$} $line]
        || [string match "Pin *" $line] || [string match "---*" $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "unparsed line in the electrical report: '$line'"
  }
  return [lsort -unique $pins]
}

# the pin that drives a pin's net (the pin itself for an output), found by
# its exact name
proc driver_of {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm isOutputSignal]} {
    return $iterm
  }
  set drivers [lmap term [[$iterm getNet] getITerms] {
    if {![$term isOutputSignal]} continue
    set term
  }]
  if {[llength $drivers] != 1} {
    error "net of $pin_name has [llength $drivers] cell drivers"
  }
  return [lindex $drivers 0]
}

# A buffer 20 um from an output pin, towards its loads, takes over the
# pin's loads. It serves SRAM outputs and the largest cells.
proc buffer_output {driver name} {
  lassign [$driver getAvgXY] found x y
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach term [[$driver getNet] getITerms] {
    if {$term eq $driver} continue
    lassign [$term getAvgXY] found load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
    incr loads
  }
  set dx [expr {$sum_x / $loads - $x}]
  set dy [expr {$sum_y / $loads - $y}]
  set length [expr {max(hypot($dx, $dy), 1.0)}]
  set step [expr {[ord::microns_to_dbu 20.0] / $length}]
  set buffer_x [ord::dbu_to_microns [expr {round($x + $dx * $step)}]]
  set buffer_y [ord::dbu_to_microns [expr {round($y + $dy * $step)}]]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$driver getNet] getName]] \
    -location [list $buffer_x $buffer_y] -buffer_name $name -net_name ${name}_net]
  return [sta::sta_to_db_inst $buffer]
}

# The next larger cell of the same function, or "" if none: the kit names
# cells <function>_<drive>, and the larger cell must have the same pins.
proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

proc next_size {master dont_use} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> base drive]} {
    error "cell [$master getName] has no drive strength in its name"
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other]
          || $other <= $drive || $name in $dont_use
          || [pin_names $candidate] ne [pin_names $master]} {
        continue
      }
      if {$best eq "" || $other < $best_drive} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

set violators [electrical_violators]
puts "pins over a limit: [llength $violators]"
set drivers [dict create]
foreach pin $violators {
  dict set drivers [driver_of $pin] $pin
}

# Setup is repaired after the electrical fixes by sizing drivers up in
# place, on the same margined parasitics: no buffer is added, so no net
# changes its pins, and only the resized cells' wires are routed again.
remove_fill
set before [net_signatures]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set sized [list]
set buffers 0
dict for {driver pin} $drivers {
  set inst [$driver getInst]
  set master [$inst getMaster]
  set larger ""
  if {![$master isBlock]} {
    set larger [next_size $master $dont_use]
  }
  if {$larger eq ""} {
    set buffer [buffer_output $driver eco_buffer_$buffers]
    puts "buffer [$inst getName]/[[$driver getMTerm] getName] by [$buffer getName] ($pin)"
    lappend sized $buffer
    incr buffers
    continue
  }
  puts "size [$inst getName]: [$master getName] -> [$larger getName] ($pin)"
  $inst swapMaster $larger
  lappend sized $inst
}

report_worst_slack -max -digits 3
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
report_worst_slack -max -digits 3
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]
      && [lsearch -exact $sized $inst] < 0} {
    puts "size for setup $name: [dict get $masters $name] -> [[$inst getMaster] getName]"
    lappend sized $inst
  }
}
puts "cells sized or added by the ECO: [llength $sized]"

# Cells that keep their place are locked while the changed ones are
# legalized, so that only these move.
set locked [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
make_room $sized $::env(DECAP_YIELD)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/8_3_congestion.rpt

remove_changed_wires $before
route_again $reports/8_3_eco_drc.rpt $reports/8_3_eco_antennas.rpt

write_stage 8_3_eco
