source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corner_report.tcl]

read_stage 8_3_eco
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# supply pins of the cells added since the power grid: tree, repair, diodes, fill
global_connect

check_placement -verbose
check_supply_connections
check_macros
report_cell_count final
report_design_area

# hand-off files
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/final.odb.tmp
file rename -force $results/final.odb.tmp $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted parasitics, for the run record
# The capacitance is scaled for the slow and fast corners as in the
# extraction after routing.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/final_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $results/final_fast.spef
read_spef -corner slow $results/final_slow.spef
read_spef -corner fast $results/final_fast.spef
report_corners 9_final
