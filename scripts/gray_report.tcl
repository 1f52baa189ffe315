# the specification's limits in ns
set delay_limit 4.0
set spread_limit 1.0

# depth 16: four address bits and a lap bit
set pointer_bits 5
set lanes {0 1 2 3}

# A settings file may tighten the limits, never loosen them.
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  puts "settings: $::env(CHECK_SETTINGS)"
  set specified [list $delay_limit $spread_limit]
  source $::env(CHECK_SETTINGS)
  foreach value [list $delay_limit $spread_limit] bound $specified {
    if {$value > $bound} {
      error "settings loosen a limit ($value > $bound)"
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

# The lane clocks and the core clock are asynchronous, so every crossing
# path has clocks without a common period. Only the bounds below matter.
suppress_message STA 1010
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

# pointer flops and first synchronizer stages by name
# Flat names look like u_lane0.u_buffer.wr_gray_q[3] and
# u_lane0.u_buffer.u_wr_gray_sync.stage1_q[3], with a suffix from synthesis.
set launch_cells [dict create]
foreach cell [get_cells {*_gray_q*}] {
  if {[regexp {^(.*)\.(wr|rd)_gray_q\[(\d+)\]} [get_full_name $cell] -> prefix side bit]} {
    dict set launch_cells "$prefix $side" $bit $cell
  }
}
set capture_cells [dict create]
foreach cell [get_cells {*_gray_sync*stage1_q*}] {
  if {[regexp {^(.*)\.u_(wr|rd)_gray_sync\.stage1_q\[(\d+)\]} [get_full_name $cell] -> prefix side bit]} {
    dict set capture_cells "$prefix $side" $bit $cell
  }
}
puts "found [dict size $launch_cells] pointer buses and [dict size $capture_cells] synchronizer buses"

proc clock_pin {cell} {
  return [get_pins -of_objects $cell -filter "is_register_clock"]
}

proc data_pin {cell} {
  return [get_pins -of_objects $cell -filter "lib_pin_name==D"]
}

# The delay of a bit runs from the launch flop's clock pin to the first
# stage's D pin. The spread is checked on the arrivals at the D pins, and
# again on those arrivals less the capturing flop's own clock arrival, so
# that skew between the capturing clock pins counts too.
set failures 0
set rows [list]
set expected [list]
foreach lane $lanes {
  foreach side {wr rd} {
    lappend expected "u_lane$lane.u_buffer $side"
  }
}
foreach key $expected {
  lassign $key prefix side
  set bus "$prefix.${side}_gray_q"
  set problems [list]
  set delays [list]
  set pin_arrivals [list]
  set captured_arrivals [list]
  set worst_delay ""

  if {![dict exists $launch_cells $key] || ![dict exists $capture_cells $key]} {
    lappend problems "bus not found"
  } else {
    set launch_bits [lsort -integer [dict keys [dict get $launch_cells $key]]]
    set capture_bits [lsort -integer [dict keys [dict get $capture_cells $key]]]
    if {[llength $launch_bits] != $pointer_bits || [llength $capture_bits] != $pointer_bits} {
      lappend problems "[llength $launch_bits] pointer and [llength $capture_bits] synchronizer bits, expected $pointer_bits"
    }
    foreach bit $launch_bits {
      if {![dict exists $capture_cells $key $bit]} {
        lappend problems "bit $bit has no synchronizer"
        continue
      }
      set launch_clock [clock_pin [dict get $launch_cells $key $bit]]
      set capture_clock [clock_pin [dict get $capture_cells $key $bit]]
      set capture_data [data_pin [dict get $capture_cells $key $bit]]
      set ends [find_timing_paths -from $launch_clock -to $capture_data -path_delay max -unconstrained]
      if {[llength $ends] == 0} {
        lappend problems "bit $bit has no timing path"
        continue
      }
      set arrival [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      set delay [expr {$arrival - [get_property $launch_clock arrival_max_rise]}]
      lappend delays $delay
      lappend pin_arrivals $arrival
      lappend captured_arrivals [expr {$arrival - [get_property $capture_clock arrival_max_rise]}]
      if {$worst_delay eq "" || $delay > $worst_delay} {
        set worst_delay $delay
        set worst_name "$bus\[$bit\]"
      }
    }
  }

  if {[llength $delays]} {
    set delay_min [tcl::mathfunc::min {*}$delays]
    set delay_max [tcl::mathfunc::max {*}$delays]
    set pin_spread [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]
    set captured_spread [expr {[tcl::mathfunc::max {*}$captured_arrivals] - [tcl::mathfunc::min {*}$captured_arrivals]}]
    if {$delay_max > $delay_limit} {
      lappend problems "$worst_name delay over the limit"
    }
    if {$pin_spread > $spread_limit || $captured_spread > $spread_limit} {
      lappend problems "spread over the limit"
    }
    set figures [list [llength $delays] [format %.3f $delay_min] [format %.3f $delay_max] \
      [format %.3f $pin_spread] [format %.3f $captured_spread]]
  } else {
    set figures [list 0 - - - -]
  }
  if {[llength $problems]} {
    incr failures
    set result "FAIL: [join $problems {, }]"
  } else {
    set result pass
  }
  lappend rows [list $bus {*}$figures $result]
}

# report
set core_loads [llength [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]]
if {$core_loads > 8} {
  puts "note: core_clk drives $core_loads pins from its port, so the tree is not built and the spreads count unbuffered clock nets"
}
set format "%-28s %4s %9s %9s %9s %9s  %s"
puts ""
puts "Gray pointer buses at the $corner corner, times in ns"
puts "limits: delay $delay_limit, spread $spread_limit"
puts [format $format bus bits "min delay" "max delay" "spread D" "spread CK" result]
foreach row $rows {
  puts [format $format {*}$row]
}
puts ""
if {$failures} {
  puts "GRAY REPORT FAIL: $failures of [llength $expected] buses at the $corner corner"
  exit 1
}
puts "GRAY REPORT PASS: [llength $expected] buses at the $corner corner"
exit 0
