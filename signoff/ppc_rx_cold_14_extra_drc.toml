include = ["signoff/ppc_rx.limits.toml"]

# The kit's extra DRC rules run only here, with --only drc and never with
# --release. The release run leaves them out at this cell count, and
# ppc_rx.common.toml turns them off in every run of a revision because they
# take over an hour, so it is not included.
patience = 3

[files]
def = "build/ppc_rx_cold_14/final.def"
gds = "build/ppc_rx_cold_14/final.gds"

# DECKS
[decks]
extra_rules = true

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
