# NEXT STEPPING (release 1.2)
# Settings of the stages that base 1.2 adds or changes (doc/plan.rst, Next
# stepping). The scripts read them only when FLOW_STEPPING is 1.2, so that
# base 1.0 and its stage stamps do not see them.

# SPARE CELLS
# One cluster of each mix on a square grid over the standard-cell rows,
# moved to the nearest free stretch of sites. A cluster is added wherever a
# row site still lies further than spare_reach (Manhattan) from every
# cluster.
set spare_prefix spare_           ;# spare_<cluster>_<kind>
set spare_pitch 160.0             ;# um between grid points
set spare_reach 200.0             ;# um, Manhattan, from any row site to the nearest cluster
set spare_search 60.0             ;# um round a grid point searched for free sites
set spare_probe 20.0              ;# um between the row sites sampled for reach
set spare_channel_clearance 40.0  ;# um from a channel or gap, whose mouth takes the cold ECO's buffers
# kind, master, count. Gate inputs are tied low, a flop's D low and its
# RESET_B high; outputs stay open. The flop takes core_clk and scan_en and
# joins a chain (doc/plan.rst, Spare cells).
set spare_mix {
  inv  sg13g2_inv_1    2
  invx sg13g2_inv_2    1
  buf  sg13g2_buf_2    1
  bufx sg13g2_buf_4    1
  nand sg13g2_nand2_1  2
  nor  sg13g2_nor2_1   2
  aoi  sg13g2_a21oi_1  1
  oai  sg13g2_o21ai_1  1
  xor  sg13g2_xor2_1   1
  mux  sg13g2_mux2_1   1
  dff  sg13g2_sdfrbp_1 1
}

# SHARED TIE CELLS
# A tie cell has no timing arc, so the library's defaults bind it: 8 loads
# and 0.3 pF, less the cold-grade ECO's 10% capacitance margin. Its loads
# lie within tie_reach of it, and its net is never buffered.
set tie_max_loads 8
set tie_max_cap_pf 0.27
set tie_reach 40.0                ;# um, Manhattan, tie cell centre to load pin
set tie_span 64.0                 ;# um, largest width plus height of one tie's loads' box
set tie_step 1.0                  ;# um, cell of the Hilbert curve that orders the seeds
set tie_bucket 12.0               ;# um, buckets of the neighbour search

# SCAN CHAIN ENDS
# Each chain ends on a core_clk control register: a register of one bit
# (no index in the last part of its name) whose RESET_B is driven by the
# reset tree, not tied, and which is no spare and no synchronizer stage.
# Chain c takes the nearest such register to scan_out[c] that no other
# chain has taken, the chains in turn from 0.

# SKEW AT THE FAST CORNER
set clock_skew_target_fast 0.125  ;# ns, a gate group's skew that the routed repair aims at, fast corner
set clock_skew_guard 0.135        ;# ns, slow-corner skew that a fast-corner step may not pass
