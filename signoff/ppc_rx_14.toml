include = ["signoff/ppc_rx.limits.toml", "signoff/ppc_rx.common.toml", "signoff/ppc_rx.feeds.toml"]

# Release 1.4's base is laid out from the synthesized netlist of the mended
# RTL with base 1.3's flow, so its netlist is compared with that netlist and
# the RTL.
[files]
synth = "build/ppc_rx/synth.v"
def = "build/ppc_rx_14/final.def"
gds = "build/ppc_rx_14/final.gds"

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
# The chip sees the same block: base 1.0's outline, pins and their order,
# and the grid's top straps, which carry the supply pins. Base 1.0's flow
# run on the same netlist gives the start.
[frozen]
start = "build/ppc_rx/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.4's base is placed and routed again inside release 1.1's boundary"
