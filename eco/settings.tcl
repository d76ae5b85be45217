# COLD-GRADE ECO
set eco_cell_limit 3000           ;# cells added plus resized, the specification's
set eco_slew_margin 15            ;# percent under 0.8 ns, for the new buffers' estimated wires
set eco_cap_margin 10
set eco_hold_margin 0.02          ;# ns over the 60 ps uncertainty
set eco_delay_cell sg13g2_dlygate4sd3_1
set eco_antenna_rounds 3
set eco_far_move 10.0             ;# um, a resized cell's legalization move that is taken back
set eco_clock_cells {^sg13g2_(buf|inv|dlygate\w*|slgcp)_}

# METAL-ONLY ECO (eco/scan_end.tcl)
set scan_end_min_layer Metal2     ;# layers that the changed scan nets may take
set scan_end_max_layer Metal5
set scan_end_spacing 2            ;# times the layer's spacing, on the changed nets
