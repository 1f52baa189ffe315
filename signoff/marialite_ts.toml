include = "signoff/marialite_ts.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and both test inputs are 0 in operation"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_buffer.wr_gray_q", "u_lane*.u_buffer.rd_gray_q"]
reason = "Gray-coded pointers of the lane buffers, which change one bit a step"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_buffer.g_word[*].word_q"]
reason = "buffer words, which the core reads only after the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_lane_reset_sync.q"]
to = ["u_lane*.u_lane_state_sync.stage1_q"]
reason = "lane reset state, which reaches the core through a plain two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "request of the four-phase register port"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held by the master until reg_ack rises and sampled only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx*_rst_n", "u_core_reset.stage2_q"]
modes = ["func"]
reason = "resets asserted asynchronously and released through a synchronizer in each domain"

# The chip places the block where it placed release 1.0, whose routed
# database make builds from commit 588d76f (make release-1.0). The ports,
# pins, pin order and outline are held to it. The logic is not, since the
# deskew and counter mends change registers of the core; equiv and rtl
# prove the netlist against this RTL.
[frozen]
start = "build/release_1_0/src/build/flow/results/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# No cells_added goal: release 1.2 bounded the cells added against 1.0
# because it laid out 1.0's netlist again. The mended RTL is synthesized
# anew, which gives thousands of gates other names (6,283 gates named by
# synthesis in run r23's netlist have no namesake in 1.0's), so the figure
# (12,843 added and 11,428 removed in r23) counts renamed cells and bounds
# nothing. It is kept in the run's record.
