source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports
if {![regexp {\.(\w+)\.sdc$} $::env(FLOW_SDC) -> mode]} {
  error "timer modes: FLOW_SDC names no mode: $::env(FLOW_SDC)"
}

read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
read_constraints_after_tree

# WORST SLACK OF A CHECK
# Setup takes every late check (setup, recovery, output setup, clock gating),
# hold every early one, as sign-off groups its slack items.
proc worst_end {delay corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

# REPORT
set lines {}
set failures 0
foreach corner [dict keys $corners] {
  foreach {check delay} {setup max hold min} {
    set end [worst_end $delay $corner]
    if {$end eq ""} {
      puts "error: timer modes: $mode $corner $check matches no path"
      incr failures
      continue
    }
    lappend lines [format "timer %s %s %s slack %.4f group %s start %s end %s" $mode $corner $check \
      [get_property $end slack] [$end path_group_name] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

set file [open $reports/timer_modes_$mode.rpt w]
puts $file "# mode $mode: $::env(FLOW_INPUT), $::env(FLOW_SPEF)_{[join [dict keys $corners] ,]}.spef, $::env(FLOW_SDC)"
puts $file "# worst slack in ns of the late (setup) and early (hold) checks at each corner"
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {$failures} {
  puts "timer modes: $failures checks in mode $mode match no path"
  exit 1
}
