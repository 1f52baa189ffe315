set lanes {0 1 2 3}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# recovered lane clocks
foreach lane $lanes {
  create_clock -name rx${lane}_clk -period $lane_period [get_ports rx${lane}_clk]
  set_clock_uncertainty -setup 0.38 [get_clocks rx${lane}_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks rx${lane}_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
