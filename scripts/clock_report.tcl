# the specification's limits in ns: insertion delay, skew
set limits {
  core_clk {2.7 0.6}
  rx0_clk  {2.7 0.5}
  rx1_clk  {2.7 0.5}
  rx2_clk  {2.7 0.5}
  rx3_clk  {2.7 0.5}
}

# A settings file may tighten the limits, never loosen them.
set specified $limits
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  puts "settings: $::env(CHECK_SETTINGS)"
  source $::env(CHECK_SETTINGS)
  dict for {clock pair} $limits {
    foreach value $pair bound [dict get $specified $clock] {
      if {$value > $bound} {
        error "settings loosen the limit of $clock ($value > $bound)"
      }
    }
  }
}

set database $::env(CHECK_DB)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner (slow or fast)"
  }
}

# one corner per session
foreach library [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib] {
  puts "liberty: $library"
  read_liberty $library
}
puts "database: $database"
read_db $database
set ::clock_tree_built 1
puts "constraints: $sdc"
read_sdc $sdc

# parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  puts "parasitics: $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  puts "parasitics: estimated from placement"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      puts "note: the database is routed, but its wires are not extracted (give CHECK_SPEF)"
      break
    }
  }
}

# Sinks are the clock pins of flops, latches and SRAMs. Clock gates pass
# the clock on, so they are not sinks. Arrivals are late rising arrivals
# with the constraints' derates, taken from the clock port.
set block [ord::get_db_block]
set failures 0
set rows [list]
set extremes [list]
set group_rows [list]
foreach clock [dict keys $limits] {
  lassign [dict get $limits $clock] insertion_limit skew_limit
  set sinks [all_registers -clock $clock -clock_pins]
  set memory_sinks 0
  set earliest ""
  set latest ""
  set groups [dict create]
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    set group [lindex [split [get_full_name $pin] .] 0]
    if {[string first . [get_full_name $pin]] < 0} {
      set group top
    }
    dict lappend groups $group $arrival
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      incr memory_sinks
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
  }

  set problems [list]
  if {![get_property [get_clocks $clock] is_propagated]} {
    lappend problems "ideal clock"
  }
  set port_loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
  if {$port_loads > 8} {
    lappend problems "no tree: the port drives $port_loads pins"
  }
  if {[llength $sinks] == 0} {
    lappend problems "no sinks"
    set row [list $clock [llength $sinks] $memory_sinks - - - $insertion_limit $skew_limit]
  } else {
    set skew [expr {$latest - $earliest}]
    if {$latest > $insertion_limit} {
      lappend problems "insertion delay over the limit"
    }
    if {$skew > $skew_limit} {
      lappend problems "skew over the limit"
    }
    set row [list $clock [llength $sinks] $memory_sinks \
      [format %.3f $earliest] [format %.3f $latest] [format %.3f $skew] $insertion_limit $skew_limit]
    lappend extremes "$clock earliest $earliest_pin [format %.3f $earliest]"
    lappend extremes "$clock latest $latest_pin [format %.3f $latest]"
    dict for {group arrivals} $groups {
      set sorted [lsort -real $arrivals]
      set total 0.0
      foreach arrival $sorted {
        set total [expr {$total + $arrival}]
      }
      lappend group_rows [list $clock $group [llength $sorted] [format %.3f [lindex $sorted 0]] \
        [format %.3f [expr {$total / [llength $sorted]}]] [format %.3f [lindex $sorted end]]]
    }
  }
  if {[llength $problems]} {
    incr failures
    lappend row "FAIL: [join $problems {, }]"
  } else {
    lappend row pass
  }
  lappend rows $row
}

# report
set format "%-9s %7s %6s %9s %9s %7s %9s %7s  %s"
puts ""
puts "clock trees at the $corner corner, times in ns"
puts [format $format clock sinks sram earliest insertion skew "max ins" "max sk" result]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
foreach line $extremes {
  puts $line
}

# sink groups by top-level instance, earliest first
puts ""
puts "sink groups, times in ns"
set group_format "%-9s %-22s %6s %8s %8s %8s"
puts [format $group_format clock group sinks earliest mean latest]
foreach row [lsort -index 3 -real [lsort -index 0 $group_rows]] {
  puts [format $group_format {*}$row]
}
puts ""
if {$failures} {
  puts "CLOCK REPORT FAIL: $failures of [dict size $limits] clocks at the $corner corner"
  exit 1
}
puts "CLOCK REPORT PASS: [dict size $limits] clocks at the $corner corner"
exit 0
