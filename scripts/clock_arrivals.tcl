source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. eco settings.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
read_extracted $::env(FLOW_SPEF)

# TREE PINS
# Every load pin of a net that the ECO's clock tree search reaches, tree
# cells' inputs and sinks alike.
set pins {}
set seen {}
set pending {}
foreach port {core_clk reg_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend pins $iterm
    set inst [$iterm getInst]
    if {![regexp $eco_clock_cells [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}

# ARRIVALS
set out [open $::env(CLOCK_ARRIVALS) w]
foreach iterm $pins {
  set pin [sta::db_to_sta_pin $iterm]
  foreach corner [dict keys $corners] {
    puts $out [format "%s %s %s %.4f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $corner \
      [clock_arrival $pin $corner]]
  }
}
close $out
puts "clock_arrivals: [llength $pins] pins of [dict size $seen] nets"
