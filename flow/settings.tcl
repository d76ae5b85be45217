# PLATFORM
set design ppc_rx
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corners {
  slow {cells slow_1p08V_125C rams slow_1p08V_125C}
  fast {cells fast_1p32V_m40C rams fast_1p32V_m55C}
}
set dont_use {sg13g2_antennanp sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_ebufn_*
  sg13g2_einvn_*}
set min_layer Metal2
set max_layer Metal5
set site CoreSite

# FLOORPLAN
set utilization 0.62              ;# cells and SRAMs over the L core
set aspect_ratio 1.5              ;# width over height of the bounding box
set notch_width 0.35              ;# share of the width cut out at the north-east
set notch_height 0.40             ;# share of the height cut out there
set min_core_width 3340           ;# rows A and B with their gaps and halos
set max_outline_um2 7.0e6         ;# the specification's outline, die included
set die_margin_x 4.8              ;# ten sites
set die_margin_y 3.78             ;# one row
set site_width 0.48
set row_height 3.78
# Empty takes the cell area of the netlist; a number (um2) stands in for it.
set cell_area_um2 [expr {[info exists ::env(FLOW_CELL_AREA)] ? $::env(FLOW_CELL_AREA) : ""}]
set track_pitch_x 0.48            ;# Metal1 to Metal5, on the cells' pin grid
set track_pitch_y 0.42

# MACROS
set macro_edge_x 4.8              ;# core edge to SRAM
set macro_edge_y 3.78
set halo_x 10.08
set halo_y 11.34                  ;# three rows
set row_a_min_gap 140             ;# south pins between pairs 0 and 1
set row_b_min_gap 50              ;# the three necks from band A to the centre
set band_a_share 0.58             ;# of the height between rows A and B and the notch
set pair_gap 0.96                 ;# between a pair's delay-line and estimate SRAMs

# PINS
set pin_layer_vertical Metal2     ;# south and north edges
set pin_layer_horizontal Metal3   ;# west edge
set pin_pitch_vertical 2.88
set pin_pitch_horizontal 3.36
set pin_width 0.2
set pin_length 0.8

# GRID
set rail_width 0.44
set strap5_width 3.0              ;# Metal5 over the SRAMs, east-west
set strap5_pitch 45.36
set strap_top_width 8.0           ;# TopMetal1, north-south, the block's supply pins
set strap_top_pitch 50.4

# SCAN
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_chains 8
set scan_band 30.24               ;# height of the bands that the chains follow
set sync_first_stage {\.stage1\$}  ;# flop name of a synchronizer's first stage

# PLACEMENT
set place_density 0.60
set max_util_placed 0.80          ;# cells, repair and SRAMs over the core after placement
