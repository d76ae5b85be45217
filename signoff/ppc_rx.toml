include = ["signoff/ppc_rx.limits.toml", "signoff/ppc_rx.common.toml", "signoff/ppc_rx.feeds.toml"]

[files]
synth = "build/ppc_rx/synth.v"
def = "build/ppc_rx/final.def"
gds = "build/ppc_rx/final.gds"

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
