source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $rams {
  read_lef $sram_views/lef/$ram.lef
}
read_def $::env(FLOW_DEF)

# The display controls work only in the viewer, so the picture is taken from
# a hidden one. At this size single cells don't show, so the placement
# density map stands in for them.
set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set ::resolution [expr {$width_um / 640.0}]
gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution $::resolution $::env(FLOW_IMAGE)
} false
