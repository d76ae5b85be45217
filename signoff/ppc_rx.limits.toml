kind = "block"
kit = "ihp-sg13g2"
cells = 220000                      # ceiling: twice the planned 110,000

[limits]
ir_drop_pct = 2                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

[timing]
max_slew_ns = 1.2                   # core-net transition, current stepping

# CLOCKS
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 31.25                   # 32 MHz, asynchronous to core_clk

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.843                   # 127.5 MHz

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0                    # scan at 25 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.040, 0.235]     # hold, setup; every clock in every mode

# PORTS
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.1]               # west edge, front end adjacent
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]               # south edge, decoder farther away
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 14.0]              # north edge of the west arm, on reg_clk
output_ns = [0.0, 14.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
# 26,000 cycles a block at 12 lanes; LANES is 6, one lane per bank pair at
# half the rate, so a block takes at most 52,000.
[[goal]]
figure = "bench_block_cycles"       # FIGURE block_cycles from the sustained workload
max = 52000

# OUTLINE
# Bounding box of the L die that 62% starting utilization gives for the
# frozen netlist's cells and the fifteen SRAMs; the L itself stays within 7 mm2.
[[goal]]
figure = "die_area_um2"
max = 6650000
