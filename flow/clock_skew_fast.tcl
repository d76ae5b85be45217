# SKEW AT THE FAST CORNER
# Sourced after flow/clock_skew.tcl in the next stepping. A long tree wire's
# delay shrinks less than a cell's at the fast corner, so a tree evened out
# at slow can spread further at fast: base 1.2's core_clk group read
# 125.5 ps at slow and 159.8 ps at fast. Each group over
# clock_skew_target_fast at fast is evened out the same way, and a step
# stands only if the group's skew at slow stays within clock_skew_guard.
set skew_guard_corner [lindex [dict keys $corners] 0]
set skew_fast_corner [lindex [dict keys $corners] end]
set skew_guard_group ""

rename skew_try skew_try_corner
proc skew_try {inst step leaf side leaves below ranges_name corner name} {
  upvar $ranges_name ranges
  if {$name ne $::skew_guard_group} {
    set ::skew_guard_group $name
    set ::skew_guard_ranges {}
    dict for {other pins} $leaves {
      dict set ::skew_guard_ranges $other [skew_leaf_range $pins $::skew_guard_corner]
    }
  }
  set old [[$inst getMaster] getName]
  set directed [dict exists $::skew_direction [$inst getName]]
  set saved $ranges
  if {![skew_try_corner $inst $step $leaf $side $leaves $below ranges $corner $name]} { return 0 }

  set guard_saved $::skew_guard_ranges
  foreach other [dict get $below [[skew_driver_of $inst] getName]] {
    dict set ::skew_guard_ranges $other [skew_leaf_range [dict get $leaves $other] $::skew_guard_corner]
  }
  lassign [skew_extremes $::skew_guard_ranges] low high
  if {$high - $low <= $::clock_skew_guard} { return 1 }

  replace_cell [$inst getName] $old
  set ranges $saved
  set ::skew_guard_ranges $guard_saved
  if {!$directed} { dict unset ::skew_direction [$inst getName] }
  puts [format "skew: %s %s back to %s, %.1f ps at %s" $name [$inst getName] $old \
    [expr {1000 * ($high - $low)}] $::skew_guard_corner]
  return 0
}

set slow_target $clock_skew_target
set clock_skew_target $clock_skew_target_fast
set skew_fast_resized 0
dict for {group pins} [clock_groups] {
  set times [lmap pin $pins { clock_arrival $pin $skew_fast_corner }]
  set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  if {$skew > $clock_skew_target} {
    incr skew_fast_resized [skew_balance_group $group $pins $skew_fast_corner]
  }
}
set clock_skew_target $slow_target
puts "skew: $skew_fast_resized tree buffers resized for the fast corner"
