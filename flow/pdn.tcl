source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps, which run north-south and are the
# block's supply pins. Metal5 stays free for signals over the logic, since
# pdngen stacks no via from a rail through a Metal5 strap of the same grid.
# TopMetal2 stays empty.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_top_width -pitch $strap_top_pitch \
  -offset [expr {$strap_top_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run north-south on Metal4 over their whole height,
# so Metal5 straps across each SRAM join them to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells [join $rams |] -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
  -offset [expr {$strap5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
save_stage pdn
