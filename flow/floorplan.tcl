source [file join [file dirname [info script]] common.tcl]

read_kit
read_verilog $results/1_2_yosys.v
link_design $::env(DESIGN_NAME)
report_cell_count synthesized

# Mapping buffers are removed, and repair after placement buffers the nets again.
remove_buffers
report_cell_count "without mapping buffers"

# L-shaped outline
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set notch_width $::env(NOTCH_WIDTH)
set notch_height $::env(NOTCH_HEIGHT)
set margin $::env(CORE_MARGIN)
set site_width 0.48
set row_height 3.78

proc snap_up {value pitch {origin 0}} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch {origin 0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

set core_left [snap_up $margin $site_width]
set core_bottom [snap_up $margin $row_height]
set core_right [snap_down [expr {$die_width - $margin}] $site_width]
set core_top [snap_down [expr {$die_height - $margin}] $row_height $core_bottom]
set core_notch_x [snap_up [expr {$notch_width + $margin}] $site_width]
set core_notch_y [snap_up [expr {$notch_height + $margin}] $row_height $core_bottom]

set die_outline [list \
  $notch_width 0 $die_width 0 $die_width $die_height \
  0 $die_height 0 $notch_height $notch_width $notch_height]
set core_outline [list \
  $core_notch_x $core_bottom $core_right $core_bottom $core_right $core_top \
  $core_left $core_top $core_left $core_notch_y $core_notch_x $core_notch_y]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite

# routing tracks
# Tracks on Metal1 to Metal5 follow the cells' pin grid (0.48 um across,
# 0.42 um up), in place of the kit flow's pitches, which miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# memory column
# Pairs for inputs 0 to 3 are stacked from the top. In each pair the lower
# strip is mirrored so that both pin edges face the channel between them.
set srams [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  error "expected 8 instances of $::env(SRAM_NAME), found [llength $srams]"
}

set sram_master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set channel $::env(SRAM_CHANNEL)
set edge_gap $::env(SRAM_EDGE_GAP)
set pair_height [expr {2 * $sram_height + $channel}]
set pair_gap [expr {($die_height - 2 * $edge_gap - 4 * $pair_height) / 3.0}]
set sram_x [snap_down $::env(SRAM_X) $site_width]
puts [format "memory column: x %.2f to %.2f, pair height %.2f, gap between pairs %.2f" \
  $sram_x [expr {$sram_x + $sram_width}] $pair_height $pair_gap]

foreach inst $srams {
  set name [$inst getName]
  if {![regexp {u_banks(\d)\.u_sram_(low|high)\.} $name -> pair strip]} {
    error "cannot tell the bank pair of $name"
  }
  set pair_bottom [expr {$die_height - $edge_gap - ($pair + 1) * $pair_height - $pair * $pair_gap}]
  if {$strip eq "low"} {
    set y [snap_up $pair_bottom $row_height $core_bottom]
    set orientation MX
  } else {
    set y [snap_down [expr {$pair_bottom + $sram_height + $channel}] $row_height $core_bottom]
    set orientation R0
  }
  place_macro -macro_name $name -location [list $sram_x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set_macro_halo -macro_name $name -halo [list $::env(SRAM_HALO) $::env(SRAM_HALO)]
  dict set pair_box $pair $strip [list $y [expr {$y + $sram_height}]]
  puts [format "%-40s pair %d %-4s %s at (%.2f, %.2f)" $name $pair $strip $orientation $sram_x $y]
}

# back-to-back strips of neighbouring pairs: no cells between them
set block [ord::get_db_block]
for {set pair 0} {$pair < 3} {incr pair} {
  set upper_bottom [lindex [dict get $pair_box $pair low] 0]
  set lower_top [lindex [dict get $pair_box [expr {$pair + 1}] high] 1]
  odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$sram_x - $::env(SRAM_HALO)}]] [ord::microns_to_dbu $lower_top] \
    [ord::microns_to_dbu [expr {$sram_x + $sram_width + $::env(SRAM_HALO)}]] [ord::microns_to_dbu $upper_bottom]
}

# channel mouths: a soft blockage in the middle of each channel keeps the
# placer from filling the channel, so its ends stay open for routing
if {$::env(CHANNEL_BLOCKAGE) > 0} {
  set blockage_width $::env(CHANNEL_BLOCKAGE)
  set channel_middle [expr {$sram_x + $sram_width / 2.0}]
  for {set pair 0} {$pair < 4} {incr pair} {
    set bottom [lindex [dict get $pair_box $pair low] 1]
    set top [lindex [dict get $pair_box $pair high] 0]
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu [expr {$channel_middle - $blockage_width / 2.0}]] [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu [expr {$channel_middle + $blockage_width / 2.0}]] [ord::microns_to_dbu $top]]
    $blockage setSoft
  }
}

cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)

# pins
# Horizontal edges carry Metal2 pins and vertical edges Metal3 pins.
proc bus_bits {port width} {
  set bits [list]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# A pin is 1 um deep and lies inside the die with one end on the edge.
# direction is 1 where the die lies above or right of the edge.
proc place_pin_row {pins edge position direction start step} {
  set inside [expr {$position + 0.5 * $direction}]
  set count 0
  foreach pin $pins {
    set along [expr {$start + $count * $step}]
    if {$edge eq "horizontal"} {
      set location [list [snap_down $along 0.48] $inside]
      place_pin -pin_name $pin -layer Metal2 -location $location -pin_size {0.30 1.00}
    } else {
      set location [list $inside [snap_down $along 0.42]]
      place_pin -pin_name $pin -layer Metal3 -location $location -pin_size {1.00 0.30}
    }
    incr count
  }
}

# lanes: 0 and 1 on the notch's top edge, 2 and 3 on its right edge, clock in the middle
set pin_pitch 8.0
foreach lane {0 1 2 3} {
  set pins [concat [bus_bits rx${lane}_data 32] [bus_bits rx${lane}_flags 4] rx${lane}_rst_n]
  set middle [expr {[llength $pins] / 2}]
  set pins [linsert $pins $middle rx${lane}_clk]
  set span [expr {([llength $pins] - 1) * $pin_pitch}]
  switch $lane {
    0 {place_pin_row $pins horizontal $notch_height 1 [expr {$notch_width * 0.25 - $span / 2}] $pin_pitch}
    1 {place_pin_row $pins horizontal $notch_height 1 [expr {$notch_width * 0.75 - $span / 2}] $pin_pitch}
    2 {place_pin_row $pins vertical $notch_width 1 [expr {$notch_height * 0.75 + $span / 2}] -$pin_pitch}
    3 {place_pin_row $pins vertical $notch_width 1 [expr {$notch_height * 0.25 + $span / 2}] -$pin_pitch}
  }
}

# output streams in the middle of the right edge, tx0 highest
set output_pitch 6.0
set output_gap 24.0
set stream_span [expr {36 * $output_pitch + $output_gap}]
set first_top [expr {$die_height / 2.0 + 2 * $stream_span}]
foreach output {0 1 2 3} {
  set pins [concat tx${output}_valid tx${output}_start tx${output}_end tx${output}_ready [bus_bits tx${output}_data 32]]
  set top [expr {$first_top - $output * $stream_span}]
  place_pin_row $pins vertical $die_width -1 $top -$output_pitch
}

# top edge: core clock above the memory column's west side, register port
# to its west and test ports to its east
set top_pitch 6.0
set clock_x [expr {$sram_x + 0.0}]
place_pin_row {core_clk} horizontal $die_height -1 $clock_x $top_pitch
set register_pins [concat core_rst_n reg_req reg_write reg_ack [bus_bits reg_addr 8] [bus_bits reg_wdata 32] [bus_bits reg_rdata 32]]
place_pin_row $register_pins horizontal $die_height -1 [expr {$clock_x - $top_pitch}] -$top_pitch
set test_pins [concat test_mode scan_en [bus_bits scan_in 12] [bus_bits scan_out 12]]
place_pin_row $test_pins horizontal $die_height -1 [expr {$clock_x + $top_pitch}] $top_pitch

# every port must have been placed by the rows above
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

check_macros

write_stage 2_floorplan
