source [file join [file dirname [info script]] setup.tcl]
source $build/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks [find_banks]

proc size_of {key} {
  set master [[dict get $::banks $key] getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
lassign [size_of pair0dl] wide_w wide_h
lassign [size_of error0] narrow_w narrow_h

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Positions are relative to the core's lower-left corner.
proc put {key x y orient} {
  set x [snap_down $x $::site_width]
  set y [snap_down $y $::row_height]
  place_macro -macro_name [[dict get $::banks $key] getName] -orientation $orient \
    -location [list [expr {$::die_margin_x + $x}] [expr {$::die_margin_y + $y}]]
}

# ROWS
# Rows A and B hold pairs 0 to 3 across the full width, the centre strip lies
# below the notch, and rows D and C hold pairs 5 and 4 in the west arm.
set row_a [snap_up $macro_edge_y $row_height]
set band_a_bottom [expr {$row_a + $wide_h + $halo_y}]
set free [expr {$core_notch_y - $band_a_bottom - $wide_h - 2 * $halo_y}]
set row_b [snap_up [expr {$band_a_bottom + $band_a_share * $free + $halo_y}] $row_height]
set row_d [snap_up [expr {$core_notch_y + $macro_edge_y}] $row_height]
set row_c [snap_down [expr {$core_height - $macro_edge_y - $wide_h}] $row_height]
set centre_top [snap_down [expr {$core_notch_y - $macro_edge_y - $narrow_h}] $row_height]

# ROW A: pins up, with the gap for the south pins between the pairs
set gap_a [expr {$core_width - 2 * $macro_edge_x - 4 * $wide_w - 2 * $pair_gap}]
if {$gap_a < $row_a_min_gap} { error [format "row A gap %.1f um is below %.0f um" $gap_a $row_a_min_gap] }
set x0 $macro_edge_x
put pair0dl $x0 $row_a MX
put pair0est [expr {$x0 + $wide_w + $pair_gap}] $row_a MX
set x1 [expr {$core_width - $macro_edge_x - 2 * $wide_w - $pair_gap}]
put pair1dl $x1 $row_a MX
put pair1est [expr {$x1 + $wide_w + $pair_gap}] $row_a MX

# ROW B: pins down, three equal necks to the centre
set gap_b [expr {($core_width - 2 * $macro_edge_x - 4 * $wide_w) / 3.0}]
if {$gap_b < $row_b_min_gap} { error [format "row B necks of %.1f um are below %.0f um" $gap_b $row_b_min_gap] }
set x $macro_edge_x
foreach key {pair2dl pair2est pair3dl pair3est} {
  put $key $x $row_b R0
  set x [expr {$x + $wide_w + $gap_b}]
}

# ROWS D AND C: pair 5 pins up, pair 4 pins down, facing band C
put pair5dl $macro_edge_x $row_d MX
put pair5est [expr {$macro_edge_x + $wide_w + $pair_gap}] $row_d MX
put pair4dl $macro_edge_x $row_c R0
put pair4est [expr {$macro_edge_x + $wide_w + $pair_gap}] $row_c R0

# ERROR BANKS
# All three stand side by side in the east corner of the centre strip, under
# the notch edge and facing the centre. Bank 2 stays out of the north-east
# column of the west arm, which is kept whole as the neck from band C to the
# centre: with the bank in it, global routing at placement overflowed there.
set x [expr {$core_width - $macro_edge_x - $narrow_w}]
foreach key {error1 error0 error2} {
  put $key $x $centre_top R0
  set x [expr {$x - $pair_gap - $narrow_w}]
}

foreach inst [dict values $banks] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The necks of row B carry wires only: they get a blockage, and the row
# pieces that cut_rows left in them go, so that they get no rails either.
set row_b_keys {pair2dl pair2est pair3dl pair3est}
for {set i 0} {$i < 3} {incr i} {
  set west [[dict get $banks [lindex $row_b_keys $i]] getBBox]
  set east [[dict get $banks [lindex $row_b_keys [expr {$i + 1}]]] getBBox]
  set x1 [$west xMax]
  set x2 [$east xMin]
  set y1 [expr {[$west yMin] - round($halo_y * $dbu)}]
  set y2 [expr {[$west yMax] + round($halo_y * $dbu)}]
  create_blockage -region [lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $dbu} }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbRow_destroy $row
    }
  }
}

puts [format "macros: row A gap %.1f um, row B necks %.1f um, band A %.1f um, centre %.1f um, band C %.1f um" \
  $gap_a $gap_b [expr {$row_b - $halo_y - $band_a_bottom}] \
  [expr {$core_notch_y - $row_b - $wide_h - $halo_y}] [expr {$row_c - $halo_y - $row_d - $wide_h - $halo_y}]]
save_stage macros
