set core_period 8.696
set lane_period 12.498

source [file join [file dirname [info script]] clocks.tcl]

# operation with scan and test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port budgets in ns
set lane_input_delay {1.0 4.4}
set lanes_at_pin 1
set ready_input_delay {0.3 4.3}
set output_delay {0.3 4.3}

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
