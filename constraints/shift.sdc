set core_period 50.0
set lane_period 50.0

source [file join [file dirname [info script]] clocks.tcl]

# scan shift with clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# every port at 2 to 40 percent of the 50 ns period
set lane_input_delay [list [expr {0.02 * $lane_period}] [expr {0.40 * $lane_period}]]
set lanes_at_pin 0
set ready_input_delay [list [expr {0.02 * $core_period}] [expr {0.40 * $core_period}]]
set output_delay [list 0.0 [expr {0.40 * $core_period}]]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
