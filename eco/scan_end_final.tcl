source [file join [file dirname [info script]] .. flow settings.tcl]
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams { read_lef $sram_views/lef/$ram.lef }
read_def $build/final.def

# HAND-OFF VIEWS
write_db $build/final.odb
write_verilog -remove_cells $fill_cells $build/final.v

# SUPPLY, PLACEMENT AND ANTENNA CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_placement
check_antennas -report_file $reports/scan_end_antennas.rpt
