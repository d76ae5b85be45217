source [file join [file dirname [info script]] setup.tcl]
source $build/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [find_banks]
proc box {key} {
  set box [[dict get $::banks $key] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

# GROUPS
# Every signal port falls in exactly one group. Clocks and resets go to the
# middle of their group.
set groups {south {} north {} west_centre {} west_band_a {}}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -regexp -- $name {
    {^s_axis_} { dict lappend groups west_centre $name }
    {^(scan_en|test_mode|scan_in|scan_out)} { dict lappend groups west_band_a $name }
    {^(m_axis_|core_clk$|core_rst_n$)} { dict lappend groups south $name }
    {^reg_} { dict lappend groups north $name }
    default { error "port $name belongs to no edge" }
  }
}
proc middle_order {names} {
  set names [lsort -dictionary $names]
  set centre [lsearch -all -inline -regexp $names {_(clk|rst_n)$}]
  set others [lsearch -all -inline -not -regexp $names {_(clk|rst_n)$}]
  set half [expr {[llength $others] / 2}]
  concat [lrange $others 0 $half-1] $centre [lrange $others $half end]
}

# Spreads the pins of one group evenly over a stretch of one edge, on tracks.
proc spread {names edge from to} {
  set names [middle_order $names]
  set count [llength $names]
  if {$edge eq "west"} {
    set layer $::pin_layer_horizontal
    set pitch $::pin_pitch_horizontal
    set step $::track_pitch_y
    set size [list $::pin_length $::pin_width]
  } else {
    set layer $::pin_layer_vertical
    set pitch $::pin_pitch_vertical
    set step $::track_pitch_x
    set size [list $::pin_width $::pin_length]
  }
  set span [expr {($count - 1) * $pitch}]
  if {$span > $to - $from} {
    error [format "%d pins need %.1f um on the %s edge, which has %.1f um there" $count $span $edge [expr {$to - $from}]]
  }
  set start [expr {($from + $to - $span) / 2.0}]
  set i 0
  foreach name $names {
    set along [expr {round(($start + $i * $pitch) / $step) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_top] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

set die_top [expr {$core_height + 2 * $die_margin_y}]

# SOUTH: soft symbols, core clock and reset in the gap of row A below the
# west channel
set from [expr {[lindex [box pair0dl] 2] + $halo_x}]
set to [expr {[lindex [box pair1dl] 0] - $halo_x}]
spread [dict get $groups south] south $from $to

# WEST: sample input over the centre strip, scan over band A
set from [expr {[lindex [box error0] 3] + $halo_y}]
set to [expr {$die_margin_y + $core_notch_y - $halo_y}]
spread [dict get $groups west_centre] west $from $to
set from [expr {[lindex [box pair0dl] 3] + $halo_y}]
set to [expr {[lindex [box pair0est] 1] - $halo_y}]
spread [dict get $groups west_band_a] west $from $to

# NORTH: register port in the gap of row E between pairs 4 and 5
set from [expr {[lindex [box pair4est] 2] + $halo_x}]
set to [expr {[lindex [box pair5est] 0] - $halo_x}]
spread [dict get $groups north] north $from $to

save_stage pins 1
