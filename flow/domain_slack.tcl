source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir test_modes.tcl]
set reports $build/reports
file mkdir $reports

# SLACK BETWEEN THE TWO CLOCK DOMAINS IN THE TEST MODES
# test_clk enters at both clock ports with no skew between them. The worst
# setup and hold slack of the paths from the reg_clk tree's registers to the
# core's, and back, bound the skew that the chip may leave between the two
# ports: a late reg_clk edge takes from the hold slack of the paths into the
# reg_clk side and from the setup slack of the paths out of it.
read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)

# The reg_clk tree has no clock gate, so the walk from its port reaches every
# register behind it. Every other register and SRAM is the core's.
proc register_side_cells {} {
  return [get_cells -of_objects [get_fanout -from [get_ports reg_clk] -flat -endpoints_only]]
}

proc core_side_cells {register_side} {
  set names [dict create]
  foreach cell $register_side { dict set names [get_full_name $cell] 1 }
  set core {}
  foreach cell [all_registers -cells] {
    if {![dict exists $names [get_full_name $cell]]} { lappend core $cell }
  }
  return $core
}

proc worst_slack {delay corner from to} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -from $from -to $to -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

set file [open $reports/final_domain_slack.rpt w]
puts $file "# $::env(FLOW_INPUT), $::env(FLOW_SPEF)_{[join [dict keys $corners] ,]}.spef"
puts $file "# mode corner from to check slack(ns) startpoint endpoint"
set failures 0
foreach mode {shift capture} {
  read_test_mode $mode
  set register_side [register_side_cells]
  set core_side [core_side_cells $register_side]
  puts [format "domain slack: %s: %d cells behind reg_clk, %d behind core_clk" $mode \
    [llength $register_side] [llength $core_side]]
  foreach corner [dict keys $corners] {
    foreach {from_name to_name from to} [list reg_clk core_clk $register_side $core_side \
                                              core_clk reg_clk $core_side $register_side] {
      foreach {check delay} {setup max hold min} {
        set path [worst_slack $delay $corner $from $to]
        if {$path eq ""} {
          puts "error: domain slack: $mode $corner $check from $from_name to $to_name matches no path"
          incr failures
          continue
        }
        set line [format "%s %s %s %s %s %.3f %s %s" $mode $corner $from_name $to_name $check \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
        puts $file $line
        puts "domain slack: $line"
      }
    }
  }
}
close $file
if {$failures} {
  exit 1
}
