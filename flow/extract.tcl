source [file join [file dirname [info script]] common.tcl]

read_stage 8_route

# The kit's extraction rules are nominal. The slow and fast corners take
# their capacitance 12% higher and lower.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/8_route_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $results/8_route_fast.spef
