include = ["signoff/ppc_rx.limits.toml", "signoff/ppc_rx.common.toml", "signoff/ppc_rx.feeds.toml"]

# Release 1.4's cold-grade revision is an ECO on base 1.4's routed layout, so its
# netlist is compared with the base's synthesized netlist and the RTL.
[files]
synth = "build/ppc_rx/synth.v"
def = "build/ppc_rx_cold_14/final.def"
gds = "build/ppc_rx_cold_14/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppc_rx_cold.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_rx_cold.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ppc_rx_cold.capture.sdc"]

# COLD GRADE
# The 0.8 ns transition limit stands in the cold constraints, whose
# set_max_transition the electrical check reads.
[[timing.clock]]
name = "*"
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.060, 0.235]

# FROZEN
# Fill is taken out and put back around the change, and Metal1 and Metal5
# carry signal wires that the change routes again, so of the grid only
# TopMetal1 and its vias are compared layer for layer.
[frozen]
start = "build/ppc_rx_14/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopVia1", "TopMetal1"]
reason = "the cold grade is an ECO of sizes and buffers on the routed base; SRAMs, pins, clock tree, grid and outline stay"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized"
max = 3000
