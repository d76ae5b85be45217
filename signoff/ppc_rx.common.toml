design = "design.json"
patience = 3

# PORTS IN THE TEST MODES AND UNTIMED INPUTS
# The specification's port budgets cover the functional mode. The test modes
# time the same ports against test_clk with budgets no easier than those.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift", "capture"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.rdata_hold"]
reason = "held address, data and read data, loaded by the core side only after the synchronized request and by the reg_clk side only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets static"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch (sg13g2_dllrq_1) between the reg_clk flops that open scan chain 7 and its core_clk flops"

[[allow]]
what = "unread_input"
names = ["reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies in bits 31 to 29 of the register map"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow; functional mode holds scan_en and test_mode low"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "block_sequencer"
text = ["default: state <= IDLE;"]
reason = "the state register only ever holds the eleven codes of state_t, so no input reaches the default arm"

[[coverage.exclude]]
module = "pll"
text = ["default: quarter_sine"]
reason = "the table is indexed by the phase position or by 64 minus it, so the index stays within 0 to 64"

# DECKS
# The kit's extra rules run on one core and take over an hour at this size;
# the main deck runs in every sign-off run, and a release leaves the extra
# rules out at this cell count as well.
[decks]
extra_rules = false
