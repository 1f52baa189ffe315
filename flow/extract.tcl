source [file join [file dirname [info script]] common.tcl]

read_stage 8_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/8_route.spef
