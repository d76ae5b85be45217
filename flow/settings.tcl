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
set clock_min_layer Metal4        ;# tree nets above the leaves
set site CoreSite

# FLOORPLAN
set utilization 0.62              ;# cells and SRAMs over the L core
set aspect_ratio 1.5              ;# width over height of the bounding box
set notch_width 0.35              ;# share of the width cut out at the north-east
set notch_height 0.40             ;# share of the height cut out there
set min_core_width 2950           ;# three SRAM columns, the two channels between them and the west channel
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
set channel_width 260             ;# between SRAM columns, kept clear through rows B and C
set west_channel 80               ;# between the west edge and the first column
set arm_channel 40                ;# between pair 5 and the notch edge
set error2_offset 150             ;# error bank 2 east of pair 5's west edge
set band_a_share 0.45             ;# of the south part's height left between rows A, B and C

# PINS
set pin_layer_vertical Metal2     ;# south and north edges
set pin_layer_horizontal Metal3   ;# west edge
set pin_pitch_vertical 3.84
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
set tie_pins {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set tie_separation 2              ;# um from a tie cell to its load
set place_density 0.60
set pin_strip 40                  ;# um deep strip along an SRAM's pin edge for its wrapper's registers
set max_util_placed 0.80          ;# cells, repair and SRAMs over the core after placement

# CLOCK TREE
set clock_gate_cell sg13g2_slgcp_1
set cts_cluster_size 8            ;# the Liberty fanout limit
set cts_max_skew 0.10             ;# the tree builder's aim, routing reserve included
set group_skew_limit 0.15         ;# within a gate group, the specification's
# The SRAM lead counts mean arrivals. The 5% derates take about 0.2 ns of
# it, since the SRAM tree leaves the registers' at the port and earns no
# common-path credit, so 1.1 ns covers the SRAMs' hold of up to 1.05 ns.
set sram_clock_lead 1.1           ;# SRAM clock pins ahead of their wrapper registers, slow corner
set sram_clock_slew 0.4           ;# at an SRAM clock pin, whose own limit is 0.6
set sram_root_buffer sg13g2_buf_16
set trunk_buffer sg13g2_buf_16
set trunk_step 0.09               ;# ns that one trunk buffer adds at the slow corner
set reg_clk_delay_cell sg13g2_dlygate4sd3_1
set reg_clk_delay_step 0.5        ;# ns that one delay cell adds at the slow corner, roughly
set hold_margin 0.05
set clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_skew_target 0.125       ;# ns, a gate group's skew that the routed repair aims at, slow corner
set clock_skew_slew 0.20          ;# ns, slow corner, at sinks of a buffer made weaker
set clock_skew_rounds 80
set clock_skew_levels 3           ;# tree levels above a leaf that may be resized for it

# EXTRACTION
# The kit's extraction rules are nominal. The slow corner takes the wires'
# capacitance at 1.12 times theirs and the fast at 0.88, as sign-off's
# corners do, so the flow's last repair and report see the same loads.
set rc_scale {slow 1.12 fast 0.88}
set via_layers {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set repair_slew_margin 10         ;# percent, for the new buffers' estimated wires
set repair_cap_margin 10

# ROUTING
set layer_adjustments {Metal2 0.35 Metal3 0.25 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30             ;# percent below the allowed ratios
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set port_buffer sg13g2_buf_4
set test_enables {scan_en test_mode}  ;# ports that the functional constraints hold by case analysis
