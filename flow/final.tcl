source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports

# HAND-OFF VIEWS
# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final 1
write_verilog -remove_cells $fill_cells $build/final.v

# SUPPLY AND PLACEMENT CHECKS
# Each stops the run, so a cell off the grid or an illegal macro fails the flow.
check_power_grid -net VDD
check_power_grid -net VSS
check_placement

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/final.spef
}
read_constraints_after_tree

report_slacks final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area > $reports/final_area.rpt
puts [string trim [read [set file [open $reports/final_area.rpt]]]]
close $file
