source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports
set stage $::env(FLOW_STAGE)

# EXTRACTED TIMING
# Slack at each corner, and the slew, capacitance and fanout violators, on
# the views that flow/extract.tcl wrote (FLOW_SPEF).
read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
# Read again on the extracted clock arrivals, so that each port budget's
# reference pin is the one that sign-off picks.
read_constraints_after_tree
report_slacks $stage
# Limits are read with the scan and test enables free, since the timer reads
# no slew on a net under case analysis.
unset_case_analysis [get_ports $test_enables]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_design_area > $reports/${stage}_area.rpt
puts [string trim [read [set file [open $reports/${stage}_area.rpt]]]]
close $file
