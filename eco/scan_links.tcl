source [file join [file dirname [info script]] .. flow setup.tcl]
set reports $build/reports
file mkdir $reports
if {![regexp {\.(\w+)\.sdc$} $::env(FLOW_SDC) -> mode]} {
  error "FLOW_SDC names no mode: $::env(FLOW_SDC)"
}
read_constraints_after_tree
read_extracted $::env(FLOW_SPEF)
read_constraints_after_tree

# ENDPOINTS OF THE CHANGED NETS
# The scan inputs on the nets that the metal-only ECO routed again, and the
# scan outputs that they reach.
set block [ord::get_db_block]
set endpoints {}
set file [open $build/scan_end_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "scan links: no net $name" }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend endpoints [get_pins [$iterm getName /]]
    }
  }
}
close $file
lappend endpoints {*}[get_ports scan_out*]
if {[llength $endpoints] < 8} { error "scan links: only [llength $endpoints] endpoints" }

set worst {}
set out [open $reports/scan_links_$mode.rpt w]
puts $out "# mode $mode: worst setup (slow) and hold (fast) at each scan input on a changed net and at each scan output, ns"
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  set row $name
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -to $endpoint -path_delay $delay -scenes $corner]
    if {[llength $paths] == 0} {
      append row " none"
    } else {
      set slack [get_property [lindex $paths 0] slack]
      append row [format " %.3f" $slack]
      if {![dict exists $worst $delay] || $slack < [dict get $worst $delay]} { dict set worst $delay $slack }
    }
  }
  puts $out $row
}
close $out
puts [format "scan links: %s worst setup %.3f ns, worst hold %.3f ns at %d endpoints" \
  $mode [dict get $worst max] [dict get $worst min] [llength $endpoints]]
if {[dict get $worst max] < 0 || [dict get $worst min] < 0} { error "scan links: negative slack in $mode" }
