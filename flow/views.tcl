source [file join [file dirname [info script]] common.tcl]

set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF)
set view $::env(VIEW)
if {$view ni {abstract timing constraints constraints_read}} {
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
  write_abstract_lef $handoff/$design.lef
}

if {$view eq "timing"} {
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  read_corner $corner
  read_db $::env(VIEWS_DB)

  # parasitics
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set scale [dict get $capacitance_scale $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $handoff/${design}_$corner.spef
  read_spef $handoff/${design}_$corner.spef

  # write_timing_model counts an input's driving cell into every arc from
  # that input, and the chip's timing adds its own driver again. The views
  # are therefore written from the constraints without driving cells.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  report_checks -path_delay max -to [get_ports tx0_valid] -format full_clock_expanded -digits 3
  report_checks -path_delay min -to [get_ports tx0_valid] -digits 3
  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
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
