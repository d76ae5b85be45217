source [file join [file dirname [info script]] setup.tcl]
set reports $build/reports
file mkdir $reports
set stage $::env(FLOW_STAGE)

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# FLOW_SPEF names the extracted views without their corner: PREFIX_CORNER.spef.
if {[info exists ::env(FLOW_SPEF)]} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(FLOW_SPEF)_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# GATE GROUPS
# A sink belongs to the first clock gate above it, or to its clock port
# where no gate lies between.
proc group_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {$master eq $::clock_gate_cell} { return [$driver getName] }
    if {![regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The SRAMs' clock pins count as sinks of their gates.
set sinks {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/A_CLK]
    dict set sinks [get_full_name $pin] $pin
  }
}
set groups {}
foreach pin [dict values $sinks] {
  set group [group_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$group eq ""} { error "clock pin [get_full_name $pin] reaches neither a gate nor a clock port" }
  dict lappend groups $group $pin
}

# ARRIVALS
# The mean of early and late arrival of the rising edge at each sink.
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock edge at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set limit $group_skew_limit
set failed 0
set out [open $reports/${stage}_clock.rpt w]
puts $out [format "%-60s %6s %-5s %9s %9s %9s %8s" group sinks corner "min ns" "mean ns" "max ns" "skew ps"]
foreach group [lsort -dictionary [dict keys $groups]] {
  set pins [dict get $groups $group]
  foreach corner [dict keys $corners] {
    set times [lmap pin $pins { arrival $pin $corner }]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {1000.0 * ($high - $low)}]
    set mark ""
    if {$skew > 1000.0 * $limit} {
      set mark " over [format %.0f [expr {1000.0 * $limit}]]"
      incr failed
    }
    puts $out [format "%-60s %6d %-5s %9.3f %9.3f %9.3f %8.1f%s" $group [llength $pins] $corner $low $mean $high \
      $skew $mark]
  }
}
close $out
set file [open $reports/${stage}_clock.rpt]
puts -nonewline [read $file]
close $file

if {$failed} {
  puts "clock: $failed group and corner pairs over [format %.0f [expr {1000.0 * $limit}]] ps of skew"
  exit 1
}
