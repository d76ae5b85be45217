source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set netlist_area $cell_area
if {$cell_area_um2 ne ""} { set cell_area $cell_area_um2 }

# OUTLINE
# The L keeps 1 - w*h of its bounding box, so the height follows from the
# area that the utilization asks for and the aspect ratio.
set l_area [expr {($cell_area + $ram_area) / $utilization}]
set height [expr {sqrt($l_area / ($aspect_ratio * (1.0 - $notch_width * $notch_height)))}]
set width [expr {$aspect_ratio * $height}]
puts [format "outline: cells %.0f um2 (netlist %.0f), SRAMs %.0f um2, L core %.0f um2, %.1f x %.1f um" \
  $cell_area $netlist_area $ram_area $l_area $width $height]
if {$width < $min_core_width} {
  error [format "core width %.1f um is below the %.0f um that the SRAM columns and channels need" \
    $width $min_core_width]
}

proc snap {value step} { expr {round($value / $step) * $step} }
set width [snap $width $site_width]
set height [snap $height $row_height]
set notch_x [snap [expr {$width * (1.0 - $notch_width)}] $site_width]
set notch_y [snap [expr {$height * (1.0 - $notch_height)}] $row_height]

set mx $die_margin_x
set my $die_margin_y
set die_w [expr {$width + 2 * $mx}]
set die_h [expr {$height + 2 * $my}]
set die [list 0 0 $die_w 0 $die_w [expr {$notch_y + 2 * $my}] [expr {$notch_x + 2 * $mx}] [expr {$notch_y + 2 * $my}] \
  [expr {$notch_x + 2 * $mx}] $die_h 0 $die_h]
set core [list $mx $my [expr {$mx + $width}] $my [expr {$mx + $width}] [expr {$my + $notch_y}] \
  [expr {$mx + $notch_x}] [expr {$my + $notch_y}] [expr {$mx + $notch_x}] [expr {$my + $height}] $mx [expr {$my + $height}]]
initialize_floorplan -die_area $die -core_area $core -site $site
set die_area [expr {$die_w * $die_h - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "outline: die %.0f um2, %.1f x %.1f um" $die_area $die_w $die_h]
if {$die_area > $max_outline_um2} {
  puts [format "outline: the die is %.0f um2 over the specification's %.0f um2" \
    [expr {$die_area - $max_outline_um2}] $max_outline_um2]
}

# The later stages place macros and pins from these figures.
set outline [open $build/outline.tcl w]
foreach name {width height notch_x notch_y} {
  puts $outline [list set core_$name [set $name]]
}
close $outline

# TRACKS
# The cells' pins sit on a 0.48 um grid across and 0.42 um along the rows,
# which the technology's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage floorplan
