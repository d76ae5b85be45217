source [file join [file dirname [info script]] .. flow settings.tcl]
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams { read_lef $sram_views/lef/$ram.lef }
read_def $build/final.def

# SUPPLY CONNECTIONS
# A database read from DEF carries no global connection rules. The cold-grade
# ECO places fill on this database and connects it with global_connect, which
# left 136,397 fill cells off the supplies without them, so the grid stage's
# rules are made again here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# HAND-OFF VIEWS
write_db $build/final.odb
write_verilog -remove_cells $fill_cells $build/final.v

# SUPPLY, PLACEMENT AND ANTENNA CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_placement
check_antennas -report_file $reports/scan_end_antennas.rpt
