source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $min_layer-$max_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source [file join $flow_dir scan_stitch.tcl]

# REPAIR AND LEGALIZATION
# Setup is repaired here already because the reset release fans out from one
# synchronizer to every flop of the block, and the buffers of repair_design
# alone leave its recovery check about 1 ns short at the far pairs.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_placement

# TIMING
# Ideal clocks, with the SDC's derates and uncertainty. Setup is worst at the
# slow corner, so the worst slack and the total over both corners are its own.
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -max -digits 3 > $reports/place_tns.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
foreach report {wns tns area} {
  puts [string trim [read [set file [open $reports/place_$report.rpt]]]]
  close $file
}

save_stage place 1
