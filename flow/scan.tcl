source [file join [file dirname [info script]] common.tcl]

read_stage 2_floorplan

# scan flops
# The swap is made before the power grid exists because scan_replace fails
# on this kit once the grid is built. Chains are stitched after placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace
report_cell_count "with scan flops"

# scan enable
# Every scan flop takes its enable from the port now, so that placement and
# repair see the final load. Scan inputs stay open until the chains are stitched.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set enable_pin [$master findMTerm SCE]
  if {$enable_pin eq "NULL"} {
    if {[regexp {^sg13g2_df} [$master getName]]} {
      incr plain_flops
    }
    continue
  }
  if {[string match sg13g2_slgcp* [$master getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
puts "scan flops: $scan_flops, flops left without scan: $plain_flops"
if {$plain_flops} {
  error "$plain_flops flops were not replaced by scan flops"
}

write_stage 3_scan
