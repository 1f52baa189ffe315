source /opt/signoff/sdc.tcl

# lane inputs
foreach lane $lanes {
  if {$lanes_at_pin} {
    set lane_clock [list -clock rx${lane}_clk]
  } else {
    set lane_clock [at_mean_arrival rx${lane}_clk]
  }
  set lane_inputs [get_ports [list rx${lane}_data* rx${lane}_flags*]]
  set_input_delay {*}$lane_clock -min [lindex $lane_input_delay 0] $lane_inputs
  set_input_delay {*}$lane_clock -max [lindex $lane_input_delay 1] $lane_inputs
}

# output streams
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -min [lindex $ready_input_delay 0] [get_ports tx*_ready]
set_input_delay {*}$core_clock -max [lindex $ready_input_delay 1] [get_ports tx*_ready]
set stream_outputs [get_ports {tx*_data* tx*_valid tx*_start tx*_end}]
set_output_delay {*}$core_clock -min [lindex $output_delay 0] $stream_outputs
set_output_delay {*}$core_clock -max [lindex $output_delay 1] $stream_outputs

# scan chains: 0 to 7 in the core, 8 + n in lane n
for {set chain 0} {$chain < 12} {incr chain} {
  if {$chain < 8} {
    set chain_clock core_clk
    set chain_period $core_period
  } else {
    set chain_clock rx[expr {$chain - 8}]_clk
    set chain_period $lane_period
  }
  set chain_reference [at_mean_arrival $chain_clock]
  set_input_delay {*}$chain_reference -min [expr {0.02 * $chain_period}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_reference -max [expr {0.40 * $chain_period}] [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_reference -min 0.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_reference -max [expr {0.40 * $chain_period}] [get_ports "scan_out\[$chain\]"]
}
