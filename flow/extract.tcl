source [file join [file dirname [info script]] common.tcl]

# EXTRACT_STAGE names the routed database: 8_route before the repair after
# routing, 8_2_repair before the ECO.
set stage $::env(EXTRACT_STAGE)
read_stage $stage

# The kit's extraction rules are nominal. The slow and fast corners take
# their capacitance 12% higher and lower.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/${stage}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $results/${stage}_fast.spef
