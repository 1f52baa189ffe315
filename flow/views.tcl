source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF)
set view $::env(VIEW)
if {$view ni {abstract parasitics timing register_port constraints constraints_read}} {
  error "unknown view $view"
}
file mkdir $handoff

# Sign-off times the slow corner with 12% more wire capacitance than the
# kit's extraction rules give and the fast corner with 12% less, so the
# views are extracted the same way.
set corner_libraries [dict create \
  slow_1p08V_125C $::env(ADDITIONAL_SLOW_LIBS) \
  typ_1p20V_25C $::env(ADDITIONAL_TYP_LIBS) \
  fast_1p32V_m40C $::env(ADDITIONAL_FAST_LIBS)]
set capacitance_scale [dict create slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88]

proc read_corner {corner} {
  global platform_dir corner_libraries
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
  foreach lib [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

if {$view eq "abstract"} {
  read_db $::env(VIEWS_DB)
  write_verilog -remove_cells $::env(FILL_CELLS) $handoff/$design.v

  # The database keeps the notch as obstructions on every layer, TopMetal2
  # included, and write_abstract_lef copies them, so the chip could place
  # nothing in the notch. In this session only, the die is set to its
  # bounding box, which removes them, and the L is drawn again on the
  # overlap layer and on every layer that the block uses.
  set block [ord::get_db_block]
  set notches [list]
  foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} {
      set box [$obstruction getBBox]
      set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$notch ni $notches} {
        lappend notches $notch
      }
    }
  }
  if {[llength $notches] != 1} {
    error "expected one notch in the die outline, found [llength $notches]"
  }
  lassign [lindex $notches 0] notch_x0 notch_y0 notch_x1 notch_y1
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
  $block setDieArea [odb::new_Rect $die_x0 $die_y0 $die_x1 $die_y1]

  set outline [list]
  if {$notch_y0 > $die_y0} {
    lappend outline [list $die_x0 $die_y0 $die_x1 $notch_y0]
  }
  if {$notch_y1 < $die_y1} {
    lappend outline [list $die_x0 $notch_y1 $die_x1 $die_y1]
  }
  if {$notch_x0 > $die_x0} {
    lappend outline [list $die_x0 $notch_y0 $notch_x0 $notch_y1]
  }
  if {$notch_x1 < $die_x1} {
    lappend outline [list $notch_x1 $notch_y0 $die_x1 $notch_y1]
  }

  # TopMetal2, the top routing layer, is left to the chip.
  set tech [ord::get_db_tech]
  set top_level 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }
  foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type eq "OVERLAP" || ($type eq "ROUTING" && [$layer getRoutingLevel] < $top_level)} {
      foreach box $outline {
        odb::dbObstruction_create $block $layer {*}$box
      }
      puts "abstract: [$layer getName] covered over the L"
    }
  }
  write_abstract_lef $handoff/$design.lef.tmp

  # antenna figures of the masters
  # The Tcl interface of dbMTerm returns no gate or diffusion areas, so the
  # masters are written as LEF by the database and read back.
  set master_antennas [dict create]
  foreach library [[ord::get_db] getLibs] {
    close [file tempfile path .lef]
    odb::write_macro_lef $library $path
    set channel [open $path]
    set master ""
    set pin ""
    set oxide 1
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set oxide 1
      } elseif {[regexp {^\s*ANTENNAMODEL\s+OXIDE(\d+)} $line -> oxide]} {
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([\d.eE+-]+)} $line -> kind area]} {
        if {$kind eq "GATE" && $oxide != 1} {
          continue
        }
        set key [list $master $pin $kind]
        if {![dict exists $master_antennas $key] || $area > [dict get $master_antennas $key]} {
          dict set master_antennas $key $area
        }
      }
    }
    close $channel
    file delete $path
  }

  # antenna figures of the pins
  # Each pin takes the sum over every instance pin on its net, diodes and
  # drivers included. An input without a gate behind it is an error.
  set pin_antennas [dict create]
  set input_gates [list]
  foreach bterm [$block getBTerms] {
    set direction [$bterm getIoType]
    if {[$bterm getSigType] in {POWER GROUND} || $direction ni {INPUT OUTPUT}} {
      continue
    }
    set gate 0.0
    set diffusion 0.0
    set net [$bterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $master_antennas [list $master $pin GATE]]} {
          set gate [expr {$gate + [dict get $master_antennas [list $master $pin GATE]]}]
        }
        if {[dict exists $master_antennas [list $master $pin DIFF]]} {
          set diffusion [expr {$diffusion + [dict get $master_antennas [list $master $pin DIFF]]}]
        }
      }
    }
    set name [$bterm getName]
    if {$direction eq "INPUT"} {
      if {$gate <= 0} {
        error "input $name reaches no gate with antenna data"
      }
      lappend input_gates $gate
    }
    if {$direction eq "OUTPUT" && $diffusion <= 0} {
      error "output $name has no driver with antenna data"
    }
    set lines [list]
    if {$direction eq "INPUT" || $gate > 0} {
      lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    dict set pin_antennas $name $lines
  }
  puts [format "abstract: antenna figures for %d pins, %d inputs with gate areas of %.4f to %.4f um2" \
    [dict size $pin_antennas] [llength $input_gates] \
    [tcl::mathfunc::min {*}$input_gates] [tcl::mathfunc::max {*}$input_gates]]

  # symmetry and antenna figures into the abstract
  # The chip may place a copy mirrored about either axis or both, which
  # keeps every layer's routing direction. A turn by 90 degrees does not,
  # so it is not offered.
  set channel [open $handoff/$design.lef.tmp]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set text ""
  set pin ""
  foreach line $lines {
    append text $line "\n"
    if {[regexp {^\s*SIZE\s} $line]} {
      append text "  SYMMETRY X Y ;\n"
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $pin_antennas $pin]} {
      append text [join [dict get $pin_antennas $pin] "\n"] "\n"
      dict unset pin_antennas $pin
    }
  }
  if {[dict size $pin_antennas]} {
    error "abstract has no signal pin for [join [dict keys $pin_antennas]]"
  }
  set channel [open $handoff/$design.lef.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $handoff/$design.lef.tmp $handoff/$design.lef
}

if {$view eq "parasitics"} {
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  read_corner $corner
  read_db $::env(VIEWS_DB)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set scale [dict get $capacitance_scale $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $handoff/${design}_$corner.spef.tmp
  file rename -force $handoff/${design}_$corner.spef.tmp $handoff/${design}_$corner.spef
}

if {$view eq "timing"} {
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  read_corner $corner
  read_db $::env(VIEWS_DB)
  read_spef $handoff/${design}_$corner.spef

  # write_timing_model counts an input's driving cell into every arc from
  # that input, and the chip's timing adds its own driver again. The views
  # are therefore written from the constraints without driving cells.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  report_checks -path_delay max -to [get_ports tx0_valid] -format full_clock_expanded -digits 3
  report_checks -path_delay min -to [get_ports tx0_valid] -digits 3
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $handoff/${design}_${mode}_$corner.lib
}

# The register port is unclocked, and the set_max_delay bounds on its
# paths have no place in the Liberty views, so its paths are reported as
# sign-off times them, with the constraints' driving cells and loads.
if {$view eq "register_port"} {
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  read_corner $corner
  read_db $::env(VIEWS_DB)
  read_spef $handoff/${design}_$corner.spef
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc

  # worst path of each port bit
  # Input paths start at the pin, output paths at the clock pin of the
  # flop, since the bounds ignore clock latency.
  set register_ports [dict create \
    input {reg_req reg_write reg_addr* reg_wdata*} \
    output {reg_ack reg_rdata*}]
  set rows [list]
  dict for {direction patterns} $register_ports {
    set ports [list]
    foreach pattern $patterns {
      set matched [get_ports -quiet $pattern]
      if {![llength $matched]} {
        error "no register port matches $pattern"
      }
      lappend ports {*}[lmap port $matched {get_full_name $port}]
    }
    foreach port [lsort -dictionary $ports] {
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set worst ""
      foreach end [find_timing_paths $side [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
        if {![$end is_path_delay]} {
          continue
        }
        if {$direction eq "input"} {
          set start [get_property [lindex [get_property $end points] 0] arrival]
          set flop [get_full_name [get_property $end endpoint]]
        } else {
          set start [expr {1e9 * [$end source_clk_latency]}]
          set flop [get_full_name [get_property $end startpoint]]
        }
        set delay [expr {1e9 * [$end data_arrival_time] - $start}]
        if {$worst eq "" || $delay > [lindex $worst 1]} {
          set setup [expr {1e9 * [$end margin]}]
          set limit [expr {1e9 * [$end data_required_time] + $setup}]
          set worst [list [regsub {/[^/]+$} $flop {}] $delay $setup $limit [expr {1e9 * [$end slack]}]]
        }
      }
      if {$worst eq ""} {
        error "$port has no path under a set_max_delay bound"
      }
      lappend rows [list $port $direction {*}$worst]
    }
  }

  # report
  set text "register port at $corner in mode func, with ${design}_$corner.spef\n"
  append text "Inputs count from the pin, driven by the constraints' driving cell, whose own delay is included.\n"
  append text "Outputs count from the clock pin of the flop, with the constraints' load on the pin.\n"
  append text "Limit is the set_max_delay bound, and the slack allows for the flop's setup time.\n\n"
  set width [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 2]}]]
  set columns "%-14s %-9s %-${width}s %9s %9s %9s %9s\n"
  append text [format $columns port direction flop delay_ns setup_ns limit_ns slack_ns]
  set worst [dict create]
  foreach row $rows {
    lassign $row port direction flop delay setup limit slack
    append text [format $columns $port $direction $flop \
      [format %.3f $delay] [format %.3f $setup] [format %.3f $limit] [format %.3f $slack]]
    set name [regsub {\[\d+\]$} $port {}]
    if {![dict exists $worst $name] || $delay > [lindex [dict get $worst $name] 1]} {
      dict set worst $name [list $port $delay $limit $slack]
    }
  }
  append text "\nworst bit of each port\n"
  set columns "%-14s %-14s %9s %9s %9s\n"
  append text [format $columns port bit delay_ns limit_ns slack_ns]
  dict for {name figures} $worst {
    lassign $figures port delay limit slack
    append text [format $columns $name $port [format %.3f $delay] [format %.3f $limit] [format %.3f $slack]]
  }
  set output $handoff/${design}_register_port_$corner.rpt
  set channel [open $output.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $output.tmp $output
  puts $text
}

# Each mode's constraints become one file. Port budgets count from a
# register at the mean clock arrival, which the constraints find on the
# routed block. The register chosen at all three corners is written into
# the file, so that it needs nothing outside it.
if {$view eq "constraints"} {
  set mode $::env(VIEW_MODE)
  set corners $::env(VIEW_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    read_corner $corner
  }
  read_db $::env(VIEWS_DB)
  foreach corner $corners {
    read_spef -corner $corner $handoff/${design}_$corner.spef
  }
  set ::clock_tree_built 1
  set sdc constraints/$mode.sdc
  read_constraints $sdc

  set reference_pins [list]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set position [lsearch -exact $words -reference_pin]
    if {$position < 0} {
      error "no reference register found for $name"
    }
    set pin [get_full_name [lindex $words [expr {$position + 1}]]]
    if {[llength [get_pins $pin]] != 1} {
      error "reference pin $pin of $name is not found by name"
    }
    lappend reference_pins $name $pin
    puts "constraints: $name counts from $pin"
  }

  set table "# registers at the mean clock arrival\n"
  append table "proc at_mean_arrival {clock} \{\n  set reference_pins \{\n"
  foreach {name pin} $reference_pins {
    append table "    $name [list $pin]\n"
  }
  append table "  \}\n  return \[list -clock \$clock -reference_pin \[get_pins \[dict get \$reference_pins \$clock\]\]\]\n\}\n"

  proc inline_constraints {path table} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    set text ""
    foreach line $lines {
      if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
        append text [string trimright [inline_constraints [file join [file dirname $path] $name] $table] "\n"] "\n\n"
      } elseif {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        append text $table
      } elseif {[regexp {^\s*source\s} $line]} {
        error "$path: cannot inline '$line'"
      } else {
        append text $line "\n"
      }
    }
    return $text
  }

  set text "# the block is routed, so its clocks are propagated\nset ::clock_tree_built 1\n\n"
  append text [string trimright [inline_constraints $sdc $table] "\n"] "\n"
  regsub -all {\n{3,}} $text "\n\n" text
  set output $handoff/${design}_$mode.sdc
  set channel [open $output.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $output.tmp $output
}

# The written file is read back in a fresh session, as the chip team will.
if {$view eq "constraints_read"} {
  set corner [lindex $::env(VIEW_CORNERS) 0]
  define_corners $corner
  read_corner $corner
  read_db $::env(VIEWS_DB)
  read_constraints $handoff/${design}_$::env(VIEW_MODE).sdc
  check_constraints
}
