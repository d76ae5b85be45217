include = ["signoff/ppc_rx.limits.toml", "signoff/ppc_rx.common.toml", "signoff/ppc_rx.feeds.toml"]

# Release 1.1's base is a metal-only ECO on base 1.0's routed layout, so its
# netlist is compared with base 1.0's synthesized netlist and the RTL.
[files]
synth = "build/ppc_rx/synth.v"
def = "build/ppc_rx_11/final.def"
gds = "build/ppc_rx_11/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ppc_rx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_rx.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ppc_rx.capture.sdc"]

# FROZEN
# Six scan links are rewired and only their nets are routed again, so every
# cell, fill included, keeps its place, and the clock tree and the grid's
# TopMetal1 keep their wires.
[frozen]
start = "build/ppc_rx/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.1's base changes scan links on base 1.0's routed layout by metal alone"
