# SKEW ON THE ROUTED TREE
# Sourced by flow/repair.tcl with the extracted wires read. The tree builder
# balances each gate group on estimated wires, and a vertical tree wire that
# has to go round an SRAM (which blocks Metal1 to Metal4) comes out longer
# than estimated: such branches ran up to 0.14 ns late once extracted. Here
# each gate group whose skew at the slow corner is over clock_skew_target is
# evened out by resizing the tree's buffers on the extracted wires: the
# latest leaf or one of the drivers above it is made stronger, or the
# earliest leaf or one of its drivers weaker where the sinks' slew stays
# under clock_skew_slew.
# A resized buffer keeps its place and pins, and the repair stage legalizes
# it and routes its nets again.

proc skew_buffer_step {inst step} {
  set master [[$inst getMaster] getName]
  set sizes $::clock_buffer_sizes
  set index [lsearch -exact $sizes $master]
  if {$index < 0} { return "" }
  set next [expr {$index + $step}]
  if {$next < 0 || $next >= [llength $sizes]} { return "" }
  lindex $sizes $next
}

# The buffer that drives an instance's input, or NULL.
proc skew_driver_of {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return NULL }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc skew_leaf_range {pins corner} {
  set times [lmap pin $pins { clock_arrival $pin $corner }]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc skew_worst_slew {pins corner} {
  set worst 0.0
  foreach pin $pins {
    with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
    foreach value [regexp -all -inline {\d+\.\d+} $text] {
      if {$value > $worst} { set worst $value }
    }
  }
  return $worst
}

# Leaves that lie outside a window of the target's width at either end.
proc skew_outside {ranges} {
  lassign [skew_extremes $ranges] low high
  set count 0
  dict for {leaf range} $ranges {
    lassign $range first last
    if {$last > $low + $::clock_skew_target || $first < $high - $::clock_skew_target} { incr count }
  }
  return $count
}

proc skew_extremes {ranges} {
  set low ""; set high ""; set early ""; set late ""
  dict for {leaf range} $ranges {
    lassign $range first last
    if {$low eq "" || $first < $low} { set low $first; set early $leaf }
    if {$high eq "" || $last > $high} { set high $last; set late $leaf }
  }
  list $low $high $early $late
}

# Evens out one group. Returns the number of buffers resized.
proc skew_balance_group {name pins corner} {
  # Sinks by the buffer that drives them; a sink behind anything else stays
  # as it is and still counts.
  set leaves {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set key [expr {$driver ne "NULL" && [skew_buffer_step $driver 0] ne "" ? [$driver getName] : "fixed:[get_full_name $pin]"}]
    dict lappend leaves $key $pin
  }
  # Which leaves lie below each buffer, up to one level above those that may
  # be resized: a resize changes its own leaves and, through its load, those
  # of its driver.
  set below {}
  foreach leaf [dict keys $leaves] {
    if {[string match fixed:* $leaf]} continue
    set inst [[ord::get_db_block] findInst $leaf]
    for {set level 0} {$level <= $::clock_skew_levels + 1 && $inst ne "NULL"} {incr level} {
      dict lappend below [$inst getName] $leaf
      set inst [skew_driver_of $inst]
    }
  }
  set ranges {}
  dict for {leaf leaf_pins} $leaves { dict set ranges $leaf [skew_leaf_range $leaf_pins $corner] }
  set resized 0
  for {set round 0} {$round < $::clock_skew_rounds} {incr round} {
    lassign [skew_extremes $ranges] low high
    if {$high - $low <= $::clock_skew_target} break
    set kept 0
    # Leaves past either end of a window of the target's width are moved
    # in, one buffer step at a time, the latest first and then the earliest.
    foreach {step side} {1 late -1 early} {
      lassign [skew_extremes $ranges] low high
      set outside {}
      dict for {leaf range} $ranges {
        if {[string match fixed:* $leaf]} continue
        lassign $range first last
        if {$side eq "late" && $last > $low + $::clock_skew_target} { lappend outside [list $leaf $last] }
        if {$side eq "early" && $first < $high - $::clock_skew_target} { lappend outside [list $leaf $first] }
      }
      set outside [lsort -real -index 1 [expr {$side eq "late" ? "-decreasing" : "-increasing"}] $outside]
      foreach item $outside {
        set leaf [lindex $item 0]
        set inst [[ord::get_db_block] findInst $leaf]
        for {set level 0} {$level <= $::clock_skew_levels && $inst ne "NULL"} {incr level} {
          if {[skew_try $inst $step $leaf $side $leaves $below ranges $corner $name]} {
            incr resized
            set kept 1
            break
          }
          set inst [skew_driver_of $inst]
        }
      }
    }
    if {!$kept} {
      lassign [skew_extremes $ranges] low high early late
      puts [format "skew: %s stops at %.1f ps, latest %s, earliest %s" $name [expr {1000 * ($high - $low)}] $late $early]
      break
    }
  }
  dict for {leaf leaf_pins} $leaves { dict set ranges $leaf [skew_leaf_range $leaf_pins $corner] }
  lassign [skew_extremes $ranges] low high
  puts [format "skew: %s at %s %.1f ps after %d resized buffers" $name $corner [expr {1000 * ($high - $low)}] $resized]
  return $resized
}

# One buffer step on inst for the sake of leaf; kept or undone.
proc skew_try {inst step leaf side leaves below ranges_name corner name} {
  upvar $ranges_name ranges
  # A buffer moves one way only, so that two leaves cannot pull it to and fro.
  if {[dict exists $::skew_direction [$inst getName]] && [dict get $::skew_direction [$inst getName]] != $step} {
    return 0
  }
  set old [[$inst getMaster] getName]
  set new [skew_buffer_step $inst $step]
  if {$new eq "" || ![dict exists $below [$inst getName]]} { return 0 }
  lassign [skew_extremes $ranges] low high
  set outside_before [skew_outside $ranges]
  set driver [skew_driver_of $inst]
  if {$driver eq "NULL" || ![dict exists $below [$driver getName]]} { return 0 }
  replace_cell [$inst getName] $new
  set changed [dict get $below [$driver getName]]
  set saved {}
  foreach other $changed {
    dict set saved $other [dict get $ranges $other]
    dict set ranges $other [skew_leaf_range [dict get $leaves $other] $corner]
  }
  lassign [skew_extremes $ranges] new_low new_high
  # A step stands if it narrows the group, or leaves it as wide and brings
  # leaves into the window.
  set before_skew [expr {round(10000 * ($high - $low))}]
  set after_skew [expr {round(10000 * ($new_high - $new_low))}]
  set ok [expr {$after_skew < $before_skew ||
                ($after_skew == $before_skew && [skew_outside $ranges] < $outside_before)}]
  if {$ok && $step < 0} {
    set loads {}
    foreach other $changed { lappend loads {*}[dict get $leaves $other] }
    set ok [expr {[skew_worst_slew $loads $corner] <= $::clock_skew_slew}]
  }
  if {$ok} {
    dict set ::skew_direction [$inst getName] $step
    puts [format "skew: %s %s %s to %s, %.1f ps to %.1f" $name [$inst getName] $old $new \
      [expr {1000 * ($high - $low)}] [expr {1000 * ($new_high - $new_low)}]]
    return 1
  }
  replace_cell [$inst getName] $old
  dict for {other range} $saved { dict set ranges $other $range }
  return 0
}

set skew_direction {}
set skew_corner [lindex [dict keys $corners] 0]
set skew_resized 0
dict for {group pins} [clock_groups] {
  set times [lmap pin $pins { clock_arrival $pin $skew_corner }]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$skew > $clock_skew_target} {
    incr skew_resized [skew_balance_group $group $pins $skew_corner]
  }
}
puts "skew: $skew_resized tree buffers resized"
