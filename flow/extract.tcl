source [file join [file dirname [info script]] common.tcl]

# EXTRACT_STAGE names the routed database: 8_route before the repair after
# routing, 8_2_repair before the ECO.
set stage $::env(EXTRACT_STAGE)
read_stage $stage

# The kit's extraction rules are nominal. The slow and fast corners take
# their capacitance 12% higher and lower. Each adjust_rc scales the
# extracted values, not the last adjusted ones.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/${stage}_slow.spef

# The ECO finds its pins on wires with EXTRACT_MARGIN percent more
# capacitance than the slow corner's, so that near misses are repaired too.
if {[info exists ::env(EXTRACT_MARGIN)]} {
  set factor [expr {1.12 * (1.0 + $::env(EXTRACT_MARGIN) / 100.0)}]
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef $results/${stage}_slow_margin.spef
}

adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $results/${stage}_fast.spef
