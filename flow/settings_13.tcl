# RELEASE 1.3
# Settings of the clock tree that base 1.3 builds from the floorplan
# (doc/plan.rst, Clock tree from the floorplan). Base 1.3 runs every other
# stage of base 1.2 as it stands.

# TRUNK
# A spine runs north from the clock port through channel 1 and the gap of
# row D, with a buffer in each logic band, and a rib runs east and west
# along the middle of each band with a buffer every trunk_segment. The
# spine stays in channels on Metal4, the ribs on Metal5 above the rows.
set trunk_cell sg13g2_buf_16
set trunk_segment 1100.0          ;# um between rib buffers
set trunk_fanout 8                ;# loads on one trunk net, the Liberty fanout limit

# TAPS
# Each band's registers behind no gate are split by x into taps of about
# tap_sinks registers each, so that the tap trees come out of a similar
# depth. A tap buffer stands at its registers' centroid.
set tap_sinks 850
set tap_cell sg13g2_buf_8

# TAP TREES
# Leaves are buf_2 with eight registers inside leaf_diameter: that load of
# about 40 fF keeps a leaf's slew near 0.1 ns at typical, and a buf_2 uses
# half the energy of a buf_4 each edge.
set leaf_cell sg13g2_buf_2
set leaf_diameter 100.0           ;# um, largest span of one leaf's registers
set leaf_slew 0.18                ;# ns at the slow corner, about 0.12 ns at typical against 0.15
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_max_skew 0.05
set split_cell sg13g2_buf_8       ;# takes up to eight of the first-level buffers of a tap net over the fanout limit

# BALANCE
# Taps and lane gates are brought to the latest of them at the slow corner
# with delay cells ahead of their inputs, coarse first and then fine, to
# within balance_window. The SRAM gates hang on the trunk itself, so the
# registers' delay behind the trunk gives the SRAM clock lead.
set pad_cells {sg13g2_buf_2}
set balance_window 0.015          ;# ns
set pad_least 0.07               ;# ns short of the target below which no pad goes in, half the least pad
set pad_limit 10                  ;# cells ahead of one tap
set trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tap_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_passes 2

# HOLD
# Only the ends under the margin are repaired (runs/r27). At base 1.2's
# 0.05 ns an end repaired to the margin came out 2 ps short at fast once the
# changed cells were routed again, so base 1.3 repairs to 0.08 ns.
set hold_margin 0.08

# SKEW ON GLOBAL ROUTES
# The route stage evens each gate group out to these at both corners, on
# the global routes that the detailed router then follows, so that the
# routed repair, which keeps release 1.2's 125 ps, has little left to do.
set route_skew_target 0.090
set route_skew_target_fast 0.090
set route_skew_guard 0.125

# REGISTERS AHEAD OF THE COLD ECO
# At 0.45 ns, 445 flops sized _1 still came out over 0.55 ns once routed
# and took an output buffer in the repair stage (runs/r30).
set register_slew 0.35            ;# ns at slow on placement estimates, under the cold ECO's 0.68 ns target once routed
set register_upsize {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# SETUP MARGIN
# The global routes read base 1.3's func setup at slow 0.28 ns better than
# the extracted routes did, so no stage before the routed repair saw a
# miss, and the layout ended at +0.156 ns (runs/r30). The routed repair
# therefore repairs setup on the extracted routes to this margin, so that
# base 1.3 and cold 1.3 keep release 1.3's +0.30 ns.
set setup_margin 0.40
