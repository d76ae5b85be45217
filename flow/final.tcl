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
