set database $::env(CHECK_DB)
if {![info exists ::env(CHECK_BAND)] || [llength $::env(CHECK_BAND)] != 2} {
  error "CHECK_BAND must give the lowest and highest utilization in percent"
}
lassign $::env(CHECK_BAND) band_low band_high

puts "database: $database"
read_db $database
set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# area and bounding box of an odb polygon, in um
proc polygon_figures {polygon} {
  set points [$polygon getPoints]
  set count [$points size]
  set twice_area 0.0
  set xs [list]
  set ys [list]
  for {set index 0} {$index < $count} {incr index} {
    set point [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice_area [expr {$twice_area + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
    lappend xs [$point getX]
    lappend ys [$point getY]
  }
  set area [expr {abs($twice_area) / 2.0 / [ord::microns_to_dbu 1] / [ord::microns_to_dbu 1]}]
  set width [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [list $width $height $area]
}

# outlines
lassign [polygon_figures [$block getDieAreaPolygon]] die_width die_height die_area
lassign [polygon_figures [$block getCoreAreaPolygon]] core_width core_height core_area
set core_box_area [expr {$core_width * $core_height}]
set core_source "core polygon"

# area of a rectangle within the core box, in um2, where it covers exactly
# one corner of the box, and 0 otherwise
proc corner_overlap {core x0 y0 x1 y1} {
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return 0.0
  }
  set on_left [expr {$x0 == [$core xMin]}]
  set on_right [expr {$x1 == [$core xMax]}]
  set on_bottom [expr {$y0 == [$core yMin]}]
  set on_top [expr {$y1 == [$core yMax]}]
  if {($on_left + $on_right) != 1 || ($on_bottom + $on_top) != 1} {
    return 0.0
  }
  return [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
}

# Where the core is a plain rectangle, the notch is a hard placement
# blockage over one corner of the core box. OpenROAD places such a blockage
# itself under the missing corner of a polygon die.
if {abs($core_box_area - $core_area) < 1.0} {
  set core [$block getCoreArea]
  set notch_area 0.0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set notch_area [expr {$notch_area + [corner_overlap $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    }
  }
  set core_source "core box minus the corner blockage"

  if {$notch_area == 0.0} {
    puts "L UTILIZATION FAIL: the core is a plain rectangle and no blockage cuts a notch from it"
    exit 1
  }
  set core_area [expr {$core_area - $notch_area}]
}

# Fill and decap cells (class CORE SPACER) are left out. Every other
# placed standard cell counts, and each SRAM counts with its full outline.
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set spacer_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    incr spacer_count
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# report
puts [format "die:   bounding box %.2f x %.2f um (%.0f um2), outline area %.0f um2" \
  $die_width $die_height [expr {$die_width * $die_height}] $die_area]
puts [format "core:  bounding box %.2f x %.2f um (%.0f um2), L area %.0f um2 (%s)" \
  $core_width $core_height $core_box_area $core_area $core_source]
puts [format "cells: %d standard cells %.0f um2, %d macros %.0f um2, %d fill cells left out" \
  $cell_count $cell_area $macro_count $macro_area $spacer_count]
puts [format "utilization over the L: %.2f %% (band %s to %s %%)" $utilization $band_low $band_high]

if {$unplaced} {
  puts "L UTILIZATION FAIL: $unplaced cells are not placed"
  exit 1
}
if {$utilization < $band_low || $utilization > $band_high} {
  puts [format "L UTILIZATION FAIL: %.2f %% is outside %s to %s %%" $utilization $band_low $band_high]
  exit 1
}
puts [format "L UTILIZATION PASS: %.2f %%" $utilization]
exit 0
