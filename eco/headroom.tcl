source [file join [file dirname [info script]] .. flow setup.tcl]
set reports $build/reports
file mkdir $reports
set mode $::env(ECO_MODE)

read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
read_constraints_after_tree

# ENDPOINT SLACKS
# One line per endpoint from the end-format report: endpoint and slack.
proc endpoint_slacks {delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -digits 3
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+(-?\d+\.\d+)\s*(?:\(VIOLATED\)|\(MET\))?\s*$} $line -> pin slack]} {
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
  }
  if {[dict size $slacks] == 0} { error "no endpoint read for $delay at $corner" }
  return $slacks
}

# HOLD AT THE COLD GRADE
set setup [endpoint_slacks max slow]
set out [open $reports/headroom_${mode}_hold.rpt w]
foreach corner {fast slow} {
  set hold [endpoint_slacks min $corner]
  set failing [dict filter $hold script {pin slack} { expr {$slack < 0} }]
  set worst_pin ""
  dict for {pin slack} $hold {
    if {$worst_pin eq "" || $slack < [dict get $hold $worst_pin]} { set worst_pin $pin }
  }
  set worst [dict get $hold $worst_pin]
  set margin [expr {[dict exists $setup $worst_pin] ? [dict get $setup $worst_pin] : "none"}]
  puts $out "headroom: $mode hold $corner endpoints [dict size $hold] negative [dict size $failing] worst $worst at $worst_pin setup_slow $margin"
  dict for {pin slack} $failing {
    set margin [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : "none"}]
    puts $out "  $pin hold $slack setup_slow $margin"
  }
}
close $out

if {$mode ne "func"} {
  puts [read [set file [open $reports/headroom_${mode}_hold.rpt]]]
  close $file
  exit
}

# TRANSITION AT THE COLD GRADE
# The scan and test enables are freed, since the timer reads no slew on a
# net under case analysis.
unset_case_analysis [get_ports $test_enables]
with_output_to_variable text { report_check_types -max_slew -violators -digits 3 }
set over {}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(-\d+\.\d+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
    dict set over $pin $slew
  }
}

# NET CLASSES
set block [ord::get_db_block]
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_summary {net} {
  set driver none
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    } else {
      incr loads
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  set span 0
  if {[llength $xs] > 1} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  }
  format "driver %s loads %d span %.0f" $driver $loads $span
}

proc net_class {net} {
  set driver ""
  set loads 0
  set tree_loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$master getName]
    } else {
      incr loads
      if {[[$iterm getMTerm] getName] in {SCE RESET_B}} { incr tree_loads }
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { lappend xs $x; lappend ys $y }
  }
  if {$driver in {sg13g2_tiehi sg13g2_tielo}} { return tie }
  if {[llength [$net getBTerms]] > 0} { return port }
  if {$driver in $::rams} { return sram_output }
  if {$loads > 0 && 2 * $tree_loads >= $loads} { return scan_reset_tree }
  if {[llength $xs] > 1} {
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach channel $::channels {
      lassign $channel cx0 cy0 cx1 cy1
      if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} { return channel }
    }
  }
  if {$loads >= 10} { return fanout }
  return other
}

set classes {}
set nets {}
foreach pin [dict keys $over] {
  set db_pin [sta::sta_to_db_pin [get_pins $pin]]
  if {$db_pin eq "NULL"} {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set net [$db_pin getNet]
  }
  set name [$net getName]
  if {![dict exists $nets $name]} {
    dict set nets $name [net_class $net]
  }
  dict lappend classes [dict get $nets $name] $pin
}

set out [open $reports/headroom_slew.rpt w]
puts $out "headroom: pins over 0.8 ns [dict size $over] on [dict size $nets] nets"
foreach class {sram_output channel fanout scan_reset_tree tie port other} {
  set pins [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
  set class_nets [dict filter $nets value $class]
  set worst 0
  foreach pin $pins { set worst [expr {max($worst, [dict get $over $pin])}] }
  puts $out [format "headroom: class %-16s pins %5d nets %5d worst %.3f" $class [llength $pins] \
    [dict size $class_nets] $worst]
}
dict for {name class} $nets {
  puts $out "  net $name $class [net_summary [$block findNet $name]]"
}
dict for {pin slew} $over {
  puts $out "  pin $pin $slew"
}
close $out

foreach name {slew func_hold} {
  set file [open $reports/headroom_$name.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "headroom:*" $line]} { puts $line }
  }
  close $file
}
