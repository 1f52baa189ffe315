# register port
# The port is four-phase and unclocked. Its inputs get an arrival at the sampling clock only so that the bound below applies to them.
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay 0.0 -clock core_clk $register_inputs
set_max_delay 4.0 -ignore_clock_latency -from $register_inputs
# The master holds address, data and direction until reg_ack rises, so there is no hold requirement.
set_false_path -hold -from $register_inputs
set_max_delay 4.0 -ignore_clock_latency -to $register_outputs
# reg_rdata is loaded a cycle before reg_ack rises and holds until the next access.
set_false_path -hold -to $register_outputs

# resets
# Resets are asserted asynchronously and released through synchronizers in each domain.
set reset_inputs [get_ports {core_rst_n rx*_rst_n}]
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
foreach lane $lanes {
  set_input_delay 0.0 -clock rx${lane}_clk [get_ports rx${lane}_rst_n]
}
set_max_delay 4.0 -ignore_clock_latency -from $reset_inputs
# A synchronizer's first stage may see the release at any time.
set_false_path -hold -from $reset_inputs

# lane buffer pointers
# Gray pointers change one bit at a time, so each bit only needs a bound on its delay to the first synchronizer stage.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells *.wr_gray_q*] -to [get_cells *.u_wr_gray_sync.stage1_q*]
# The first synchronizer stage samples an asynchronous pointer.
set_false_path -hold -from [get_cells *.wr_gray_q*] -to [get_cells *.u_wr_gray_sync.stage1_q*]
set_max_delay 4.0 -ignore_clock_latency -from [get_cells *.rd_gray_q*] -to [get_cells *.u_rd_gray_sync.stage1_q*]
# The first synchronizer stage samples an asynchronous pointer.
set_false_path -hold -from [get_cells *.rd_gray_q*] -to [get_cells *.u_rd_gray_sync.stage1_q*]

# lane buffer words
# A word is written at least two core cycles before the synchronized write pointer lets the reader take it.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells *u_buffer.g_word*word_q*] -to [get_clocks core_clk]
# The reader takes a word only after it has been stable for those cycles.
set_false_path -hold -from [get_cells *u_buffer.g_word*word_q*] -to [get_clocks core_clk]

# lane state into the core
# The synchronized lane reset crosses into the core through a plain two-flop synchronizer.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells *.u_lane_reset_sync.*] -to [get_cells *u_lane_state_sync.stage1_q*]
# The first synchronizer stage samples an asynchronous level.
set_false_path -hold -from [get_cells *.u_lane_reset_sync.*] -to [get_cells *u_lane_state_sync.stage1_q*]

# core reset into the lanes
# The synchronized core reset is asserted asynchronously in each lane domain and released through that lane's reset synchronizer.
set_max_delay 4.0 -ignore_clock_latency -from [get_cells u_core_reset.*] -to [get_cells u_lane*.u_reset_sync.stage*_q*]
# The lane reset synchronizer takes the release at any time.
set_false_path -hold -from [get_cells u_core_reset.*] -to [get_cells u_lane*.u_reset_sync.stage*_q*]
