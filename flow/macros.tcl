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

# COLUMNS
# Pairs 0, 1 and 2 stand in three columns across the south part, with the
# two channels between them, and a narrower channel along the west edge
# takes the sample input's write data to pairs 0 and 4. In the west arm,
# pair 4 uses the first column again and pair 5 stands by the notch, with a
# narrow channel on its east side and one wide gap between the two.
set column_0 [snap_up [expr {$macro_edge_x + $west_channel}] $site_width]
set column_1 [snap_up [expr {$column_0 + $wide_w + $channel_width}] $site_width]
set column_2 [snap_up [expr {$column_1 + $wide_w + $channel_width}] $site_width]
set east_gap [expr {$core_width - $macro_edge_x - $column_2 - $wide_w}]
if {$east_gap < 0} {
  error [format "three columns and two channels need %.1f um more than the core's %.1f um" [expr {-$east_gap}] $core_width]
}

# ROWS
# Row A lies on the south edge with its pins up, row B faces it, and row C
# stands back to back with row B facing the centre strip. Rows D and E hold
# the west arm's pairs, pins towards each other.
set row_a [snap_up $macro_edge_y $row_height]
set band_a_bottom [expr {$row_a + $wide_h + $halo_y}]
set free [expr {$core_notch_y - $band_a_bottom - 2 * $wide_h - 3 * $halo_y}]
set row_b [snap_up [expr {$band_a_bottom + $band_a_share * $free + $halo_y}] $row_height]
set row_c [snap_up [expr {$row_b + $wide_h + $halo_y}] $row_height]
set row_d [snap_up [expr {$core_notch_y + $halo_y}] $row_height]
set row_e [snap_down [expr {$core_height - $macro_edge_y - $wide_h}] $row_height]
set notch_row [snap_down [expr {$core_notch_y - $halo_y - $narrow_h}] $row_height]

# ROW A: delay lines of pairs 0 to 2, pins up
put pair0dl $column_0 $row_a MX
put pair1dl $column_1 $row_a MX
put pair2dl $column_2 $row_a MX

# ROW B: their estimate banks, pins down, so that each lane lies between
# its two banks
put pair0est $column_0 $row_b R0
put pair1est $column_1 $row_b R0
put pair2est $column_2 $row_b R0

# ROW C: error bank 0 and pair 3 side by side, pins up into the centre
put error0 $column_0 $row_c MX
put pair3dl $column_1 $row_c MX
put pair3est $column_2 $row_c MX

# WEST ARM: pairs 4 and 5
set column_5 [snap_down [expr {$core_notch_x - $arm_channel - $wide_w}] $site_width]
put pair4dl $column_0 $row_d MX
put pair5dl $column_5 $row_d MX
put pair4est $column_0 $row_e R0
put pair5est $column_5 $row_e R0

# CENTRE STRIP TOP
# Error bank 2 stands under pair 5's delay line, east of the mouth of the
# west arm's gap through which pairs 4 and 5 reach it, and error bank 1
# under the notch edge, above pairs 2 and 3. Both face down into the strip.
put error2 [expr {$column_5 + $error2_offset}] $notch_row R0
put error1 [snap_up [expr {$core_notch_x + $halo_x}] $site_width] $notch_row R0

foreach inst [dict values $banks] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The two channels through rows B and C carry wires only: they get a
# blockage, and the row pieces that cut_rows left in them go, so that they
# get no rails either.
proc box_of {key} { [dict get $::banks $key] getBBox }
proc keep_clear {x1 y1 x2 y2} {
  create_blockage -region [lmap value [list $x1 $y1 $x2 $y2] { expr {double($value) / $::dbu} }]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbRow_destroy $row
    }
  }
  expr {double($x2 - $x1) / $::dbu}
}
set halo_dbu [expr {round($halo_y * $dbu)}]

set channels {}
foreach {west east} {pair0est pair1est pair1est pair2est} {
  lappend channels [keep_clear [[box_of $west] xMax] [expr {[[box_of pair0est] yMin] - $halo_dbu}] \
    [[box_of $east] xMin] [expr {[[box_of pair3dl] yMax] + $halo_dbu}]]
}

# The gap of row D leads from the west arm into the centre strip and is
# kept clear the same way: with cells in it, global routing at placement
# overflowed there. So are the west channel, through rows B and C and
# through row D, and the channel east of pair 5.
set west_edge [expr {round($die_margin_x * $dbu)}]
set arm_gaps [keep_clear [[box_of pair4dl] xMax] [expr {[[box_of pair4dl] yMin] - $halo_dbu}] \
  [[box_of pair5dl] xMin] [expr {[[box_of pair4dl] yMax] + $halo_dbu}]]
keep_clear $west_edge [expr {[[box_of pair4dl] yMin] - $halo_dbu}] \
  [[box_of pair4dl] xMin] [expr {[[box_of pair4dl] yMax] + $halo_dbu}]
keep_clear $west_edge [expr {[[box_of pair0est] yMin] - $halo_dbu}] \
  [[box_of pair0est] xMin] [expr {[[box_of pair3dl] yMax] + $halo_dbu}]
keep_clear [[box_of pair5dl] xMax] [expr {[[box_of pair5dl] yMin] - $halo_dbu}] \
  [expr {round(($die_margin_x + $core_notch_x) * $dbu)}] [expr {[[box_of pair5dl] yMax] + $halo_dbu}]

puts [format "macros: channels %s um, row D gap %s um, east gap %.1f um, band A %.1f um, centre %.1f um, band C %.1f um" \
  [join [lmap width $channels { format %.1f $width }] " and "] \
  [join [lmap width $arm_gaps { format %.1f $width }] " and "] $east_gap \
  [expr {$row_b - $halo_y - $band_a_bottom}] [expr {$core_notch_y - $row_c - $wide_h - $halo_y}] \
  [expr {$row_e - $row_d - $wide_h - 2 * $halo_y}]]
save_stage macros
